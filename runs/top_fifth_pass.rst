======================================================
Top fifth pass: grid, tree and via names through a run
======================================================

This pass takes the top through its whole flow again, on the partitions'
fourth layouts (route_7), with the fixes that the fourth layout's probe
left untested: three 2.0 um M9 straps for each bump column (commit
a977517), leaf splits in the tree stage (commit aa54acb) and the level's
name on every partition via cell (commit 73807fd). It also corrects the
reference of the project's flat timing, repairs hold from ``scan_en`` in
the top's flow, and closes two coverage gaps of the design review. The
partitions and their whole runs are at 6 threads, the top at 8.

1 Partitions on renamed via cells
=================================

The partitions' stages were up to date apart from the GDS stream, which
now puts the level's name ahead of every via cell. Both whole sign-off
runs pass on the new GDS:

==========  ==========  ======  ===========  ==========================
Level       Run         Setup   Hold (fast)  Verdict
==========  ==========  ======  ===========  ==========================
ats_slice   so_slice_8  +12.3   +1.0         SIGNOFF PASS, 30 checks
ats_elig    so_elig_15  +5.2    +8.5         SIGNOFF PASS, 30 checks
==========  ==========  ======  ===========  ==========================

The hand-off views were written again. Their content was equal to the
committed views of route_7 apart from the header and the order of the
SRAM derates in the eligibility partition's SDCs, which ``write_sdc``
gives in a different order from run to run. The hand-off SDC now sorts
each run of ``set_timing_derate`` lines (commit 4c1d341), the views were
committed again, and the rebuilt check passes on both partitions
(6 of 6 items each).

The floorplan check was applied to the eligibility partition's final
database for the first time (run fp_elig_7, design review item R6):

::

   floorplan: pass pin-side       246 signal pins, 0 off the right edge
   floorplan: pass macro-pins     13 macros, 0 with a blocked pin edge
   floorplan: pass utilization    51.9% (target 52%), cells 2150 um2, macros 5337 um2, core 14432 um2

Its utilization counts the cells of the final database with their hold
and repair buffers, so it reads 0.6 points above own_4's figure.

2 Reference of the flat timing
==============================

The top's port budgets count from the mean clock arrival at the top's own
registers (integration notes, section 4.1), and the top's own sessions,
with the partitions as views, read them so. In the flat session every
partition register is a register too, and ``at_mean_arrival`` counted
from the mean over all of them. flat_8's setup miss on ``ing_data`` came
from that: the partitions' registers moved the reference 9 ps later than
the top's own. The flat session now reads the top SDC with the reference
replaced by the top register nearest the top registers' mean (commit
b472cc4). The same routed top (top_eco_9) gives:

==============  ===================================  ===================================
Mode, corner    flat_8 (every register)              flat_9 (top registers)
==============  ===================================  ===================================
func, slow      setup -6.1 ps on ``ing_data[68]``    setup +0.9 ps, hold +19.2 ps
shift, fast     hold -10.1 ps from ``scan_en``       hold -6.2 ps from ``scan_en``
==============  ===================================  ===================================

u_slice3's ``rel_length[13]`` still holds 20.1 ps outside against 20 ps.
The two other sessions were not run on top_eco_9.

3 Hold from scan_en
===================

``scan_en`` is held at 0 in func, and the flow frees it for hold repair,
but the func SDC gives it no input delay, so no repair timed a path from
the port. The top's own shift timing does give it one (0 from the mean
arrival), and there the fourth layout missed hold at the fast corner by
6.4 ps, from ``scan_en`` to the scan enables of ``u_ingress.g_entry[15]``.
A scratch session on top_eco_9 with that minimum delay reads the same
-6.43 ps with ``scan_en`` free, and leaves setup at +3.0 ps, since no
maximum is set. The global-route stage and the ECO stage now set the
minimum delay, and the ECO counts hold with ``scan_en`` free in its
decision (commit b472cc4).

4 Design review item R4
=======================

The bench run ``wrap`` now goes on with a link kept busy for 133,477 words
through two forced maintenance slots, with BUCKET 2 to 5 written 3 s
stale, so that only the forced slots can raise them (commit e75c51c). A
CI-style run (lock, design, bench, coverage and mutants at 3 jobs,
bench_wrap_busy) passes, in 9 min 19 s against 9 min 10 s before. Scratch
copies of the RTL without the forced slot, or with it one word early,
fail on the first read of BUCKET 3 after the slot:

::

   ERROR edge 81794: read response 0x768685b6, expected 0x8d220000 (record 66157)

A full sweep of the 1,152 words takes 75.5 million cycles, about 81
minutes at the bench's 15,600 cycles a second, and more vectors and
handles than the bench holds, so it is not simulated. The gate-level runs
of ``wrap`` are longer too; they were not timed.

5 Top through the flow
======================

Every top stage ran again from the grid stage, since the grid's content
changed (make gds-top final-timing-top views-top final-image-top at 8
threads, flow of commit b472cc4).

===========================  =====================================================
Stage (run)                  Result
===========================  =====================================================
tree (top_cts_11)            partition pins aimed 244.5 to 248.0 ps, 6 leaves split
                             for registers over 40 um from their buffer, 765 hold
                             buffers (3.0% of the top's cell area)
global route (top_grt_11)    no overflow, 0 slew misses, setup +7.6 ps, hold +16.0
                             ps fast after repair
detailed route               0 markers after eight iterations in 99 minutes
(top_route_9)                (5,160, 770, 490, 13, 11, 11, 5, 0)
ECO (top_eco_10)             nothing to repair: setup +10.4 ps, hold +2.0 ps fast,
                             +2.0 ps with ``scan_en`` free, 0 slew and capacitance
final timing                 setup +10.8 ps, hold +1.3 ps fast in func and shift
(top_final_9)
===========================  =====================================================

The first final timing in shift read hold -9.4 ps at the fast corner, from
``scan_in[92]`` to ``u_output3.out_length[13]``, where the sign-off
command's slack check read +2.3 ps (so_top_slack9). The shift SDC took its
reference register with ``scan_en`` already held at 1, and OpenSTA passes
no edge through a clock gate whose test enable is held at 1, so the mean
left out every register behind a gate and came 10.7 ps early. The shift
SDC now takes the reference first (commit 1ccc032), and the shift timing
reads +1.3 ps like func. No layout stage reads that file.

The project's checks on the routed top:

==========================  ==================================================
Check                       Result
==========================  ==================================================
scan shift                  93 chains, longest 380 flops, 34,367 of 34,367
                            flops on a chain, every chain shifted at 10 ns
flat timing, slack          func slow setup +5.2 ps, hold +18.7 ps; func fast
                            hold +2.3 ps; shift slow setup +1,438 ps; shift
                            fast hold +2.3 ps
flat timing, budgets        u_slice1 ``rel_length[12]`` holds -20.7 ps and
                            u_slice3 ``rel_length[4]`` -26.1 ps outside,
                            against -20 ps, at the slow corner; every other
                            port and every clock pin met
clock report (run 2ae1d5e)  insertion 509.6 ps, 535.1 ps derated; flat skew
                            81.6 ps slow and 55.8 ps fast (128.4 and 84.7 ps
                            derated); partition pins 241.3 to 250.2 ps; hold
                            buffers 3.93%, 1.66% and 5.02%
targets                     top SLVT 0.4%, outline 420.120 x 210.060 um
                            (2.000), widest channel 12.000 um
four-state reset            pass
==========================  ==================================================

Two own checks counted the partition clock pins against the 245 ps budget
in other ways than the partitions' source latency does. The flat timing
took the late, derated arrival (253.4 to 262.7 ps) where it takes the
register mean midway between early and late, and the clock report counted
from after the ``clk`` port's boundary driver (231.7 to 240.6 ps) where a
source latency counts from the clock edge. Both now count midway from the
clock edge (commit 2ae1d5e), and the pins read 241.3 to 250.2 ps, 8.9 ps
apart.

The two output budgets stay open. Their real hold is met with 40.8 ps at
the slow corner (``u_slice3/rel_length[4]`` to ``u_output3.g_skid[3]``),
but the skid register's clock arrives 21 ps after u_slice3's register mean,
so the outside asks for more than the 20 ps that the slice was built to
hold. Moving it needs the top's leaf balance, at the tree stage.

6 Sign-off of the top
=====================

The whole run on the fifth pass (so_top_9, at 6 jobs) passed 26 checks,
among them slack, electrical, clocks (clock slew now within 60 ps at every
sink), lvs, drc, ir, levels, goals, bench, gatesim and mutants. It failed
only where its inputs were stale:

::

   fail pending/*: nothing fails under the pending row ats_top:clocks: remove the row
   fail pending/*: nothing fails under the pending row ats_top:lvs: remove the row
   fail pending/*: nothing fails under the pending row ats_top:drc: remove the row
   fail setup_slack_ns: 0.010154, recorded as -0.74828 (within 0.0222)

The three fixes that the rows named each hold on the deck: the tree's
leaf splits (clocks), the level's name on the partitions' via cells (lvs)
and three 2.0 um M9 straps for each bump column (drc). Static drop is
1.58% on VDD and 1.91% on VSS at the 250 bump points, against 1.31% and
1.61% in the grid stage's own analysis, so the VSS margin is 0.09 points.
drc took 77 minutes of the run, on 190 of the die's 946 windows.

The worst clock slew at a top sink is 35.6 ps at the typical corner
(``u_ingress.g_entry[2].stored[76]``), where the fourth layout's probe
read 77.8 ps. The figures were recorded (``--only placement,parasitics,slack
--record``), the rows were removed, and the whole run was repeated at 12
jobs (so_top_10), with the top's hand-off views in its rebuilt check:

::

   PASS  drc          3 of 3 items passed, 2845 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults

7 Open
======

* Release 1.0 needs ``make signoff`` from a clean checkout with an empty
  build folder, and ``signoff run --release`` on each level. Neither was
  run in this pass.
* The two slice output budgets of section 5, which need the top's leaf
  balance.
* The slice's sign-off skew of 52.4 ps against 40 ps, which needs a new
  slice layout and the top after it.
* The ECO stage reads the SDC before the SPEF, so its reference register
  is chosen on timing without wires. On this pass it read hold +2.0 ps at
  the fast corner where a session that reads the SPEF first reads +1.3 ps
  (sign-off +2.3 ps). It was left as it is, because the change would run
  the ECO again on a layout that passes.
* The grid stage's own drop analysis read 1.61% on VSS where sign-off
  reads 1.91%, so it underestimates the top's drop by about 0.3 points.
