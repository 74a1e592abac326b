======================================
Top: clock trims by Vt after the route
======================================

The release build's routed top (run record "Top: scan input hold,
repaired before the route") delivered the five partition clock pins at
233.3 to 243.7 ps in the clock report against 245 ± 10 ps, and the
project's flat check failed on three of those pins and on two output hold
budgets. This record finds where the tree stage's estimate of the pins
goes wrong, adds to the top's ECO stage a trim of each pin and then a
lift of the top's earliest register taps, and runs them on the release
build's routed top. Thread counts are those of the release
build: 6 for the partitions, 8 for the top (``TOP_THREADS``).

1 Where the estimate goes wrong
===============================

A probe (run pin_probe) read the clock path to each partition pin at the
slow corner three times on the release build's top: on the tree stage's
database with placement estimates (``4_2_cts_repair.odb``), on the
repair stage's database routed again globally with that stage's settings
(``5_2_repair.odb``), and on the final database with its extracted SPEF
(``6_final.odb``). Arrivals are in ps from the clock edge, midway between
early and late, as the flat check reads them.

======================  ==========  ============  =======
Point                   Placement   Global route  Routed
======================  ==========  ============  =======
``clock_trunk_port``    34.7        34.6          31.7
``clock_trunk_cross``   90.8        92.2          76.2
``clock_trunk_east``    135.3       133.5         128.1
``clock_trunk_west``    135.4       139.1         122.4
``u_elig`` pin          243.8       249.3         229.2
``u_slice0`` pin        242.5       247.1         228.6
``u_slice1`` pin        245.8       246.1         238.1
``u_slice2`` pin        241.7       247.2         228.0
``u_slice3`` pin        245.5       246.3         238.2
======================  ==========  ============  =======

The full path reports at global route and routed give the cause, stage by
stage (late arrivals at the slow corner, derates on):

* The net from the port stage to the crossing stage (107.6 um, 103.4 um
  of it on M5) was estimated at 22.2 fF and extracted at 15.1 fF. Its
  wire delay fell from 21.3 to 14.6 ps and the slew at the crossing
  stage's input from 67.7 to 47.1 ps, so the crossing stage reached the
  spine 14.1 ps sooner routed. Every sink of the top shares this error.
* The spine's two legs from the crossing stage run 81 um each on M4, east
  and west. The west leg's wire and stage held their estimate (51.9 ps at
  global route, 51.3 ps routed). The east leg's wire took 20.6 ps routed
  against 11.0 ps estimated, with 69.3 against 48.9 ps of slew at the
  east stage's input. The crossing net's extracted capacitance (27.9 fF
  for 166.6 um) was not split by leg, so what loads the east leg more is
  not known.
* The routed wires follow their global routes: the guides and the routed
  wires of the trunk nets agree by layer within a few micrometres (read
  from ``5_1_route.guide`` and ``6_final.def``). The error lies in the
  parasitics estimated for a given route, not in the route.

So the east pins came within 1 ps of the tree stage's aim and the three
pins on the west leg 14 to 18 ps early, as run west_probe had found.

2 The pin trim
==============

The ECO stage (``flow/ats_top/eco.tcl``) now trims each partition pin
after extraction and before it decides on repair. The aim is the clock's
source latency of the partitions' SDC (``top_clock_delay``, 245 ps),
read the way the flat check reads a pin. Every buffer on a pin's own
branch, from the pin back to the first net with another load (the
partition's BUFx24 driver and the pad stages in front of it), may go from
LVT to RVT. Both have the same footprint, so no wire changes and the
routed database keeps every wire. Of the choices on each branch the one
nearest the aim is kept, the fewest swaps on a tie. RVT is only slower,
so a late pin stays as it is.

A probe (run pin_trim) swapped each such buffer alone on the routed top
and read its pin: RVT added 6.3 to 9.0 ps at the slow corner and 1.7 to
4.1 ps at the fast one, by stage. A what-if (run whatif_A) swapped eight
of them by hand, bringing the pins to 243.8 to 247.9 ps, and ran the flat
check on that netlist: every budget was met except u_elig's input
``iss_word[74]`` at the fast corner, which arrived 18.3 ps after its
registers' mean against at least 20 ps, because u_elig had been moved
8.2 ps at the fast corner. The stage's own choice moves u_elig less.

3 The pin trim alone
====================

The stage ran on a copy of the release build in which every stage before
the ECO stood current by content (run trim_eco_1, commit 20937df). It
read the routed top at setup +15.0 ps and hold +18.8 ps (slow) and +9.0
ps (fast), and made these swaps:

==========  ======  =======  =====================================
Partition   Before  After    Swapped to RVT
==========  ======  =======  =====================================
u_elig      229.2   244.0    its driver, one pad stage
u_slice0    228.6   245.1    two pad stages
u_slice1    238.1   245.0    its driver
u_slice2    228.0   244.7    two pad stages
u_slice3    238.2   245.1    its driver
==========  ======  =======  =====================================

The top's own timing did not move by more than 0.1 ps, so the stage had
nothing to repair and wrote the trimmed database as it was. The
project's own checks on that build (run own_8) passed on every item for
the first time: flat timing (flat_13) met setup (+5.2 ps) and hold
(+17.0 ps slow, +5.6 ps fast) in both modes at both corners and every
partition budget, with the pins at 244.0 to 246.4 ps; the clock report
(run 20937df) gave the pins at 248.8 to 250.6 ps (met), insertion 510.3
ps (535.8 ps derated) and flat skew 86.3 ps slow and 55.2 ps fast. The
partitions' registers moved 8 to 17 ps later (means 471.8 to 473.0 ps,
were 455.2 to 465.3 ps), but the top's own registers did not (424.0 to
488.0 ps), so the earliest top register now came 12.4 ps before the
earliest partition sink (436.4 ps): the top's registers no longer sat
inside the partitions' sink window. A sign-off run with the release bars
on this build (run rel_top_4) was stopped 21 minutes in, when the tap
lift below replaced it.

4 The register tap lift
=======================

The ECO stage then lifts the top's early register taps. Each tap whose
earliest register comes before the partitions' earliest sink, with 5 ps
to spare, gets LVT-to-RVT swaps on the buffers that feed only it (the tap
and the pad stages in front of it), the fewest that reach the aim.
Arrivals are read at the slow corner without derates, as the clock report
reads them; the partitions' earliest sink is each pin's early arrival plus
its view's shortest tree path, which read 433.4 ps where the clock report
gave 436.4 ps, hence the 5 ps. The SDC is read again afterwards, and
swaps that leave a timing miss are undone.

A first version lifted the clock gate taps as well (run trim_eco_2,
commit a2ed053). It swapped six buffers: the three lowest register taps
of the west strip, 14.0 to 15.1 ps later, and the spine's two clock gate
taps, 7.1 and 7.2 ps later. The top's setup went from +15.0 to +26.6 ps
and its own checks (run own_9) put the top's registers at 438.5 to 491.5
ps, inside the partitions' 436.4 to 510.3 ps, with flat skew down to 73.9
ps. But the flat check (flat_14) failed one budget: the gated registers
at the spine take the slices' outputs, and u_slice3's ``rel_length[2]``
held -23.9 ps outside (slow), u_slice1's -19.7 ps, against -20 ps. The
stage therefore lifts register taps only (commit 2084e7b), which on this
top leaves the spine's two clock gate taps 0.2 and 0.3 ps before the
partitions' earliest sink.

5 Results
=========

The stage as committed (run trim_eco_3, commit 2084e7b) made the pin
trim of section 3 and lifted the three lowest register taps of the west
strip by 14.0 to 15.1 ps, with one or two swaps each (four in all). It
read the top at setup +28.2 ps and hold +18.9 ps (slow) and +9.2 ps
(fast), and had nothing to repair. The top's hand-off views were written
again and committed (commit 22ea386). The project's own checks on that
build (run own_10) passed on every item:

==========================  ==================================================
Check                       Result
==========================  ==================================================
flat timing (flat_15)       met in func and shift at both corners: setup
                            +5.2 ps (func slow), hold +17.0 ps slow and
                            +5.6 ps fast; every partition budget met, pins
                            244.0 to 246.4 ps (slow). The nearest budgets:
                            u_slice3 ``rel_length[2]`` holds -16.3 ps
                            outside (slow), u_elig's inputs arrive 21.7 ps
                            after the mean (fast), against -20 and 20 ps
clock report (22ea386)      insertion 510.3 ps, 535.8 ps derated; flat
                            skew 74.2 ps slow, 55.2 ps fast (121.5 and
                            83.9 ps derated); partition pins 248.8 to 250.6
                            ps slow, 148.4 to 156.3 ps fast (met); top
                            registers 436.1 to 488.0 ps, mean 461.8 ps;
                            partition registers 436.4 to 510.3 ps; hold
                            buffers 3.95%, 1.66% and 4.98%
scan shift                  93 chains, longest 380 flops, every chain
                            shifted at 10 ns
targets                     SLVT 14.7%, 14.8% and 0.5%; utilization 53.7%
                            and 51.3%; outline 2.000, widest channel
                            12.000 um
four-state reset            pass
==========================  ==================================================

Against the release build's top (clock report of run a605381) the pins
went from 233.3 to 243.7 ps (10.4 ps apart) to 248.8 to 250.6 ps (1.8 ps
apart), flat skew from 82.6 to 74.2 ps, the latest sink from 502.6 to
510.3 ps, and the top's earliest register from 424.1 to 436.1 ps, 0.3 ps
before the partitions' earliest sink.

The sign-off command's whole run on this build (run so_top_14) gave
SIGNOFF PASS on the top: setup +27.5 ps, hold +19.1 ps (slow), +16.1 ps
(typical) and +8.4 ps (fast); clock skew 39.8 ps (51.9 ps in so_top_13),
clock slew 39.65 ps; static IR drop 1.58% (VDD) and 1.91% (VSS); power
279.3 mW; drc 0 (5,320 s, beside two other top runs); mutants 30 of 30
and 20 of 20. ``runs/signoff.csv`` was written again from it (commit
86262a9), and the run with the release bars followed at that commit (run
rel_top_6): SIGNOFF PASS with the same figures (drc 3,972 s).

6 The clean build
=================

A ``make -j2 signoff THREADS=6 TOP_THREADS=8 SIGNOFF_JOBS=7`` from a clean
checkout of 0216e60 into an empty build folder (run clean_build_2) was
stopped once by hand after 81 minutes and resumed with the same command,
which kept every finished stage by content. Its results equal the
release build's, by ``scripts/compare_builds.py`` (content, dates left
out): every database, layout, netlist, parasitics file and view of both
partitions, and the top's from synthesis to its routed and ECO
databases. The top's ECO stage at 0216e60 found nothing to repair, as
in the release build. Every sign-off run gave SIGNOFF PASS with the
figures of the release build's runs: the whole runs inside ``make
signoff`` (so_slice_12, so_elig_18, so_top_15; top setup +14.1 ps, hold
+8.3 ps fast) and the runs with the release bars after it (rel_slice_3,
rel_elig_3, rel_top_5). ``make signoff`` then ended with exit status 2,
because its last step, the project's own checks (run own_11, flat timing
flat_16), failed on the flat budgets exactly as own_7 had on the release
build: the pins of u_elig, u_slice0 and u_slice2 at 229.2 to 229.8 ps,
and ``rel_length[2]`` of u_slice3 (-24.0 ps, slow) and u_slice0 (-20.0
ps, fast). The clock report of that build equals run a605381's (flat
skew 82.6 ps, latest sink 502.6 ps). It ran from 23:53 to 01:14 and,
resumed, from 01:30 to 05:30, with other runs beside it.

The build of section 5 is a copy of the release build in which the top's
ECO stage and every step after it ran again at 2084e7b; every earlier
stage stood current by content, so a clean build of 2084e7b runs the same
stages on the same inputs.

7 Report excerpts
=================

The ECO stage's log of run trim_eco_3 (``5_4_eco.log``, lines that begin
with ``eco:``; long lines wrapped):

::

    eco: before   slow setup 15.0 hold 18.8  fast setup 199.9 hold 9.0  fast hold 9.0 slew 0
        capacitance 0 (scan_en free)
    eco: u_elig    pin 229.2 ps to 244.0 ps (fast 153.8 ps), aim 245.0 ps, RVT on
        u_elig_clock_driver3565, clock_pad_261
    eco: u_slice0  pin 228.6 ps to 245.1 ps (fast 146.2 ps), aim 245.0 ps, RVT on clock_pad_262,
        clock_pad_257
    eco: u_slice1  pin 238.1 ps to 245.0 ps (fast 149.9 ps), aim 245.0 ps, RVT on
        u_slice1_clock_driver3567
    eco: u_slice2  pin 228.0 ps to 244.7 ps (fast 145.1 ps), aim 245.0 ps, RVT on clock_pad_264,
        clock_pad_259
    eco: u_slice3  pin 238.2 ps to 245.1 ps (fast 150.1 ps), aim 245.0 ps, RVT on
        u_slice3_clock_driver3569
    eco: 8 partition clock buffers swapped to RVT
    eco: pins     slow setup 15.0 hold 18.7  fast setup 199.9 hold 9.0  fast hold 9.0 slew 0
        capacitance 0 (scan_en free)
    eco: clock_tap_west_0           20 registers, earliest 433.2 ps to 447.2 ps, aim 446.0 ps, RVT
        on clock_tap_west_0, clock_pad_80
    eco: clock_tap_west_2           20 registers, earliest 431.7 ps to 446.2 ps, aim 446.0 ps, RVT
        on clock_pad_81
    eco: clock_tap_west_3           21 registers, earliest 434.4 ps to 449.5 ps, aim 446.0 ps, RVT
        on clock_pad_82
    eco: partitions' earliest sink 441.0 ps, 4 tap buffers swapped to RVT
    eco: trimmed  slow setup 28.2 hold 18.9  fast setup 201.4 hold 9.2  fast hold 9.2 slew 0
        capacitance 0 (scan_en free)
    eco: nothing to repair

The flat check of run own_10 (``flat_timing_func_slow.log`` and
``flat_timing_func_fast.log``), the two rows nearest a budget; columns:
clock pin, mean register, input max and min, output max and min from the
mean, ports, untimed:

::

    flat: func/slow    u_slice3     246.3    482.2     489.4     97.5     387.2    -16.3    137       0
    flat: func/fast    u_elig       153.9    293.4     251.0     21.7     351.6      0.4    232       0
    own-checks: PASS

The verdict lines of the top's sign-off runs:

::

    so_top_14   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults
    rel_top_6   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults
    so_top_15   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults
    rel_top_5   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults

8 Open
======

* The top's own registers (436.1 to 488.0 ps) stay outside the
  specification's 477 ± 20 ps, and the earliest of them, behind the
  spine's clock gate taps, come 0.3 ps before the partitions' earliest
  sink. The first error of section 1 shifts every top sink early, a
  tap's registers spread up to 50 ps, which no swap on the tap narrows,
  and lifting the gate taps breaks the slices' output hold budgets
  (section 4). The tree stage's leaf balance would have to move them.
* The trims correct the tree stage's estimate after the route; the
  estimate itself is unchanged, so each new route needs them again, and
  a pin more than about 30 ps early would be beyond four swaps.
* The fast-corner input budget of u_elig keeps 1.7 ps (21.7 against
  20 ps); the pin trim aims at the slow corner only.
* In the top's slow Liberty view (commit d21559c) the generator gives a
  ``min_clock_tree_path`` rise of 418.3 ps and a ``max_clock_tree_path``
  rise of 233.2 ps (210.4 and 226.2 ps before the trim); why the minimum
  lies above the maximum was not looked into.
