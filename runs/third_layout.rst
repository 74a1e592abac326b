=====================================================
Third layout: outlines, branch balance and ECO stages
=====================================================

This pass builds every level again on the outlines derived in the
specification, section 5.1, with the clock budgets of its section 6, and
adds two stages to every level's flow: an equivalence gate between global
and detailed routing, and an ECO stage on the routed database. The
partitions are built from synthesis at 6 threads, the top at 8.

1 Changes
=========

Outlines and the eligibility partition's grid (commit d823539)
---------------------------------------------------------------

The slice is 149.472 x 98.82 um, the eligibility partition 74.304 x
197.64 um, and the top's east region 9.792 um, which gives the top
419.04 x 209.52 um. so_elig_8 had left the eligibility partition open on
1.06% of static drop, in the register files' pin channel, where the macro
halo cut the second M5 strap pair. Its core M5 straps now start at a 2.1 um
offset, which puts two full-height pairs (56.58 and 61.98 um) inside the
channel's 55.404 to 65.404 um. The slice keeps its phase.

Partition clock trees (commit b760dfe)
--------------------------------------

The slice's sinks spread about 60 ps at placement, although each branch
below a clock gate spread only 4.8 ps on average. The tree builder treats
the 147 clock gates as macro sinks and balances them with 27 to 35 ps delay
buffers, so the branches' means fall in steps. In the eligibility partition
the 256x64 SRAMs' clock buffers hung long wires on tree nets and arrived up
to 75 ps late. After the tree, rounds on placement parasitics now put BUFx2
stages ahead of early branches, size their last stage and move late ones to
earlier tree nets through a tap, and the SRAM clock buffers take taps from
inner tree nets. From the same placements (route_3, route_4):

======================================  ===========  ===========
Figure (slow corner, placement)         Before       After
======================================  ===========  ===========
slice sink spread                       59.0 ps      28.0 ps
eligibility partition sink spread       94.8 ps      24.9 ps
partition means apart                   10.7 ps      4.9 ps
slice hold buffers after the tree       2,522        2,798
======================================  ===========  ===========

Budgets (commit 506a95f)
------------------------

Both partitions' SDCs carry 245 ps as the top's clock delay (design review
P3), the figure that the top's second layout delivered, and the partition
trees keep their 232 ps. The port budgets count from each partition's own
mean register arrival and do not move.

Equivalence gate and ECO stages
-------------------------------

The top's second layout had broken function at its tree stage (run record
"Top netlist: chain re-stitch and equiv"). Each level now passes the
sign-off command's equiv check on its global-routed netlist before its
detailed route starts. An ECO stage follows the detailed route on every
level: it reads a SPEF extracted in a session of its own, repairs setup,
hold and slew, legalises, and routes only the nets whose pins changed. A
layout with 2 ps of margin and no electrical miss passes unchanged.

The first version of the partitions' ECO stage wrote its database after
extracting in the same session. Extraction drops the router's patches, and
the eligibility partition then showed 1,515 corner-spacing and end-of-line
markers and two wires missing from its GDS (so_elig_10, stopped). The stage
now never writes a database that went through extraction.

Top (commits 5b0f522, 39e9ddf)
------------------------------

The chain re-stitch moves only the scan-out port's own path. Pins keep
0.1 um from straps and 0.04 um from vias. The channel grid stops 1.08 um
short of every partition, so that no M6 strap ends on u_elig's output pins:
on a grid trial of the second floorplan the nearest VDD M6 strap begins
5 um east of u_elig, where it began at 0.1 um.

2 Partitions
============

so_elig_9 judged the eligibility partition at the new outline with the old
tree (route_5): 28 checks pass and setup misses by 2.1 ps on one path. Its
static drop is 0.59% on VDD and 0.37% on VSS, where so_elig_8 read 1.06%::

   drop/VDD  0.58629 % (at most 1), 4.1 mV at clkbuf_0_e4_clk (45.306, 98.01)
   drop/VSS  0.36757 % (at most 1), 2.57 mV at clk_sram_14510 (64.071, 66.42)

The third layout of each partition (route_6) was then built from
synthesis with the branch balance and the 245 ps budget.

Both partitions were built at 6 threads, and both passed the equiv gate at
global route (6 of 6). Neither ECO stage found anything to repair. The
figures below are at the slow corner unless marked, with the tree's
insertion on placement parasitics from the tree stage's log.

============================  ===================  ===================
Figure                        ats_slice (route_6)  ats_elig (route_6)
============================  ===================  ===================
register insertion, min/mean  222.3 / 238.2 ps     222.5 / 232.7 ps
register insertion, max       254.5 ps             243.5 ps
register spread               32.2 ps              21.0 ps
SRAM clock pins               224.7 to 235.2 ps    229.6 to 242.7 ps
router markers                0                    0
setup / hold (flow, SS)       +7.4 / +13.7 ps      +7.6 / +22.4 ps
hold (flow, FF)               +4.6 ps              +8.6 ps
hold buffers (share of area)  4.1%                 1.6%
SLVT share (own check)        14.7%                14.9%
utilization (own check)       54.2% (over 54%)     51.4%
============================  ===================  ===================

3 Partition sign-off
====================

Both partitions give SIGNOFF PASS, with the rebuilt check comparing the
committed hand-off views with those built from route_6.

==========  ====================================================  ==========
Run         Result                                                Level
==========  ====================================================  ==========
so_elig_11  29 pass; record fails on cell area and wire length    ats_elig
            (2064.1 against 2106.5 um2, 126,720 against
            129,980 um), both moved by the new tree
so_elig_12  SIGNOFF PASS, 30 checks, after the two figures were   ats_elig
            recorded (``--only placement,routing --record``)
so_slice_5  SIGNOFF PASS, 30 checks                               ats_slice
==========  ====================================================  ==========

The sign-off figures of the two passing runs are listed below.

=============================  ==========  ==========
Figure                         so_slice_5  so_elig_12
=============================  ==========  ==========
setup slack (SS)               +7.4 ps     +7.6 ps
hold slack (worst corner)      +4.6 ps     +8.6 ps
clock skew                     39.4 ps     24.7 ps
clock slew (TT)                47.2 ps     25.1 ps
static IR drop, VDD            0.63%       0.55%
die area (goal)                14,771      14,685
                               (15,066)    (14,979)
mutants, all / control         28/30,      26/30,
                               20/20       17/20
=============================  ==========  ==========

The slice's 54.2% by the project's own check is over its 54%; the
specification, section 5.1, derives the next outlines from route_6's area.

4 Top
=====

The top was built from synthesis on the route_6 views at 8 threads. Its
floorplan comes out at 419.04 x 209.52 um, with channels of 11.904 um, a
south channel of 11.712 um and a spine of 11.88 um. The equiv gate passed
(6 of 6) before the first detailed route.

First global route (top_grt_6)
------------------------------

Setup after the global-route repair was -291.4 ps at the slow corner, on
``u_slice0/scan_out[19]`` to the port ``scan_out[19]``. The port's buffer
stood at (249.8, 4.6) um, in the middle channel, 182 um from its pin at
x = 68 um and on the far side of u_slice2, so its net ran round u_slice2
through the spine and the eligibility channel::

   Net scan_out[19]
    Wire capacitance: 70.978
    place1449/Y output (BUFx6f_ASAP7_75t_SL) (250, 5)
    scan_out[19] output port pin 3.000 (68, 0)

Global placement had pulled the buffer toward the slice along the straight
line, which crosses u_slice2, and the repair buffering followed that line.
The second layout had the same geometry and got away with it (-0.2 ps).
The detailed route of this database was stopped after its first iteration
(4,372 markers in 18 minutes, against 5,756 in 19.5 minutes on the second
layout), since its timing was far from met.

Two changes followed. The global-route repairs now run inside incremental
routes, so that the nets they change are routed again before their
parasitics are read, and slew is repaired again after setup repair. Run
again, that stage left no slew miss but the same -291.4 ps (top_grt_6b),
so the cause lay in placement: every scan port's buffer now starts at its
pin, as the port registers do. The top was then built again from
placement (top_grt_7, at 8 threads, with the same figures as a 4-thread
trial before it).

======================  ===========  ===========  ==================
Global route, slow      top_grt_6    top_grt_6b   top_grt_7
======================  ===========  ===========  ==================
setup before repair     -342.3 ps    -342.3 ps    -86.7 ps
setup after repair      -291.4 ps    -291.4 ps    +3.9 ps
hold (fast)             +8.0 ps      +8.0 ps      +8.0 ps
slew misses left        1            0            0
======================  ===========  ===========  ==================

The tree stage of top_grt_7 puts the partition pins at 254.3 to 268.9 ps
(GRT estimate, slow corner), 14.6 ps apart against 10 ps. The latest leaf,
in the west region, sets a routed target of 495.8 ps, so the pins are
aimed at 264.5 ps (slices) and 268.7 ps (u_elig). The last pad stage of
u_slice0 and u_slice2 is a BUFx4 10.2 ps short of its aim, because no
larger buffer of that stage adds the delay, and an extra pad stage is not
tried. The pins are also about 20 ps past the 245 ps budget, because the
west region's leaf sets the target.

Detailed route (top_route_7)
----------------------------

The equiv gate passed on top_grt_7 (6 of 6), and gatesim on its database
passed 24 of 24 (so_top_gs_grt7). The detailed route at 8 threads then
went as below, against the second layout's full route (top_route_4), whose
markers stuck at the south-edge pins and u_elig's output pins.

=========  ===========================  =============================
Iteration  top_route_7                  top_route_4 (second layout)
=========  ===========================  =============================
0          4,907 (22 min)               5,756 (19.5 min)
1          712 (31 min)                 806 (27 min)
2          525 (15 min)                 572 (16.5 min)
3          36 (13 min)                  59 (13 min)
4          10 (2 min)                   40 (1.7 min)
5          3                            40
6          3                            35
=========  ===========================  =============================

The route was in its 7th iteration (a stubborn-tiles pass) with 3 markers
when the session stopped, which ended the run without a database. The ECO
stage, the final database, the flat timing, the clock report and a whole
sign-off run of the top are therefore not in this record.

The placed third layout is committed as ``doc/images/ats_top_third_placed.png``
(``make image-top`` on top_grt_7's placement, written by
``flow/ats_top/image.tcl`` and ``image.py``): u_elig at the west, the four
slices round the spine, the top's cells in the south channel, the
eligibility channel, the spine and the east region. The per-iteration marker report
that route.tcl asks for (``-drc_report_iter_step 1``) wrote no file in
this run, so the markers' places were not read.
