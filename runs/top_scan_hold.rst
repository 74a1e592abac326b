=====================================================
Top: scan input hold, repaired before the route
=====================================================

The release build's top (run record "Release build: a clean checkout to
sign-off") missed hold by 12.1 ps at sign-off on one endpoint,
``scan_in[92]`` to ``u_output3.fill[0]``'s SI pin, and the ECO stage's
repair of it could not be routed. This run finds why the global-route
stage, which repairs hold with 16 ps of margin, left that path, repairs
the class at that stage, and routes the top again on the release build's
partitions. Thread counts are those of the release build: 6 for the
partitions, 8 for the top (``TOP_THREADS``).

1 Where the margin went
=======================

A probe (run hold_probe) read every hold endpoint under 60 ps of the
release build's top twice, on the global routes of its repair stage
(``5_2_repair.odb``, routed again globally with the stage's settings)
and on the extracted wires of its detailed route (``5_3_route.odb`` and
its SPEF, top_route_10), each with the top's func SDC. The largest loss
of slack from the first reading to the second, by the start of the path:

==============================  ===========  ===========  ====================
Start                           Slow (ps)    Fast (ps)    Least routed (ps)
==============================  ===========  ===========  ====================
``scan_in[*]``                  35.7         27.5         -8.7 slow, -5.7 fast
``rel*_ready``                  22.5         15.3         +7.7 fast
``tod[*]``, ``rst_n``           12.5         7.1          +15.4 fast
``ing_data[*]``, ``ing_valid``  none < 60    gained 12.8  +23.8 fast
registers                       7.8          19.9         +14.7 fast
==============================  ===========  ===========  ====================

The scan input's path read +27.0 ps on the global routes and -8.7 ps
routed at the slow corner. Its two reports side by side give the cause:

* The port budgets count from the register nearest the mean clock
  arrival, chosen when the SDC is read. On the global routes that was
  ``u_ingress.g_entry[15].stored[79]`` at 457.7 ps; on the routed wires
  ``u_output2.g_skid[0].stored[17]`` at 437.8 ps. The data leaves the
  port 19.9 ps earlier.
* The input buffer ``input178`` drives a long net to the SI pin, which
  the global routes estimate at 17.4 fF and extraction gives 10.6 fF:
  the buffer and its wire take 62.2 ps routed against 86.1 ps estimated.
* The capture clock arrives 10.4 ps earlier routed (522.4 against
  532.8 ps), which gives back a part.

The first two reach only paths from ports, and the long wire is a scan
input's: the chain inputs enter at the south edge, and a top chain's
first flip-flop can lie far from its pin.

2 The repair
============

The global-route stage now repairs hold from ``scan_in[*]`` with a
minimum input delay of -30 ps instead of the SDC's 0, for that stage
only, so that such a path is repaired to 46 ps with the stage's 16 ps
margin (``flow/ats_top/grt.tcl``, commit a605381). A first trial set the
same -30 ps on every input port (run top_grt_12, commit 7c276d8): its
hold repair ended with RSZ-0064 (unable to repair within the margin)
after 10 buffers, where the release build put in 495, and left the
stage at -9.2 ps fast hold and +2.5 ps slow setup. It was stopped
before its route. With the scan inputs alone (top_grt_13), the stage
inserted 520 hold buffers and ended as the release build's did:

::

   route: final repair slow: setup 15.4 ps, hold 30.1 ps
   route: final repair fast: setup 186.1 ps, hold 16.0 ps

(slow hold counts the scan inputs' 30 ps; the release build read
+19.2 ps there).

3 The top routed again
======================

``make top-handoff THREADS=6 TOP_THREADS=8`` in the release build's
checkout, moved to commit a605381, reran the top's stages from global
route on; every earlier stage, and both partitions, stayed current by
content. The equiv gate passed before the route. The detailed route
(top_route_11) ran 15 iterations in 93 minutes and ended with 0
violations (5,134, 861, 586, 15, then 9 or fewer). The ECO stage found
nothing to repair (top_eco_14):

::

   eco: before   slow setup 15.0 hold 18.8  fast setup 199.9 hold 9.0  fast hold 9.0 slew 0 capacitance 0 (scan_en free)
   eco: nothing to repair

The top's own final timing (top_final_11, ``6_final_func.rpt``) reads the
same: setup +15.0 ps and hold +18.8 ps at the slow corner, hold +9.0 ps at
the fast one, in func and shift. The clock tree is the release build's,
since the stages before global route did not run again; the clock report
of run a605381 reads insertion 502.6 ps (527.7 ps derated), flat skew
82.6 ps slow and 58.0 ps fast, and hold buffers 4.98% of the top's cell
area (4.89% before).

The new views of the top were committed (e7e2f30), and signoff/pending
lost its slack row, since the first whole run and release run of this
top (so_top_12, rel_top_2) failed slack on that stale row alone, with
every slack item met. Both were stopped and run again (so_top_13,
rel_top_3).

4 Sign-off
==========

The partitions' whole runs were made again in the same checkout at commit
7c276d8, beside the top's stages (``make -j3 signoff-slice signoff-elig``,
3 jobs each; so_slice_11, so_elig_17), and their release runs at commit
20c4c90 (2 jobs each; rel_slice_2, rel_elig_2). The partitions' layouts
and views are those of the release build, and their figures did not
change. The top's whole run (so_top_13) and release run (rel_top_3) ran
side by side at 5 jobs each; drc took 84 minutes of each.

==========  ===========  ======  =============  ==================  =======  ============
Level       Run          Setup   Hold           Skew, clock slew    IR       Verdict
==========  ===========  ======  =============  ==================  =======  ============
ats_slice   so_slice_11  +20.8   +4.6 (fast)    53.6 ps, 43.1 ps    0.64%    SIGNOFF PASS
ats_elig    so_elig_17   +5.2    +8.5 (fast)    26.7 ps, 38.3 ps    0.59%    SIGNOFF PASS
ats_top     so_top_13    +14.1   +8.3 (fast)    51.9 ps, 39.7 ps    1.91%    SIGNOFF PASS
ats_slice   rel_slice_2  +20.8   +4.6 (fast)    53.6 ps, 43.1 ps    0.64%    SIGNOFF PASS
ats_elig    rel_elig_2   +5.2    +8.5 (fast)    26.7 ps, 38.3 ps    0.59%    SIGNOFF PASS
ats_top     rel_top_3    +14.1   +8.3 (fast)    51.9 ps, 39.7 ps    1.91%    SIGNOFF PASS
==========  ===========  ======  =============  ==================  =======  ============

Setup and hold are in ps at the slow corner unless marked; the top's hold
at the slow corner is +18.7 ps (+16.0 ps typical), in func and shift. The
top's skew is the sign-off command's figure over the top's own sinks.
The release runs used the release bars; the top's levels check read the
partitions' whole runs above. The top's last lines:

::

   PASS  drc          3 of 3 items passed, 5030 s
   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults

Sign-off read the top's slack 0.9 ps worse in setup and 0.1 ps worse in
hold at the slow corner than the flow's own final timing (+15.0 and
+18.8 ps), and 0.7 ps worse in fast hold (+9.0 ps).

5 Own checks
============

``make own-checks`` on the same layouts (own_7, flat timing flat_12,
clock report of run a605381) ended FAIL, on the flat budgets alone:

==========================  ==================================================
Check                       Result
==========================  ==================================================
scan shift                  93 chains, longest 380 flops, 34,367 of 34,367
                            flops on a chain, every chain shifted at 10 ns
flat timing, slack          met in func and shift at both corners: setup
                            +5.2 ps (func slow), hold +17.0 ps slow and
                            +4.9 ps fast
flat timing, budgets        pins of u_elig, u_slice0 and u_slice2 at 229.2 to
                            229.8 ps against 245 ± 10 ps (slow, the flat
                            session's pin measure); u_slice3 ``rel_length[2]``
                            holds -24.0 ps outside (slow) and u_slice0
                            ``rel_length[2]`` -20.0 ps (fast, just past),
                            against -20 ps
clock report (run a605381)  insertion 502.6 ps, 527.7 ps derated; flat skew
                            82.6 ps slow and 58.0 ps fast (128.7 and 86.3 ps
                            derated); partition pins 233.3 to 243.7 ps
                            (missed); hold buffers 3.95%, 1.66% and 4.98%
targets                     slice utilization 53.7%, eligibility 51.3%; SLVT
                            14.7%, 14.8% and 0.5%; outline 420.120 x 210.060
                            um (2.000), widest channel 12.000 um
four-state reset            pass
==========================  ==================================================

The tree did not change, so the pins and budgets stand as in the release
build's first top, within 0.4 ps.

6 The ECO route's 504 markers
=============================

A third probe (run eco_diag, 4 threads) routed the release build's first
routed top again with no repair, and wrote the router's marker report. It
ended iterations 0 and 1 with the same 504 markers as before. Every one of
them involves a clock net, by the net's name: 384 against the VDD or VSS
rails (264 on M2, 120 on M1), 66 against another net, 43 against a cell,
and 11 within the clock net itself. The clock nets that were read carry
the tree's non-default rules (``CTS_NDR_*``, 96 rules in the database).
Whether a reloaded net's non-default rule makes the router count its pin
access against the rails is not tested.

7 Open
======

* The partition pins, the top registers' window and the partitions'
  output hold budgets of the flat check (section 5) rest on the tree
  stage's estimates, which this run did not change. The tree stage's log
  (``4_2_cts_repair.log``) against the clock report of run a605381 shows
  where the estimate goes wrong: the pins of the east slices, u_slice1
  and u_slice3, came within 1.0 ps of their estimates (244.5 ps to 243.5
  and 243.7 ps routed), while the three pins fed through the trunk's
  west leg came 14.1 to 18.1 ps early (u_elig 247.8 to 233.7 ps, u_slice0
  251.1 to 233.8 ps, u_slice2 251.4 to 233.3 ps). A probe (run
  west_probe) read each pin's clock path stage by stage at the slow
  corner, on the tree stage's database with placement estimates and on
  the routed top with its SPEF (late derates on): the trunk's common
  crossing buffer ``clock_trunk_cross`` takes 12.2 ps less routed than
  estimated, the east leg's ``clock_trunk_east`` 7.8 ps more and the west
  leg's ``clock_trunk_west`` 1.6 ps more, and every other stage is within
  2.4 ps. The east leg's error thus cancels most of the crossing's, and
  the west leg's does not. No change to the tree stage was tried in this
  run.
* The release build is not one uninterrupted clean-checkout
  ``make signoff`` at the release commit: its top was built again from
  global route at a605381. The slice's detailed placement does not repeat
  exactly, so a new clean build may make another slice layout. A second
  clean checkout, of 0216e60, was started into another empty build folder
  with ``make -j2 signoff THREADS=6 TOP_THREADS=8 SIGNOFF_JOBS=7`` (run
  clean_build_2). It had not ended when this record was written: at that
  point its eligibility partition was equal to the release build's, byte
  for byte, from the final database to the LEF and Liberty views, and its
  slice was equal through global route (detailed placement, tree and
  global route databases); the slice's detailed route was still running.
* An ECO that must add cells after the route still reroutes the whole top
  (section 6).
