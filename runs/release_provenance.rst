============================================
Release provenance: builds, runs and commits
============================================

Release 1.1 is signed off at commit 86262a9. Its partitions are those of
the release build of release 1.0, and its top is that build's routed top
with the clock trimmed after the route. Thread counts are those of the
release build: 6 for the partitions, 8 for the top (``TOP_THREADS``).

1 Release 1.0
=============

Release 1.0 is signed off at commit 20c4c90 and was declared at 0216e60.
Its release build is a clone of commit 41b7a7a built into an empty build
folder with ``make -j2 signoff THREADS=6 TOP_THREADS=8 SIGNOFF_JOBS=7``
(run rel_build). The recipe of that commit ran the partitions' whole runs
before their hand-off views existed, so the checkout was moved to de6e0ef,
which changes only the Makefile, and every stage stayed current by
content (run record "Release build: a clean checkout to sign-off").

The top of that build missed hold by 12.1 ps at sign-off on one endpoint
(so_top_11). It was built again from global route on at commit a605381,
which repairs hold from the scan inputs with more margin, and every other
stage, both partitions among them, stayed current by content (run record
"Top: scan input hold, repaired before the route"). Release 1.0 is
therefore not one uninterrupted clean-checkout ``make signoff`` at the
release commit.

The sign-off command gave SIGNOFF PASS on all three levels, whole
(so_slice_11, so_elig_17, so_top_13) and with the release bars
(rel_slice_2, rel_elig_2, rel_top_3), with ``signoff/pending`` empty. The
project's own checks (own_7, with flat timing flat_12 and the clock
report of run a605381) failed on the flat budgets, and the clock report
missed the partition pins.

2 Release 1.1
=============

Release 1.1 is release 1.0 with the top's clock trimmed after the route.
The top's ECO stage brings each partition clock pin to the partitions'
245 ps by LVT-to-RVT swaps on the pin's own branch, and lifts the top's
early register taps the same way (commits 20937df to 2084e7b, run record
"Top: clock trims by Vt after the route"). No wire changes.

Release 1.1 was built from the release build by running the top's ECO
stage and every step after it again at 2084e7b (run trim_eco_3). Every
earlier stage stood current by content, so a clean build of 2084e7b runs
the same stages on the same inputs, but none has been run. The top's
hand-off views were committed at 22ea386, ``runs/signoff.csv`` was
written again from so_top_14 at 86262a9, and release 1.1 was declared at
7937de6.

The sign-off command gives SIGNOFF PASS on all three levels, whole
(so_slice_11, so_elig_17, so_top_14) and with the release bars
(rel_slice_2, rel_elig_2, rel_top_6), and ``signoff/pending`` is empty.
The project's own checks pass on every item (own_10, with flat timing
flat_15 and the clock report of run 22ea386). The two releases' tops
compare as below (slow corner unless marked).

==========================  ==========================  ==========================
Figure                      Release 1.0                 Release 1.1
==========================  ==========================  ==========================
top setup, hold (fast)      +14.1, +8.3 ps (so_top_13)  +27.5, +8.4 ps (so_top_14)
partition clock pins        233.3 to 243.7 ps           248.8 to 250.6 ps
flat skew                   82.6 ps                     74.2 ps
own checks                  FAIL on the flat budgets    PASS (own_10)
                            (own_7)
==========================  ==========================  ==========================

The top's verdict lines:

::

    so_top_14   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults
    rel_top_6   SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults

3 Clean build
=============

A ``make -j2 signoff`` from a clean checkout of 0216e60 into an empty
build folder (run clean_build_2) was stopped once by hand and resumed
with the same command, which kept every finished stage by content. Every
level's results equal the release build's file by file, the top's up to
its routed and ECO databases (``scripts/compare_builds.py``, dates left
out). It gave SIGNOFF PASS whole and with the release bars on all three
levels (so_slice_12, so_elig_18, so_top_15; rel_slice_3, rel_elig_3,
rel_top_5). Its own checks (own_11, flat timing flat_16) failed on the
flat budgets, as those of release 1.0 had, which the trims of release 1.1
close.

4 Runs and commits
==================

The commit at which each run behind the figures of release 1.1 ran is
listed below.

========================================================  ========
Runs                                                      Commit
========================================================  ========
so_slice_11, so_elig_17                                   7c276d8
rel_slice_2, rel_elig_2                                   20c4c90
so_top_14, own_10, flat_15, clock report of run 22ea386   22ea386
rel_top_6                                                 86262a9
every run of clean_build_2 (section 3)                    0216e60
synth_1 (as recorded)                                     cfbca68
sorter_levels_trial (as recorded)                         f605b1e
========================================================  ========

so_top_14, own_10, flat_15 and the clock report ran on the top built by
the flow of 2084e7b (trim_eco_3). The partitions' layouts have not changed
since their runs at 7c276d8 and 20c4c90.

5 Release 1.2 candidate
=======================

Release 1.2 is to be declared only on a clean-checkout ``make signoff``
of its own commit whose whole output, own checks included, ends in PASS,
followed by ``make release``. The hand-off views of the next layouts were
committed at fbf5684, but the top's whole run on those layouts (so_top_17)
failed the record check against the figures of release 1.1, so
``runs/signoff.csv`` was written again from the next layouts' whole runs
at 360acea, which is the candidate. Nothing that a level is built from
changed between the two commits.

A clean checkout of 360acea into an empty folder (run r1, ``make -j2
signoff SIGNOFF_JOBS=12``, thread counts 6 and 8) was stopped with the
eligibility partition built through its views and the slice in its
detailed route. The stamps keep every finished
stage by content, so the same command on a checkout of 360acea resumes it. An
earlier clean build of fbf5684 (run b1) was stopped by the kernel for want
of memory in the slice's detailed route, with a second build (b2) and a
top sign-off run beside it, so at most one slice route may run beside
other large jobs.

Commit b9dc7e4 then changed the partitions' constraints, so 360acea is no
longer a candidate, and r1 was not resumed. Build i26, a clean checkout of
b9dc7e4 into an empty folder, built every level again (run record
"Partition budgets: one reference in both modes (i26)"); ``make release``
has not run on it.

6 Not checked
=============

* No clean build of 2084e7b, the flow of release 1.1, has been run.
* The slice's detailed placement once gave one flip-flop another
  orientation on the same input, and its trigger is unknown, so a new
  clean build may make another slice layout. The second clean build was
  equal to the release build file by file.
