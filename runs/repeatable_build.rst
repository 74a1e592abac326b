===================================
Build: mirroring in a fixed order
===================================

One clean build of release 1.0 gave the slice's detailed placement another
result on the same input: ``optimize_mirroring`` mirrored 9,254 instances
where an earlier build had mirrored 9,253, from the same placement (HPWL
127,373.3 um before it in both), and one flip-flop took the orientation MY
in place of R0 (run record "Release build: a clean checkout to sign-off",
section 2). Every later stage of the slice then differed. This record gives
the trigger, the fix, and the header change that let a clean build's views
equal the committed ones.

1 Trigger
=========

The installed OpenROAD (26Q2) is stripped, but its symbols name the older,
database-based ``dpl::OptimizeMirroring`` (``findNetBoxes``,
``findMirrorCandidates``, ``mirrorCandidates``). In the public source of
that version the net boxes are kept in a hash map keyed by the nets'
addresses, copied to a vector and sorted by HPWL with an unstable sort, so
nets of equal length are visited in the order of their addresses in memory.
Candidates are taken in that order and mirrored greedily, so the result
depends on it.

The stage was run four times at three threads on the slice's global
placement of the release build, with the database written just ahead of
``optimize_mirroring``. That database was byte for byte the same in all four
runs, and the mirroring gave two results:

=====================  ========  ======================================
Runs                   Mirrored  ``u_side.g_node[48].word[1]``
=====================  ========  ======================================
stage run 1            9,254     MY, as the later release build
stage runs 2 to 4      9,254     R0, as the earlier build
=====================  ========  ======================================

Runs 1 and 2 differ in exactly two flip-flops. Fresh sessions that read the
saved database and ran only ``optimize_mirroring`` gave the same result with
address randomisation on and off, because that shifts every net by the
same amount. Changing the heap layout gave other results: with
``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096`` it mirrored 9,255
instances, with 16384 another set of 9,255. What laid the heap out
differently in stage run 1 was not found. The eligibility partition mirrored
4,376 instances in every run.

2 Fix
=====

``flow/common/mirror.tcl`` (``mirror_cells``) does what the tool's step does,
in a fixed order: movable core cells with a pin on the edge of a net's box,
nets of more than 100 pins and supply nets left out of the gain, visited by
the length of their longest such net and then by instance name, each
flipped about its vertical axis and kept where its nets' HPWL does not grow.
It replaces ``optimize_mirroring`` in the partitions' detailed placement and
tree stages and in the top's placement and tree stages.

========================================  ========================  ========================  ======
Input                                     Tool: mirrored, HPWL um   ``mirror_cells``          Time
========================================  ========================  ========================  ======
slice, stage input to mirroring           9,254, 127,373.3 →        9,286, 127,373.3 →        6 s
                                          124,434.4                 124,432.8
eligibility, stage input to mirroring     4,376, 107,400.2 →        4,370, 107,400.2 →        3 s
                                          106,465.8                 106,465.6
========================================  ========================  ========================  ======

Pairs of sessions, one of each with a heap setting that changes the tool's
result, wrote the same database (``cmp``), DEF and orientations, on both
partitions and inside the whole stage. ``check_placement`` passed after
every run.

3 Hand-off headers
==================

The header of every hand-off view names the last commit of what the views
are built from. For the top that list held all of ``scripts/``, so the
commit that added ``scripts/compare_builds.py`` moved the header, and a clean
checkout of a810a14 failed ``rebuilt`` on ``ats_top`` with views otherwise
equal to the committed ones. The top's list now names the hand-off scripts
that build views, as the partitions' does (commit 9c8acdd), and the header
of the committed top views (2084e7b) is again what a build of that commit
writes. The next commit, 06ccb9b, changed documents, pictures and a picture
target of the Makefile only. The commits that the headers name were read
from checkouts of both with ``make --eval`` and ``HANDOFF_COMMIT``:

=======  ========  =========  ========
Commit   ats_top   ats_slice  ats_elig
=======  ========  =========  ========
9c8acdd  2084e7b   1ccc032    1ccc032
06ccb9b  2084e7b   1ccc032    1ccc032
=======  ========  =========  ========

4 Two builds from empty folders
===============================

Two builds of the partitions were run from empty folders with the new
mirroring, each from a clean clone: next2 from commit 50831b3, and c1 from
commit b5eb231, which changes nothing that the partitions are built from.
c1 was stopped in the slice's detailed route to free the machine for the
top, so the comparison (``scripts/compare_builds.py``) covers what both
reached:

=============  ====================================================  ======
Level          Files                                                 Result
=============  ====================================================  ======
ats_elig       every stage from detailed placement to the final      equal
               database, GDS, SPEF, netlist and the four views
ats_slice      detailed placement, tree stage and global route       equal
=============  ====================================================  ======

The eligibility partition's ECO stage, which trims three branches and
repairs setup (-3.7 to +3.5 ps), gave the same log lines in both. The slice
after its detailed route, and the top, were not compared, and two clean
builds of one commit up to GDS on every level were not run.

5 Partitions of a clean build of the views' commit
==================================================

A clean clone of fbf5684, the commit that holds next3's hand-off views,
was built into an empty folder (run b2, ``make -j2 views-slice
views-elig``, then the top). ``scripts/compare_builds.py`` gives every
partition file equal to next2, built from a clean clone of 50831b3:

=============  ====================================================  ======
Level          Files                                                 Result
=============  ====================================================  ======
ats_slice      every stage from detailed placement to the final      equal
               database, GDS, SPEF, netlist and the four views
ats_elig       every stage from detailed placement to the final      equal
               database, GDS, SPEF, netlist and the four views
=============  ====================================================  ======

The slice's detailed route took 7,082 s in b2 and 6,219 s in next2, at six
threads, under different loads, and ended equal. The slice's ECO stage
gave the same lines in both::

    trim: 171 branches, sinks 502.5 to 549.1 ps, spread 46.6 ps
    trim: 16 swaps, sinks 509.7 to 543.4 ps, spread 33.7 ps (46.6 ps before)
    eco: nothing to repair

So two builds from empty folders, of commits that change nothing the
partitions are built from, agree on both partitions up to GDS and views,
and the partitions' committed views are those that a clean build gives.
b2's top was stopped in its detailed route, to leave memory to the
release build beside it. Up to there it equals next2's top file by file:
the synthesized netlist, the detailed placement, the tree stage and the
global-route repair (``1_synth.v``, ``3_3_detail_place.odb``,
``4_2_cts_repair.odb``, ``5_2_repair.odb``). The top's detailed route, ECO
stage and GDS of two clean builds have not been compared.
