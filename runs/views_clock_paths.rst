=============================================
Hand-off views: clock tree paths of the block
=============================================

The timing models of release 1.1 gave the top a clock tree path that was not
the block's insertion. The slow model of ``ats_top`` read a minimum clock
tree path of 226.8 ps (rise) and 247.8 ps (fall) and a maximum of 233.2 ps
and 558.4 ps, where the clock report of run 22ea386 put the sinks at 436.1 to
510.3 ps. An integrator who balances the chip's tree on those figures would
clock the block about 250 ps early.

1 Cause
=======

A top session at the slow corner without derates, reading the partitions'
models, shows where the figures come from (``report_clock_latency
-include_internal_latency``)::

    rise -> rise
     226.80         network latency u_slice2/clk
             233.19 network latency u_slice3/clk
     200.83  266.72 internal clock latency
     427.63  499.90 latency
    fall -> fall
     247.83         network latency u_elig/clk
             558.40 network latency u_output0.g_skid[3].stored[8]$_DFF_P_/CLK

``write_timing_model`` picks the earliest and the latest sink with a
partition model's own clock tree path added, but writes only the arrival at
that partition's pin. The maximum rise therefore lay below every register of
the top, and the minimum fall (a partition pin) above the maximum rise. The
partitions' own models were right: each equals its session's register and
SRAM insertion.

2 Fix
=====

After ``write_timing_model``, the top's views session measures the earliest
and latest arrival of each edge, without derates, at every register and SRAM
clock pin and at every partition pin plus that partition model's own clock
tree path, and writes the four figures into the model (``flow/ats_top/views.tcl``
with ``scripts/check_views.tcl``). Arrivals count from the cells on the
``clk`` net, as in the clock report, with the SDC's boundary driver on
``clk`` for this measurement only, because its slew moves every sink by
about 6 ps. Each partition's views session writes its own insertion beside
its model.

``make handoff`` now runs ``scripts/check_views.py`` after each level's
views. It fails where a model's clock tree path differs by more than 5 ps
from its session's figures or, for the top, from the clock report of the
same build, where a minimum exceeds its maximum, or where a file or figure
is missing.

3 Check
=======

The check was run on the committed views of release 1.1 and failed, as it
must::

    $ python3 scripts/check_views.py ats_top handoff/ats_top --report handoff/clock_report.rst
    views: FAIL ats_top slow min rise 226.8 ps, clock report 436.1 ps (-209.3 ps, tolerance 5 ps)
    views: FAIL ats_top slow max rise 233.2 ps, clock report 510.3 ps (-277.1 ps, tolerance 5 ps)
    views: FAIL ats_top fast min rise 136.8 ps, clock report 259.1 ps (-122.3 ps, tolerance 5 ps)
    views: FAIL ats_top fast max rise 144.9 ps, clock report 314.3 ps (-169.4 ps, tolerance 5 ps)
    views: FAIL ats_top, 8 mismatches
    exit 1

The other four failures are the falling edge, which the report of run
22ea386 did not give. A copy with the slow minimum set to 600 ps and the
typical model removed failed as well (minimum above maximum, missing file).
The views rebuilt from the release 1.1 databases by ``make handoff`` (run
views_1) passed at every corner of every level. The table below compares the
top's rebuilt models with the clock report of the same databases, in ps.

=======  ===========  ===========  ===========  ===========
Corner   Min rise     Min fall     Max rise     Max fall
=======  ===========  ===========  ===========  ===========
slow     433.4/436.1  462.5/466.1  506.4/510.3  564.4/564.4
fast     258.1/259.1  267.3/268.8  313.3/314.3  327.9/329.4
=======  ===========  ===========  ===========  ===========

The models read up to 3.9 ps low, because the partitions' models are
written with an ideal slew at their clock pin. The slow maximum rise is
1.1 ps inside the tolerance, so a later build could trip the check. The
typical model has no clock report corner and is held to its session's
figures only.
