========================================================
Partition rebuild: clock rules, scan order, port buffers
========================================================

Both partitions were built again from the frozen RTL (commit 2a15b34) with
``make views-LEVEL`` at 6 threads, on the flow of commits 1226c66 and
6d20959. The rebuild answers three findings of the first full pass: the
slice's detailed routing had not ended after more than six hours, the
eligibility partition's sign-off run found four output ports without a
buffer, and 5,506 of the slice's 7,013 hold buffers drove a scan input.
Figures are at the slow corner unless marked fast.

1 Slice detailed routing
========================

The first pass routed the slice for more than six hours at 6 threads
without ending, and the run stopped with the session.
Its marker counts per iteration were::

   13746 2633 2184 287 182 70 23 14

The marker report after the fifth iteration held 70 markers, 62 of which
touched a clock net, most of them the root net of one of the small trees
below the heap's word clock gates::

   violation type: Short
     srcs: net:VSS net:clknet_0_u_heap.g_level\[6\]...g_node\[56\].gated_clk
   violation type: Metal Spacing
     srcs: net:_02759_ net:clknet_0_u_heap.g_level\[6\]...g_node\[38\].gated_clk

The tree builder gives the root net of every tree a double-spacing rule, and
the slice has one tree below each of its 147 clock gates: 302 nets carried
the rule, each running down to flop pins in the heap's dense flop arrays.
The same database held 7,013 hold buffers (9.1% of the cell area). 5,506
of them drove a scan input: the chains were stitched by location before the
tree existed, so neighbouring flops on a chain (the same bit of successive
heap words) hung on different clock branches, and each such link is a hold
path with no logic and the skew of two branches. Filler cells were placed
before routing, which gave the router 226,615 instances instead of 36,225.

2 Changes
=========

The flow changes are listed below.

======================  =====================================================
Stage                   Change
======================  =====================================================
global place            a BUFx2 at every switching port and at ``scan_en``
clock tree              the double-spacing rule stays on the main tree only
                        (8 nets in the slice, 294 taken off)
clock tree              each chain is taken clock branch by clock branch once
                        the tree exists (``flow/common/scan_reorder.tcl``)
detailed route          fill after routing
======================  =====================================================

In the slice, scan links that cross clock branches fell from 6,708 to
2,905, and the scan wiring grew from 13.8 mm to 44.3 mm. Global routing
grew from 254,259 um to 277,425 um with no overflow.

3 Results
=========

The table compares the slice's first pass with this one.

=============================  ==========================  ==========================
Slice                          First pass                  This pass
=============================  ==========================  ==========================
hold buffers                   7,013 (9.1% of cell area)   2,826 (3.9%)
global route wire length       254,259 um                  277,425 um
router markers per iteration   13746 2633 2184 287 182     12844 1957 1526 47 8 8 0
                               70 23 14 (not ended)
detailed route time            over 6 h                    62 min
setup, extracted               none                        +1.4 ps
hold, extracted (fast)         none                        +2.6 ps
=============================  ==========================  ==========================

The eligibility partition changed less.

=============================  ==========================  ==========================
Eligibility partition          First pass (``route_1``)    This pass (``route_2``)
=============================  ==========================  ==========================
hold buffers                   4.8% of cell area           3.9%
router markers per iteration   six iterations, 48.6 min    4783 860 602 12 0, 33 min
setup, extracted               +6.8 ps                     +17.3 ps
hold, extracted (fast)         +8.3 ps                     +7.3 ps
=============================  ==========================  ==========================

Insertion at the slow corner on placement parasitics is 230.6 ps for the
slice and 225.5 ps for the eligibility partition after one pad buffer, so
the two types are matched within 5.1 ps.

4 A fault in the scan reorder
=============================

The first sign-off run of the rebuilt eligibility partition (``so_elig_5``)
failed ``equiv`` and ``rtl``::

   fail registers: 21 of 1558 registers' next states differ from the
   synthesised netlist: e4_arrival_offset[34], e4_arrival_offset[35], ...

Chain 3 ended on ``tod_q[22]``, whose output reached the ``scan_out[3]``
port buffer through a placement buffer (``place2369``) that also fed logic.
The reorder moved that buffer's input to the chain's new last flop, so the
logic saw the wrong register. The walk back from ``scan_out`` now stops at
the first buffer whose output has other loads (commit 6d20959). With the
chain order forced to change on the placed database, only the six
``scan_out`` port buffers' inputs moved. Every chain of the slice ends on a
port buffer fed straight by its flop, so the slice's run was not affected,
and its sign-off run passes ``equiv`` and ``rtl``. The eligibility partition
was built again from its clock tree.

5 Sign-off runs of the partitions
=================================

Both whole runs were made on the databases of section 3, with the
configurations in ``signoff/`` and ``--record``. The first run of the slice
(``so_slice_1``) failed only because ``signoff/pending`` still listed rows
for checks that now pass. With the list corrected, the runs gave:

===========  ==============  ======================================================
Run          Verdict         Open
===========  ==============  ======================================================
so_elig_6    SIGNOFF OPEN    gatesim: the shift run on the final netlist reads back
                             table words written with chain data (design review P2)
so_slice_2   SIGNOFF OPEN    ir: 3.40% on VDD and 2.84% on VSS (limit 1%)
===========  ==============  ======================================================

Every other check passed: 26 in each run, among them equiv, rtl, drc, lvs,
routing, slack and electrical. The eligibility partition's port buffers
closed its electrical check. Its figures are setup +17.3 ps, hold +7.3 ps,
utilization 51.9%, static IR drop 0.89% and 80.8 mW. The slice's are setup
+1.4 ps, hold +2.6 ps, utilization 55.5% (55.0% in the own check, which
leaves out fill and taps) and 48.4 mW.

6 Slice IR drop
===============

The slice's drop sits on its smallest SRAMs::

   fail drop/VDD: 3.3963 % (at most 1), 23.8 mV at
     u_heap.g_level[6].g_sram.u_mem.g_dual_port.u_left.g_bank[0].g_rf32.u_macro

Each macro's supply pins are M4 bars across it, and the partition grid
joins them only where a core M5 strap crosses. The straps are 5.4 um
apart, so a 6.08 um register file met one or two of them. The SRAM grid now
has M5 straps of its own at 1.08 um (commit 90df77f): six per supply net
over the 6.08 um files and sixteen over the 16.7 um SRAMs, each joined to
the M6 straps above.

The slice was built again with that grid and the flow of commit ca85823,
from synthesis, in a separate build folder of a worktree (run
``route_3``), so that the top's runs could go on reading the slice of
``route_2``. Two crashes of its clock-tree stage came first: deleting the
one buffer that the reorder leaves without a load crashed the following
``repair_design`` on a stale pin, whether the database or the timer deleted
it. The same stage without the deletion ran through, so such buffers are
now removed at the start of the global-route stage, before the SDC builds
the timing graph. That change also ended a fault by which the reorder had
written its chain listing to a file named after a pointer.

The table compares the two slices.

=============================  ==================  ==================
Slice                          ``so_slice_2``      ``so_slice_3``
=============================  ==================  ==================
static IR drop, VDD / VSS      3.40% / 2.84%       0.72% / 0.80%
setup                          +1.4 ps             +13.3 ps
hold (fast)                    +2.6 ps             +3.9 ps
hold buffers                   2,826               2,632
detailed route                 62 min, 0 markers   58 min, 0 markers
utilization (own check)        55.0%               54.9%
verdict                        SIGNOFF OPEN (ir)   SIGNOFF PASS
=============================  ==================  ==================

``so_slice_3`` passed all 26 checks that apply. It ran in the worktree,
outside the project folder, so its ``lock`` check found no lock to compare
and gave N/A. The same limit files pass ``lock`` in the project folder (a
``--only lock`` run). The top's runs of this pass read the slice of
``route_2``, not this one.

7 Top on the partitions' new views
==================================

The top was not placed or routed again. Its databases from the first pass
(commit 51403c0) were marked newer than the partitions' new views by
touching them in stage order, and the stream, extraction, timing and views
were made again with ``make gds-top final-timing-top views-top``
(run ``top_final_2``). Extracted timing did not move (setup -748.3 ps,
hold -32.7 ps), because the worst paths lie in the top.

A partial sign-off run found 60 shorts between VSS and the west link pins
on M4, in ``routing`` and in ``lvs``::

   fail shorts: 60 shorts: VSS to ing_data[9] on M4 at 0.300 40.488 um, ...

The grid's first M5 strap stands at x = 0.3 um, and its M2-to-M5 via stack
on each row lands on M4 under the edge pins, which ``pins.tcl`` placed
clear of straps but not of vias. A stage after detailed routing
(``pin_clearance.tcl``) now removes each supply via that touches a pin's
layer within 0.1 um of an edge pin: 288 vias on the routed top. The pin
stage also clears such vias from now on. The whole run ``so_top_1`` then
passed ``routing``, ``lvs`` and ``drc`` (0 violations in 177 of the 882
windows, 89,480 markers in the 18 rules that stock blocks break), but its
verdict was SIGNOFF FAIL, because ``signoff/pending`` still held a row for
``drc``. With the row taken out, ``so_top_2`` gave SIGNOFF OPEN: 23 checks
passed, and the six below are open, with the same figures in both runs.

============  ==================================================================
Check         Open item in ``so_top_2``
============  ==================================================================
slack         setup -748.3 ps (ingress FIFO in the west region, read east of
              u_elig), hold -35.5 ps (``scan_in[92]`` to a scan input)
electrical    310 pins over the 320 ps slew limit, worst 1.19 ns, and 4 over
              the capacitance limit: no repair after global routing
ir            5.79% on VDD against 2%; the VSS feed point at M9 (38.44,
              24.22) lies on no VSS wire
clocks        130.45 ps of slew at ``u_response.rsp_data[20]/CLK`` (typical)
macros        the slice's routed LEF differs from its global-route LEF, on
              which the top was built, in the implant obstructions
levels        neither partition that the top merges passes a whole run: the
              eligibility partition is open on gatesim, and the slice of
              ``route_2`` was open on ir
============  ==================================================================

8 Own checks
============

The project's checks ran on the final databases, netlists and SPEF of all
three levels (run ``own_1``: ``make flat-timing clock-report``, the scan
check of each level, ``scripts/xprop.sh`` and the target check).

===================================  ===========================================
Check                                Result
===================================  ===========================================
scan shift, slice                    PASS, 20 chains, longest 380
scan shift, eligibility partition    PASS, 6 chains, longest 260
scan shift, top, flat                PASS, 93 chains, 34,367 of 34,367 flops
four-state run after reset           PASS
insertion from ``clk``               PASS, 562.9 ps, 591.1 ps with derates
flat skew                            FAIL, 114.0 ps, 164.5 ps with derates
hold buffer share                    PASS, 3.96%, 4.06% and 3.58%
SLVT share                           PASS, 14.6%, 12.3% and 0.1%
utilization                          FAIL for the slice (55.0% against 54%);
                                     51.4% for the eligibility partition
top channels and outline             PASS, 12.000 um widest, 2.000
flat timing, func and shift          FAIL, setup -748.3 ps, hold -47.9 ps
                                     (shift, fast)
partition budgets                    FAIL, clock pins at 281.5 to 304.1 ps
                                     against the budget's 220 ps
===================================  ===========================================

The partition pins arrive 22.6 ps apart, slices 0 and 2 early, and 61 to
84 ps later than the partitions' SDCs assume. Together with about 75 ps of
spread inside each slice this gives the flat skew. It is design review
item P3.

9 Not run, and seen
===================

* The top was not placed or routed again on the partitions' new views, nor
  with the placement change of ``runs/top_ingress_placement.rst``. Its
  databases were touched in stage order so that make takes them as newer
  than the views. A clean ``make signoff`` builds the top from synthesis.
* The eligibility partition was not built again with the SRAM grid change
  or the last scan reorder changes.
* The own checks and the top's runs read the slice of ``route_2``. Flat
  timing, the clock report and the top's sign-off run were not repeated on
  the slice of ``route_3``.
* The top's power figure differed between three runs on the same database:
  196.2 mW (partial run), 83.4 mW (``so_top_1``) and 276.9 mW
  (``so_top_2``). The cause was not looked into. The partitions' figures
  repeated within 0.1 mW.
* The two partitions of this pass were built from different commits, and
  each build folder's stamps follow its own flow.
