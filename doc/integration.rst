=========================
Kalij-ATS integration
=========================

Kalij-ATS is handed to chip integration as one hard block, ``ats_top``, in
ASAP7. The block holds the eligibility partition ``u_elig`` and the four
sorter slices ``u_slice0`` to ``u_slice3`` as hardened partitions, with the
top's own logic in the regions and channels between them. It has one clock,
``clk``, at 900 MHz in mode func and 100 MHz in mode shift, one supply pair
fed from bumps over the block, and a register next to almost every pin. What
the ports carry is given in the Kalij-ATS interface, and the design behind it
in the Kalij-ATS specification. The block is not signed off (section 9), and
each figure below names the run that made it.

1 Outline and pins
==================

1.1 Outline
-----------

The outlines of the three levels are listed below. They are those of the
fourth layout, which the Kalij-ATS specification, section 5.1, derives.

=========  ====================  ================  =============================
Level      Instances             Outline (um)      Layout
=========  ====================  ================  =============================
ats_top    (the block)           420.12 x 210.06   fourth layout (top_route_8)
ats_slice  u_slice0 to u_slice3  149.904 x 99.36   route_7 (so_slice_7)
ats_elig   u_elig                74.304 x 198.18   route_7 (so_elig_14)
=========  ====================  ================  =============================

The top outline is a 2:1 rectangle of 88,250 um2, within the 89,553 um2
that closure may reach. From west to east it holds a 12 um region for the
link registers and ingress FIFO, u_elig above an 11.7 um south channel, two
columns of slices with an 11.9 um channel west of each, and a 10.2 um
region for the output units. Slices 0 and 1 sit north of the 11.3 um spine
and slices 2 and 3 south of it, mirrored about the X axis.

Signals are routed on M1 to M7, and the supply mesh takes M8 and M9. The LEF
abstract blocks every layer that the block uses over its whole outline, so
the chip routes nothing across the block.

1.2 Pins
--------

The pins are grouped by interface, each interface on one edge, as listed
below.
Positions are those that ``flow/ats_top/pins.tcl`` gives on the fourth outline,
rounded to 1 um, and the LEF abstract gives the exact ones.

=====  =====  ============  ====================================================
Edge   Layer  Span (um)     Pins, in order along the edge
=====  =====  ============  ====================================================
west   M4     y 17 to 193   ``ing_credit``, ``ing_valid``, ``ing_data[0]`` to
                            ``ing_data[79]``, south to north
east   M4     y 84 to 126   release channels 3, 2, 1 and 0, south to north, each
                            as ``relN_length``, ``relN_ready``, ``relN_valid``,
                            ``relN_handle``
north  M5     x 249 to 259  ``tod[0]`` to ``tod[15]``, ``clk``, ``rst_n``,
                            ``tod[16]`` to ``tod[31]``, west to east
south  M5     x 1 to 84     chains 86 to 90 (top), ``scan_en``, chains 80 to 85
                            (u_elig), chains 0 to 19 and 40 to 59 (u_slice0,
                            u_slice2)
south  M5     x 87 to 98    ``dsc_valid``, ``dsc_handle``, ``rsp_valid``,
                            ``rsp_data``
south  M5     x 248 to 259  chains 20 to 39 and 60 to 79 (u_slice1, u_slice3)
south  M5     x 410 to 419  chains 91 and 92 (top)
=====  =====  ============  ====================================================

A chain here means its ``scan_in`` and ``scan_out`` pins. Each pin is
0.024 um wide and 0.5 um deep, on the 48 nm track grid, at least two tracks
from the next pin and clear of the supply shapes on its layer. ``clk`` stands
in the middle of the north group, at about x = 253.5 um.

2 Power
=======

2.1 Supplies and grid
---------------------

The block has one supply pair, VDD and VSS, and no other power domain. Each
partition carries cell rails on M1 and M2 and straps on M5 and M6, and its
supply pins are its M6 straps. The top's grid is listed below.

======  ===================================================  ==========  ============
Layer   Use                                                  Width (um)  Pitch of a
                                                                         rail (um)
======  ===================================================  ==========  ============
M1, M2  cell rails along every row                           0.018       0.54
M5      straps in the top's regions and channels             0.12        5.4
M6      straps in the top's regions and channels             0.288       5.4
M7      mesh over the whole block, joined to the partitions  0.544       5.4
        at their M6 pins
M8      mesh over the whole block                            1.6         5.4
M9      straps through the bump columns                      1.6         40
======  ===================================================  ==========  ============

2.2 Bumps and feed points
-------------------------

Each rail has its own bump array at a 40 um pitch with 16 um pads, and the
VSS array is offset from the VDD array by 20 um in both directions. Every
bump stands on an M9 strap of its own rail and feeds it at five points, 4 um
apart along the strap. The grid stage (``flow/ats_top/grid.tcl``) writes the
feed points from the outline, and ``signoff/ats_top.bumps.toml`` keeps the
copy that the IR analysis reads. The chip must feed the block at these
points, from bumps over it or from its own grid. The arrays are listed below,
and the bumps of a rail follow at 40 um steps east and north of its first.

=================================  =========  ===============  ===============  ===========
Outline (um)                       Bumps per  First VDD bump   First VSS bump   Feed points
                                   rail       (um)             (um)             per rail
=================================  =========  ===============  ===============  ===========
419.04 x 209.52 (third layout)     10 x 5     (19.52, 14.76)   (39.52, 34.76)   250
420.12 x 210.06 (fourth layout)    10 x 5     (20.06, 15.03)   (40.06, 35.03)   250
=================================  =========  ===============  ===============  ===========

Each array holds whole 40 um pitches only, so that every pad lies inside the
die. The fourth layout's top was routed on a grid stage that still rounded
the count, which gave it 11 columns with the end ones on the die edges; the
second row is what the grid stage writes from the fourth outline now.

2.3 IR drop and power
---------------------

Static IR drop is shared between the levels because their drops add. Each
partition is held to 1% of the supply and the top to 2%, which gives 3% for
each rail from bump to cell. Each SRAM is counted at 1.5 mW. The figures
measured so far are listed below.

==============================  =====  ========================  ========  ============
Level                           Limit  Static drop               Power     Run
==============================  =====  ========================  ========  ============
ats_slice                       1%     0.64%                     48.8 mW   so_slice_11
ats_elig                        1%     0.59%                     80.9 mW   so_elig_17
ats_top                         2%     1.58% VDD, 1.91% VSS      279.3 mW  so_top_14
==============================  =====  ========================  ========  ============

The partitions' figures are those of the release build, the top's those
of the same build with its clock trimmed (run record "Top: clock trims by
Vt after the route").

The top's power figure came out at 196.2, 83.4 and 276.9 mW in three runs on
one database, and the cause is not known (run record "Partition rebuild:
clock rules, scan order, port buffers").

3 Clock
=======

``clk`` enters at the north edge, in the middle of the channel between the
slice columns. One tree reaches every flop and SRAM clock pin of the block,
through a common trunk to the five partitions' clock pins, each at the middle
of its spine edge, and to the top's own registers. There is no other clock,
and nothing in the block is asynchronous. The latencies at the slow corner
are listed below against the budgets of the Kalij-ATS specification,
section 6, for release 1.1 (clock report of run 22ea386, run record "Top:
clock trims by Vt after the route") and for the next layouts whose views
are committed (build next3, clock report of run 62934e4, run record "Top:
ECO trims in the clock report's frame (next3)"). Pins count from the clock
edge and the other figures from the cells on the ``clk`` net.

=================================  ===================  ==========================  ==========================
Segment                            Budget               Release 1.1                 Next layouts (next3)
=================================  ===================  ==========================  ==========================
``clk`` edge to partition pins     245 ps within 10 ps  248.8 to 250.6 ps           245.7 to 247.2 ps
``clk`` port to the top's sinks    477 ps within 20 ps  436.1 to 488.0 ps,          438.8 to 490.1 ps,
                                                        mean 461.8 ps               mean 469.0 ps
partition registers from ``clk``   452 to 502 ps, by    436.4 to 510.3 ps           444.5 to 498.5 ps
                                   the two segments
``clk`` to any sink                at most 595 ps       535.8 ps with derates       523.4 ps with derates
flat skew                          at most 100 ps       74.2 ps (fast 55.2 ps)      59.7 ps (fast 57.6 ps)
=================================  ===================  ==========================  ==========================

The port budgets of section 4 count from the mean clock arrival at the top's
registers, not from the ``clk`` pin. The chip clock tree must therefore reach
the ``clk`` pin earlier than the chip registers that face the block, by that
mean arrival, for the budgets to hold as written. The clock report of the
layout that is handed off gives its value. The tree is built and timed with a
BUFx2_ASAP7_75t_R driving ``clk``, and the Liberty views are written with the
tree propagated.

Each timing model gives the block's insertion as the minimum and maximum
clock tree path of ``clk``, for the rising and the falling edge: from the
cells on the ``clk`` net to the earliest and the latest sink of the whole
block, the partitions' registers and every SRAM clock pin included, without
derates. As in the clock report, the boundary driver's slew is counted and
its delay is not. The chip's tree should be balanced on these figures.
``make handoff`` fails where a model differs from the clock report of the
same build by more than 5 ps.

4 Port budgets and constraints
==============================

4.1 Budgets
-----------

Every signal port but ``scan_en`` and ``relN_ready`` is sampled or driven by a
register next to its pin. A budget is the delay allowed outside the block,
counted from the mean clock arrival at the top's registers, and the rest of
the cycle belongs to the block. Minimum input and output delays are 0 ns.
Every input, ``clk`` included, is driven by a BUFx2_ASAP7_75t_R, and every
output is loaded with 3 fF. The budgets by mode are listed below in ns.

====================================================  =====  ========  =========  =========  ==========
Ports                                                 Edge   Func in   Func out   Shift in   Shift out
====================================================  =====  ========  =========  =========  ==========
``ing_valid``, ``ing_data``                           west   0.722                0.722
``ing_credit``                                        west             0.722                 0.722
``relN_ready``                                        east   0.500                0.500
``relN_valid``, ``relN_handle``, ``relN_length``      east             0.500                 0.500
``dsc_``, ``rsp_``                                    south            0.556                 0.556
``tod``, ``rst_n``                                    north  0.444                0.444
``scan_in``, ``scan_out``                             south  0.556     0.556      4.0        4.0
====================================================  =====  ========  =========  =========  ==========

The period is 1.111 ns in mode func and 10 ns in mode shift, with 35 ps of
setup and 8 ps of hold uncertainty in both. The functional ports keep their
budgets in shift, and the scan ports take the south edge's budget in func,
where the chains are idle. ``relN_ready`` drives its channel's output
register and skid buffer without a port register, which leaves it 576 ps
inside the block.

``scan_en`` reaches every scan enable and clock gate test enable without a
register, and each mode's SDC holds it constant by case analysis. Its
changes are timed with the scan ports' budget in shift: it may change
from 0 ns to 4 ns after the mean clock arrival. The flow repairs hold from
it to that minimum, and the top's shift timing and the flat timing check
both bounds.

4.2 Constraint files
--------------------

The constraint files by mode are listed below. Their units are ps and fF.

=====  =========  =======  ==================================  ==========================================
Mode   Period     scan_en  Top                                 Partitions
=====  =========  =======  ==================================  ==========================================
func   1,111 ps   0        ``constraints/ats_top_func.sdc``    ``constraints/ats_slice_func.sdc`` and
                                                               ``constraints/ats_elig_func.sdc``, each
                                                               with ``constraints/ats_partition.sdc``
shift  10,000 ps  1        ``constraints/ats_top_shift.sdc``   ``constraints/ats_slice_shift.sdc`` and
                                                               ``constraints/ats_elig_shift.sdc``, each
                                                               with ``constraints/ats_partition.sdc``
=====  =========  =======  ==================================  ==========================================

Chip timing on the Liberty views of the block needs none of these files,
because the views model the block in mode func and the chip SDC sets the
surroundings of the ports. The SDCs serve timing of the block's netlist and SPEF in
place, in both modes. The project's own SDCs take the reference pin of
their port delays from the procedure ``at_mean_arrival`` of the sign-off
installation, so they read only where that is installed. The hand-off
SDCs (section 8) name that pin and stand alone. In both modes it is the
register nearest the mean arrival over all of the level's registers, and
in both partitions it lies behind a clock gate. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, so a session
that reads a shift SDC with ``scan_en`` held leaves such a register, and
every port budget counted from it, unclocked. Such a session frees
``scan_en`` (``unset_case_analysis``) and gives it the scan ports' budget,
as the top's own shift sessions do. A session that writes
timing models sets ``boundary_drive`` to 0 and
``::clock_tree_built`` to 1 before it reads the SDC, as
``flow/ats_top/views.tcl`` does.

5 Reset
=======

``rst_n`` is synchronous to ``clk`` and active low, because the kit's scan
flops have no asynchronous reset. The block holds no synchronizer, so the
chip must deliver ``rst_n`` in the ``clk`` domain within its north budget,
and ``clk`` must run while it is 0. It is registered at its pin and once more
in each partition. The rules of the Kalij-ATS interface, sections 2.2 and 5,
are summarized below.

=====================  ========================================================
Item                   Rule
=====================  ========================================================
minimum length         4 cycles with ``rst_n`` sampled at 0
outputs                every output valid bit and ``ing_credit`` at 0 from the
                       second cycle of reset until the first cycle after it
link credits           16 credits returned one per cycle, from the second
                       cycle after ``rst_n`` is first sampled as 1
frames held            lost without a release or a discard
tables                 kept through reset, undefined after power-up, so
                       software writes every word that traffic uses
=====================  ========================================================

6 Scan
======

Every flop lies on one of 93 scan chains, each with its own ``scan_in`` and
``scan_out`` pin. The chains are listed below.

====================  ======  ==========================  ============  ========
Level                 Chains  ``scan_in``, ``scan_out``   Longest       Run
                                                          (flops)
====================  ======  ==========================  ============  ========
u_slice0 to u_slice3  20      0 to 19, 20 to 39,          380           own_1
                              40 to 59, 60 to 79
u_elig                6       80 to 85                    260           own_2
top                   7       86 to 92                    351           own_1
====================  ======  ==========================  ============  ========

The block holds 34,367 scan flops, and shift passed through all 93 chains of
the first layout at 10 ns (run own_1). Each scan flop (SDFH) has only an
inverting output, so a chain of odd length inverts from ``scan_in`` to
``scan_out``. ``make scan-check`` traces the chains of a netlist and writes
each chain's length and inversion (``chains.txt``) and every flop's place on
its chain (``chain_order.txt``) into ``build/checks/scan/LEVEL``.

A scan load and unload takes the steps below.

#. Set ``scan_en`` to 1 and run ``clk`` at 10 ns. Each edge moves every
   chain by one flop, and no table is read or written.
#. Hold ``rst_n`` at 0 from the last shift cycle on. The last pattern must
   leave the top's reset register (``port_rst_n``) at 0, because the
   eligibility partition gates every table write with that register, which
   holds chain data when ``scan_en`` falls.
#. Set ``scan_en`` to 0.
#. Apply a reset of at least the minimum length before any traffic.

A capture cycle in which ``port_rst_n`` holds 1 can write the tables, so a
pattern set that must leave the tables unchanged keeps that register at 0.
The project makes no test patterns.

7 Time of day
=============

``tod`` gives local time in ns, modulo 2^32, on the same time base as the
arrival field of every descriptor. The top's port register samples it at
every edge and drives the time registers of every partition, so every unit
sees one value in each cycle. The rules that the chip must keep, from the
Kalij-ATS interface, sections 3.4, 4.1 and 4.2, and the budget of
section 4.1 above, are listed below.

=================  ==============================================================
Item               Rule
=================  ==============================================================
timing             synchronous to ``clk``, 0.444 ns budget at the north edge
compare            32-bit ns values, compared as signed differences modulo
                   2^32 ns
arrival times      within 2^29 ns of ``tod`` when the descriptor leaves the
                   ingress FIFO
egress             every frame taken on ``rel`` less than 2^29 ns after its E_ns
release            never before ``tod`` reaches E_ns, and at the earliest 4 edges
                   after the edge that samples a due value
=================  ==============================================================

All 32 bits are sampled at one edge, so a time source in another clock domain
must be brought into the ``clk`` domain as whole values before the pin. The
block does not check how ``tod`` moves.
``tod`` may also step back, as long as the bounds above hold for every
value. A step back delays the frames that are not yet copied for release.

8 Hand-off views
================

The hand-off folder ``handoff/`` has one folder for each level (``ats_top``,
``ats_slice``, ``ats_elig``), holding the files below. ``make handoff``
builds every view from the final database of each level into
``build/handoff``, and ``make handoff-commit`` copies the committed ones into
``handoff/``. Each text view begins with a comment that names its run and
the last commit of the level's sources and flow. The sign-off command's
rebuilt check compares the committed views with a fresh build.

==========================================  ==================================================  =========
File                                        Content                                             Committed
==========================================  ==================================================  =========
``LEVEL.lef``                               abstract, every used layer blocked over the         yes
                                            outline
``LEVEL_CORNER.lib``                        timing model in mode func, tree propagated, no      yes
                                            boundary driver, for the corners slow (SS),
                                            typical (TT) and fast (FF)
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     constraints by mode, budgets written out so that    yes
                                            the files stand alone (section 4.2)
``LEVEL.gds``                               layout                                              no
``LEVEL_CORNER.spef``                       extracted parasitics                                no
``LEVEL.v``                                 netlist with its scan chains                        no
``ats_top/ats_top_flat.v``                  the top's netlist with one of each partition        no
``clock_report.rst``                        insertion, flat skew, partition pins, hold buffers  yes
==========================================  ==================================================  =========

The committed views are those of the next layouts (build next3). The
partitions' views are those of build next2, signed off by the whole runs
``so_slice_13`` and ``so_elig_19``, whose rebuilt checks show them equal to
that build. The top's views and the clock report (run 62934e4) come from
next2's routed top taken again through the new ECO stage; its sign-off
timing group passes (run ``next3_timing``), and in the project's own
checks it misses only the top registers' window. The views of release
1.1, signed off in every level, are those of commit 86262a9. Every timing
figure that passes through an SRAM rests on the kit's typical-only SRAM
views and is an estimate.

9 Open items
============

The open items that concern integration are listed below. ``README.md`` and
``signoff/pending`` hold the full list.

===============================  ===============================================  ==============
Item                             Figure                                           Run
===============================  ===============================================  ==============
top's own registers              446.4 to 499.6 ps from the clock edge against    clock report
                                 467 to 487 ps                                    of 62934e4
no clean build                   release 1.2 needs a clean-checkout make signoff  next3
===============================  ===============================================  ==============
