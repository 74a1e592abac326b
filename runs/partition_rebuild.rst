==============================================
Partition rebuild: clock rules, scan order, port buffers
==============================================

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
without ending (runs ``route_1`` of the slice, stopped with the session).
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
