=============================================
Release build: a clean checkout to sign-off
=============================================

This run builds every level from a clean checkout into an empty build
folder, as release 1.0 asks, and judges the result with the sign-off
command, whole and with the release bars, and with the project's own
checks. Release 1.0 is not declared: both partitions pass, the top does
not. The partitions ran at 6 threads, the top at 8 (``TOP_THREADS``).

1 Build
=======

A clone of commit 41b7a7a with an empty build folder ran
``make -j2 signoff THREADS=6 TOP_THREADS=8 SIGNOFF_JOBS=7`` (run
rel_build). Both partitions were built side by side in 1 hour 17 minutes
(detailed route 27 minutes for the eligibility partition, 54 for the
slice), and the top in 2 hours 25 minutes, of which the detailed route took
124 minutes and ended with 0 violations (top_route_10).

The recipe of that commit ran the partitions' whole runs beside the top's
build, before their hand-off views existed, so their rebuilt checks found
no file and stopped them. Commit de6e0ef makes each partition's hand-off
views first. The checkout was moved to it (only the Makefile changed, so
every stage stayed current by content), and the rest of the recipe was run
as its own targets: ``make signoff-slice signoff-elig`` beside the top's
build, then the top's.

2 The build does not repeat exactly
===================================

The eligibility partition came out bit for bit equal to the build of the
last sessions (its final database is the same file, and its rebuilt check
passes, 6 of 6). The slice did not. Its stages are equal up to global
placement, and the detailed placement stage, with the same stamp, so the
same input content, command and thread count, gives one flip-flop
(``u_heap.g_level[6].g_sram.u_mem.g_side.u_side.g_node[48].word[1]``) the
orientation MY where the earlier build gave R0. The stage's log shows the
cause: ``optimize_mirroring`` mirrored 9,254 instances where the earlier
run mirrored 9,253, on the same placement (HPWL 127,373.3 um before it in
both). Every later stage then differs.

A probe ran ``detailed_placement`` and ``optimize_mirroring`` six times
on the slice's global placement (three of them with address
randomisation off): all six databases were equal. The difference was not
reproduced on its own, so its trigger is not known. The installed
OpenROAD predates the upstream change titled "dpl: make
optimize_mirroring deterministic".

The slice's whole run on the views committed from the earlier layout
(so_slice_9) therefore failed its rebuilt check alone: 29 checks passed,
and 214 entries of the slice's slow timing model moved, ``ins_valid``'s
setup constraint by 3.5 ps among them (LEF unchanged). The slice's views of this build were committed (commit
56b1e63), and the top's after its build (commit 1e11e8a).

3 Partitions
============

==========  ===========  ======  ===========  =======  ======  ==================================
Level       Run          Setup   Hold (fast)  Skew     IR      Verdict
==========  ===========  ======  ===========  =======  ======  ==================================
ats_slice   so_slice_10  +20.8   +4.6         53.6 ps  0.64%   SIGNOFF PASS, 30 checks
ats_slice   rel_slice_1  +20.8   +4.6         53.6 ps  0.64%   SIGNOFF PASS with the release bars
ats_elig    so_elig_16   +5.2    +8.5         26.7 ps  0.59%   SIGNOFF PASS, 30 checks
ats_elig    rel_elig_1   +5.2    +8.5         26.7 ps  0.59%   SIGNOFF PASS with the release bars
==========  ===========  ======  ===========  =======  ======  ==================================

Slack in ps at the slow corner unless marked. The slice's clock slew is
43.1 ps and its utilisation, by the sign-off command's figure, 54.19%.
Each run was at 3 jobs; mutants took 37 to 43 minutes of each.

4 Top
=====

The top's tree stage aimed at 484.8 ps (slow), set by the leaf
``clknet_1_1__leaf_clock_tap_west_3_net``, and trimmed the partition pins
to within 7.0 ps of their aims. Its ECO stage found nothing to repair
(top_eco_11: slow setup +2.3 ps, hold +5.9 ps, fast hold +3.0 ps). The
top's own timing of the final database read otherwise: setup +11.8 ps,
hold -8.7 ps at the slow corner and -5.7 ps at the fast one, on one
path, ``scan_in[92]`` to ``u_output3.fill[0]``'s SI pin, whose capture
register sits on the latest top leaf (522.4 ps late, against the top
registers' mean of 501.7 ps).

The whole run (so_top_11) and the release run (rel_top_1) were started
together, and stopped once slack had failed, since neither could pass:

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   FAIL  slack        24 of 30 items passed, 134 s
         fail hold/func/SS: -0.01211 ns (at least 0), scan_in[92] to u_output3.fill[0]$_SDFF_PN0_/SI; 1 of 5581 endpoints miss

The same path misses in shift, and at the typical (-9.1 ps) and fast
(-7.6 ps) corners. The checks that had ended by then passed: lock,
rebuilt, placement, size, grid, structure, design, parasitics,
electrical, corners, crossings, rtl and equiv.

The ECO stage chose the reference register of the top's port budgets
when it read the SDC, and it read the SDC before the SPEF, so it chose on
timing without wires. This is the weakness that the fifth pass listed and
left. Commit 48f84aa reads the SDC after the SPEF. The ECO then read hold
-8.7 ps at the slow corner, as the top's own final timing does, and
stopped in ``repair_design`` (top_eco_12):

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew3526/Y'
   and net 'net3519' at grid (364515, 104025): found route to 1 pins, expected 42

There was no slew or capacitance violation to repair, so commit 689f8f4
runs ``repair_design`` only where one is counted. The ECO then inserted
one hold buffer and changed two nets (top_eco_13). Its detailed route,
though, did not keep the routed wires: it assigned tracks for the whole
top again (52,047 vertical wires) and routed every net, in iterations of
about 20 minutes as the first route's. This is the ECO's repair path on a real miss,
which had not run before.

The ECO's route (top_eco_13) was stopped after its iteration 1. Its
iteration 0 left 504 violations, where the first route's left 5,247, but
iteration 1 ran 22 minutes and ended with the same 504, all metal spacing
on M1 (171) and M2 (333):

::

   [INFO DRT-0199]   Number of violations = 504.
   Viol/Layer          M1     M2
   Metal Spacing      171    333

A route that repairs nothing in a whole iteration does not converge, and
at the script's 24 iterations it would take hours. Two probes then
repeated the ECO's route on the routed top with no repair at all (run
eco_probe, 7 threads each): one with the filler cells taken out and
placed again as the ECO does, one with the fillers left in place. Both
ended iteration 0 with the same 504 violations (171 on M1, 333 on M2),
and their counts matched the ECO's at every step. Neither the hold
buffer nor the fillers cause them: a detailed route started again on the
reloaded routed top does. Why the router leaves these 504 and the first
route left none is not known.

5 Own checks
============

``make own-checks`` on the release build's routed levels, the top before
its ECO (own_6, with flat timing flat_11 and the clock report of run
689f8f4), ended FAIL:

==========================  ==================================================
Check                       Result
==========================  ==================================================
scan shift                  93 chains, longest 380 flops, 34,367 of 34,367
                            flops on a chain, every chain shifted at 10 ns
flat timing, slack          setup met in both modes (func slow +5.2 ps);
                            hold -12.1 ps slow and -7.6 ps fast on
                            ``scan_in[92]``, as sign-off reads it
flat timing, budgets        pins of u_elig, u_slice0 and u_slice2 at 229.5 to
                            230.1 ps against 245 ± 10 ps (slow);
                            u_slice3 ``rel_length[2]`` holds -24.4 ps
                            outside (slow) and u_slice0 ``rel_handle[2]``
                            -20.7 ps (fast), against -20 ps
clock report (run 689f8f4)  insertion 502.7 ps, 527.8 ps derated; flat skew
                            82.4 ps slow and 57.9 ps fast (128.5 and 86.2 ps
                            derated); partition pins 233.5 to 243.7 ps
                            (missed); hold buffers 3.95%, 1.66% and 4.89%
targets                     slice utilization 53.7%, eligibility 51.3%; SLVT
                            14.7%, 14.8% and 0.5%; outline 420.120 x 210.060
                            um (2.000), widest channel 12.000 um
four-state reset            pass
==========================  ==================================================

The tree stage placed the pins by its global-route estimate at 244.5 to
251.4 ps; routed, they came 5 to 22 ps earlier (229.5 to 239.5 ps by the flat
session's pin measure). On the fifth pass, from the same flow on the earlier slice
layout, they came within the budget (241.3 to 250.2 ps). The top's
closure of the pins thus rests on estimates that the route moves by more
than the budget's 10 ps.

6 Open
======

* Release 1.0. The top of this build misses hold by 12.1 ps on one
  endpoint at sign-off. The ECO's one hold buffer could not be routed
  (504 spacing violations that its route did not reduce), so the top
  needs either an ECO route that converges or a new top run, then both
  top runs with the release bars.
* The ECO's route reroutes the whole top. An ECO that keeps the routed
  wires needs a router mode that the installed OpenROAD does not offer
  for a routed database; until then a repair after the route costs a
  full route.
* The slice's detailed placement does not repeat exactly (section 2), so
  a clean build can move the slice's views and everything above them.
* Sign-off read this hold path 3.4 ps worse than the top's own final
  timing (-12.1 against -8.7 ps at the slow corner). The ECO repairs hold
  to 4 ps, which leaves about 0.6 ps.
