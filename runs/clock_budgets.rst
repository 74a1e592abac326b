=============================================
Clock tree: branch trims and a calibrated aim
=============================================

Release 1.1 met insertion and flat skew but missed three budgets of the
specification, section 6: the slice's inside spread (53.6 ps in so_slice_11
against 40 ps), the partitions' sink window (510.3 ps against 502 ps) and
the top's register window (436.1 to 488.0 ps against 467 to 487 ps). This
record reads where the spread comes from, and gives the two changes made for
the next layout of every level: branch trims by Vt in the partitions' ECO
stage, and a top tree stage that aims on global-route arrivals corrected by
the last routed top.

1 Slice spread
==============

1.1 Where it comes from
-----------------------

Every clock sink of the release slice (7,589 registers and 8 SRAM clock pins)
was timed at the slow corner twice, on the tree stage's database with
placement parasitics and on the final database with its SPEF, each arrival
midway between early and late as the sign-off skew takes it. The routed
figure equals sign-off's (probe s11).

===========================  ======================  ======================
Figure                       Tree stage (estimated)  Final (extracted)
===========================  ======================  ======================
earliest to latest sink      526.5 to 561.3 ps       499.0 to 552.6 ps
spread                       34.8 ps                 53.6 ps
means of the 148 branches    18.5 ps apart           46.0 ps apart
===========================  ======================  ======================

Routed, every sink came 5.0 to 35.4 ps earlier than estimated, and the
branch means moved by -30.0 to -5.8 ps. The branches that moved least are
the 64 clock gates of the level-6 side nodes, which stand together near
(14, 78) um and drive 20 registers each over 40 to 48 um. They set the
latest sinks (545.9 to 550.6 ps); the earliest are the tree below the
level-7 stage gate (133 registers, 504.6 ps mean) and the release gate.
Within one branch the sinks spread by at most 13.2 ps.

The tree stage balances its branches on estimated wires, and no estimate
tried here followed the route branch by branch. Scaling the clock wires'
capacitance in the placement estimate moved every branch together (0.12
fF/um against the platform's M5 value of 0.172 put the mean error at -6.4
ps), but the spread of the errors between branches stayed at 26 ps. Global
route gave 18.4 ps between branches, and +33 ps on average.

1.2 Branch trims
----------------

The partitions' ECO stage now trims the routed tree on extracted
parasitics (``flow/common/clock_trim.tcl``). A branch is a clock gate with
everything below it, or a tree buffer that drives sinks and no gate, and its
own cells are those below its head, the head, and the single-fanout cells
above it. The branch holding the latest sink is made faster by an SLVT step
on one of its own cells, or the one holding the earliest slower by an RVT
step, while the spread over every sink shrinks and setup and hold at both
corners stay where they were or above the ECO's 2 ps margin. Swaps keep every
footprint and pin, so no wire changes and no route is needed.

On the release databases (probe trimtest, slow corner):

===============  ======================  ======================  =====  ===========
Partition        Before                  After                   Swaps  Fast hold
===============  ======================  ======================  =====  ===========
ats_slice        499.0 to 552.6, 53.6    511.7 to 547.5, 35.8    18     4.6 to 4.0
ats_elig         454.8 to 500.3, 45.5    470.7 to 500.3, 29.6    1      8.5 to 8.5
===============  ======================  ======================  =====  ===========

Without the hold guard the slice reached the same spread with fast hold at
0.8 ps.

2 Top tree stage
================

2.1 Global route against extraction
-----------------------------------

The top's tree stage aims its taps, gates and partition pins on global-route
arrivals. On the release top, global route run again on the repaired
database and the extracted route before the ECO stage (stage 5_3_route)
give the errors below at the slow corner, global route less extracted, in ps
(``flow/ats_top/clock_calibration.tcl``).

=====================  ======  ==================================
Point                  Error   Note
=====================  ======  ==================================
trunk, crossing        +9.4    port to spine
trunk, east and end    +6.8,   the east leg gains 3 ps back
                       +3.6
trunk, west to foot    +16.0   the west leg loses 7 to 10 ps more
                       to
                       +19.2
west strip taps        +37.9   the nets from the foot up the west
                       to      strip alone add 19 to 28 ps
                       +47.4
other taps and gates   +5.8
                       to
                       +21.3
partition pins         +8.1
                       to
                       +20.0
registers below a tap  +1.2    beyond the tap's own error
                       to
                       +12.2
=====================  ======  ==================================

Scaling every layer's capacitance or resistance does not remove this: at
0.85 times the capacitance the registers' mean error was +3.1 ps, but the
west taps stayed 12 to 18 ps late and the east ones 4 ps early. Below a tap
the error is nearly uniform (standard deviation 1.5 ps over the 264 registers
of the region taps), so the error at each tap, gate tap and pin carries most
of it.

2.2 Corrected aim
-----------------

``flow/ats_top/clock_corrections.tcl`` holds these errors, written by
``make top-clock-calibration`` from the release top. The tree stage
subtracts them from its global-route arrivals: a leaf takes its tap's error
and the further error of the registers below that tap, a partition pin its
own. It then aims every leaf at the partitions' source latency plus 232 ps
(477 ps), and every partition pin at the source latency (245 ps), where the
release aimed all of them at the latest leaf (484.8 ps by global route). The
pins' last pad stage is trimmed among RVT sizes too, which the LVT sizes
alone had left 7 to 9 ps short.

On the release placement (probe topcts), the tree stage put the pins at
244.5 to 246.2 ps. Global route on its database, corrected, predicted the
top's registers at 444.9 to 502.0 ps, mean 473.6 ps, against 436.1 to 488.0
ps, mean 461.8 ps, routed in release 1.1. Global route of the tree stage's
own database and of the repaired database differed by 6 to 12 ps at most
points, and after padding the taps' register means lay from 8 ps below to
29 ps above the aim on the tree stage's own database (probe t42). Both limit
an aim on a single global route to about 10 ps.

2.3 Second look
---------------

The pads are placed on one global route, taken before they exist. The tree
stage therefore routes the padded tree again, corrected as above, and gives
each region or gate tap whose registers lie more than half a pad stage
(12.5 ps) off the aim one pad stage more, or one less where a stage feeds
the tap alone, and trims the partition pins again on that route. The table
below gives the corrected global route of the tree stage's database on the
release placement, in ps.

======================  ==================  ==================
Figure                  One route (t42)     Second look (t42b)
======================  ==================  ==================
taps' register means    469.1 to 505.7      465.2 to 488.3
top registers           456.0 to 506.1      452.8 to 506.0
mean of top registers   482.7               472.6
partition pins          244.3 to 254.2      243.6 to 248.9
======================  ==================  ==================

Six taps moved. Within three taps the registers still spread by 26 to 34
ps (``clock_tap_middle`` 472.4 to 506.0 ps). A second look leaf by leaf was
tried as well (probe t42c) and moved 36 leaves, but the next route put the
registers at 442.0 to 507.6 ps, because each global route moves single
leaves by several ps. It is not kept.

3 Next layouts
==============

Build next2 took both changes through to the final databases (partitions
from a clean clone of 50831b3, the top at 4a0a5ce; nothing that the
partitions are built from changed between the two).

3.1 Partitions
--------------

The ECO stage of each partition trimmed its routed tree without a route:

=========  ========================  ======  ===================  =============
Level      Spread before and after   Swaps   Sign-off skew        Run
=========  ========================  ======  ===================  =============
ats_slice  46.6 to 33.7 ps           16      33.7 ps (40 ps)      so_slice_13
ats_elig   41.9 to 25.7 ps           3       25.2 ps              so_elig_19
=========  ========================  ======  ===================  =============

Both whole runs give SIGNOFF PASS. The eligibility partition's route missed
setup by 3.7 ps, and the ECO stage's repair (three nets routed again) took
it to +3.5 ps. The two partition types' mean inside insertion lies 1.2 ps
apart in the clock report of run 8e94a02.

3.2 Top
-------

``flow/ats_top/clock_calibration.tcl`` was run on the routed top of next2.
The table below gives, in ps at the slow corner, each point's aim at the
tree stage, the global route of the repaired design before and after the
corrections of section 2.2, and the extracted arrival of the route. Taps
give the mean of their registers.

==========================  ===  =====  =========  =========  =====
Point                       Aim  Route  Corrected  Extracted  Miss
==========================  ===  =====  =========  =========  =====
``u_elig`` pin              245  276.3  256.3      259.8      +14.8
``u_slice0`` pin            245  270.8  252.3      257.5      +12.5
``u_slice1`` pin            245  262.3  254.2      243.5      -1.5
``u_slice2`` pin            245  271.5  252.4      257.3      +12.3
``u_slice3`` pin            245  262.6  254.5      243.1      -1.9
``clock_tap_centre``        477  489.4  477.1      476.7      -0.3
``clock_tap_east``          477  502.0  490.6      479.0      +2.0
``clock_tap_middle``        477  519.7  495.2      502.4      +25.4
``clock_tap_spine_east``    477  486.5  476.7      464.9      -12.1
``clock_tap_spine_west``    477  500.4  473.6      482.2      +5.2
``clock_tap_west_0``        477  535.3  493.8      494.6      +17.6
``clock_tap_west_1``        477  531.6  483.8      483.5      +6.5
``clock_tap_west_2``        477  541.9  491.6      491.8      +14.8
``clock_tap_west_3``        477  546.2  494.3      494.3      +17.3
``clock_gates_centre``      477  486.7  467.1      466.5      -10.5
``clock_gates_east``        477  500.5  488.4      474.5      -2.5
``clock_gates_middle``      477  516.0  493.2      500.2      +23.2
``clock_gates_south``       477  515.3  494.7      496.8      +19.8
``clock_gates_spine_east``  477  504.5  486.5      475.3      -1.7
``clock_gates_spine_west``  477  515.9  493.4      495.7      +18.7
==========================  ===  =====  =========  =========  =====

The corrections hold on the repaired design's route: at eleven of the twenty
points the corrected route lies within 3 ps of the extracted arrival, and
the west strip's four taps within 1 ps. The aims do not hold. The tree
stage's own routes put most points 10 to 20 ps earlier than the route of the
design repaired after it, where about 900 hold buffers and the setup
repair have gone in, so the taps and the west pins came out late. The ECO
stage's pin trim can only slow a pin, so the three west pins stay late.

The clock report of run 8e94a02 (slow corner, no derates) gives:

=================================  ===============================  ======
Budget                             next2                            Result
=================================  ===============================  ======
``clk`` edge to partition pins     248.7 to 264.5 ps (240 to 250)   missed
spread inside each partition       25.4 and 33.6 ps (40)            met
partition types' mean insertion    1.2 ps apart (10)                met
partition sinks from the edge      459.6 to 516.6 ps (452 to 502)   missed
top registers from the edge        446.4 to 519.3 ps (467 to 487)   missed
insertion, latest sink             540.2 ps with derates (595)      met
flat skew, slow and fast           75.7 and 62.3 ps (100)           met
hold buffers                       3.89%, 1.57%, 5.09% (10%)        met
=================================  ===============================  ======

The top's whole sign-off run on next2 (so_top_16) gives SIGNOFF PASS, with
setup +6.2 ps at the slow corner and hold +14.5 ps at the fast one; its
clock checks hold the registers on port paths, not these windows.

Release 1.1 had its pins at 248.8 to 250.6 ps and its top registers at
443.8 to 497.6 ps from the edge, so the calibrated tree stage, the third
attempt at the top's register window, missed it further. The misses stand
in ``signoff/pending``. The next attempt would take the post-repair route's
shift into the aim, or look at the taps again after the route's repair,
and let the ECO stage's pin trim speed a late pin by SLVT.

4 Report excerpts
=================

The partitions' ECO stages on next2 (``10_eco.log``)::

    trim: 171 branches, sinks 502.5 to 549.1 ps, spread 46.6 ps
    trim: 16 swaps, sinks 509.7 to 543.4 ps, spread 33.7 ps (46.6 ps before)
    eco: nothing to repair
    trim: 37 branches, sinks 456.1 to 498.0 ps, spread 41.9 ps
    trim: 3 swaps, sinks 472.3 to 498.0 ps, spread 25.7 ps (41.9 ps before)
    eco: after    slow setup 3.5 hold 24.0  fast setup 175.6 hold 5.8

The top's ECO stage on next2 (``5_4_eco.log``), where the pin trim finds
nothing to slow and four Vt swaps repair setup without a route::

    eco: u_elig    pin 259.8 ps to 259.8 ps (fast 168.4 ps), aim 245.0 ps, RVT on none
    eco: u_slice1  pin 243.5 ps to 243.5 ps (fast 146.4 ps), aim 245.0 ps, RVT on none
    eco: 4 Vt swaps on the routed database
    eco: swapped  slow setup 6.5 hold 18.2  fast setup 196.9 hold 14.5

The clock report of run 8e94a02::

    clock: FAIL budget pin u_elig 264.5 ps (clock_pins)
    clock: FAIL budget sinks u_slice0 474.1 to 516.6 ps (clock_partition_sinks)
    clock: FAIL budget top registers 446.4 to 519.3 ps (clock_top_registers)

The whole sign-off runs of next2::

    SIGNOFF PASS ats_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ats_elig: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults

.. figure:: ../doc/images/ats_top_next_routed.png
   :alt: routed top of build next2

   The routed top of build next2 (so_top_16), reduced by ``make
   readme-image README_IMAGE=doc/images/ats_top_next_routed.png``. The
   README keeps the picture of release 1.1.
