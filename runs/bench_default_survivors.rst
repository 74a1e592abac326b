=====================================================
Bench: cases for the survivors of the default draw
=====================================================

The whole runs of the release build left nine survivors in the default
mutant draw of the two partitions, seven in ats_elig and two in ats_slice.
Four new parts of the bench's vectors now catch five of them. The other four
change nothing that a bench within the specification can see, and stand as
survivors with the reasons in section 4. The sign-off runs of this record
are elig_1 and slice_1.

1 Cases
=======

1.1 Placement
-------------

The bench already holds twelve runs, the most that the sign-off design
check accepts, so no run was added and the plusargs of the three design
files are unchanged. Each case is a part that ``model/gen_vectors.py``
appends to an existing run ahead of its END record. The records before it
are unchanged, except the DISCARDS value read at the end of
``config_meet``. The table below gives the parts and their cost, in cycles
from the bench's own figure and in simulation time from the bench logs of
elig_1 and slice_1.

===========  ================================  =========  ======  ======  ======  =======
Run          Part added                        Survivors  Cycles  Cycles  elig_1  slice_1
                                                          before  after
===========  ================================  =========  ======  ======  ======  =======
group_sched  schedulers below 15.6 Mbit/s,     elig 7,    7,304   7,440   0.84 s  0.57 s
             and scheduler times just past     elig 14
             the group bound
config_meet  limit writes meeting accesses     elig 24    1,552   1,704   0.16 s  0.12 s
             of a group that differs in bit 6
reset        port at 1,020 entries, words in   elig 95,   2,806   7,241   0.89 s  1.22 s
             flight cut by a 4-cycle reset,    99, 104
             port filled again to 1,023
random       600 entries on port 0 with time   slice 2,   5,092   7,824   1.61 s  1.59 s
             bit 30 and handle bit 13 set      slice 11
===========  ================================  =========  ======  ======  ======  =======

The twelve runs of elig_1 take 31.4 s together, against 24.3 s in the
release build's whole run and a budget of 40 s. The four changed runs
account for 1.8 s of the rise. The other 5.3 s is in runs whose vectors did
not change, mostly ``fill_drain`` (10.6 s to 14.2 s), and is not a cost of
the new parts. slice_1 takes 24.2 s, against 21.1 s. In the private build
of section 2 the four runs take 0.44 s more with the new vectors than with
the old.

1.2 Slow schedulers
-------------------

``rate_inv`` is Q16.12 ns per byte, so every rate below 15.625 Mbit/s sets
bit 21 or above. The slowest scheduler of the earlier runs took 3 ns per
byte (about 2.7 Gbit/s). The part gives six rates from rate_inv 2^21
(512 ns per byte) down to 2^28 - 1 (65,536 ns per byte, about 122 kbit/s),
each with a burst that covers its largest frame and stays below 2^29 ns.
The slowest rate therefore carries frames of at most 8,191 bytes. Each rate
has two schedulers, one starting from an old bucket (E_ns is the arrival)
and one whose scheduler time lies 300 ns past the arrival. BUCKET and
GROUP_TIME are read back after each frame, and every frame is released in
the run.

1.3 Scheduler time just past the group bound
--------------------------------------------

The group compare takes the length term in carry-save form, less 1 ns less
one unit of 2^-12 ns. The five rate and length pairs of this part make that
sum carry out of fraction bits 2 to 5 and across bits 6 to 9. They were
found with a bit-level model of the partition's Booth rows and prefix adder,
run outside the repository, and are listed in the generator. The bucket
puts the scheduler time 1 to 1,023 units past the group bound, so the
frame's E_ns is the bound plus 1 ns, and GROUP_TIME is read back.

1.4 Limit forwarding
--------------------

Groups 58 and 122 differ only in bit 6. With 0 to 5 words between them, a
write of GROUP_LIMIT 122 is followed by its read, and a write of
GROUP_LIMIT 58 by a read of GROUP_LIMIT 122. A descriptor of scheduler 900
(group 122) then meets a limit of 300 ns written to its own group, and is
discarded, and the same limit written to group 58, and is inserted. With two
words between, the group read of the second request falls three slots after
the write, the case that the E3 forwarding register serves (Kalij-ATS
interface, section 3.6).

1.5 Reset with traffic in flight
--------------------------------

Port 3 is filled to 1,020 entries and the link then waits 64 cycles, so that
the eleven words that follow go one per cycle: three descriptors that
bring port 3 to 1,023, one discarded at the limit, one for port 1, writes
of BUCKET, GROUP_TIME, GROUP_LIMIT and PARAM, and two reads. A reset of the
minimum 4 cycles follows the last of them at once. A print added to a
private copy of the partition shows stages E1 to E4 all holding a slot and
the count of port 3 at 1,023 at the partition's first reset edge. The
bench's own word in the first cycle after reset is ignored, as the
interface requires. The table words that the cut-off words may change are
written again, and port 3 is filled from an empty count to 1,023 entries
and four more, which must be discarded. The run ends with the register
reads (SLICE 3 is 1,023).

The generator marks every table word that a word in flight may change as
unwritten (``Run.reset_busy``), so a vector that used one before writing it
again would stop the generation. This part is the one exception to the
generator's rule that a reset follows a DRAIN.

1.6 Deep heap with high bits set
--------------------------------

After its last drain the random run holds ``tod`` at 0xC02DC6C0 and sends
600 descriptors to port 0 with times from 1,000 ns later, all with bit 30
set, and handles from 8,192 up, all with bit 13 set. Inserts steer left
while the left subtree has room, so node 2 of level 5 takes the 69th entry
and node 7 of level 4 the 450th. Every entry that passes through those
nodes therefore carries both bits. ``tod`` then moves past every entry and
the port drains in order.

2 Checks on mutated copies
==========================

Each mutant was applied by hand to a private copy of the RTL, and the bench
was built with Verilator in the private build kalij-h-bench. With the new
vectors, every copy below fails the run named in the table, and each passes
that run with the vectors from before this change. The unmutated RTL passes
all twelve runs.

========  ===================================  ===========  ==============================================
Mutant    Change in the copy                   Run          First error
========  ===================================  ===========  ==============================================
elig 7    bit 21 of rate_inv cleared in the    group_sched  ``read response 0x08d60e51, expected
          single row of Booth digit 2                       0x06d60e51 (record 908)``
elig 14   level 1 propagate of bit 9           group_sched  ``read response 0x00007d14, expected
          inverted where bit 9 of level 2                   0x00007d15 (record 1004)``
          takes it, group offset adder only
elig 24   bit 6 of the E2 group index          config_meet  ``read response 0x000186a0, expected
          cleared in the limit forwarding                   0x000007d0 (record 1198)``
          compare
slice 2   bit 30 of level 5, node 2 read       random       ``rel0 order: handle 0x2043 (E_ns 3224226766,
          as 0                                              record 2737) leaves ahead of 0x2003 (E_ns
                                                            3224226616, record 2673)``
slice 11  bit 45 of level 4, node 7 read       random       ``rel0 shows handle 0x01c5, which slice 0
          as 0                                              does not hold``
========  ===================================  ===========  ==============================================

Copies with mutants 5, 95, 99 and 104 pass all twelve runs with the new
vectors, as section 4 expects. A copy whose port counts have no reset at all
fails ``reset`` with the old vectors and the new ones alike.

3 Sign-off runs
===============

Each partition was run with ``signoff run CONFIG --only bench,mutants -j 4
--out`` the run's folder, one run at a time. Both draw the same mutants as
the release build's whole runs, and every bench run passes. The lines of
elig_1 are::

   PASS  bench        15 of 15 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 259 s
   all pass 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The lines of slice_1 are::

   PASS  bench        15 of 15 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 270 s
   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

elig_1 took 261 s and slice_1 272 s from start to verdict. The bench of
slice_1 takes 24.2 s for its twelve runs, against 21.1 s in the release
build's whole run. Each mutant that the new parts catch fails with the
first error of the private copy in section 2.

The table below gives each survivor's verdict in the release build's whole
run of its partition and in this record's run.

==========  ============================================  ============  ========  ========  =======
Partition   Mutant                                        Case          Before    After     Run
==========  ============================================  ============  ========  ========  =======
ats_elig    5: scan enable of ``u_gate_e1`` at 1          none          survived  survived  elig_1
ats_elig    7: ``e2_rate[21]`` at 0 in Booth digit 2      group_sched   survived  caught    elig_1
ats_elig    14: propagate of ``u_group_offset`` inverted  group_sched   survived  caught    elig_1
ats_elig    24: group index bit 6 at 0 in                 config_meet   survived  caught    elig_1
            ``e3_limit_forward``
ats_elig    95: reset of ``e3_write_bucket`` skipped      reset         survived  survived  elig_1
ats_elig    99: reset of ``port_count`` skipped           reset         survived  survived  elig_1
ats_elig    104: ``e2_valid`` set in every cycle out of   reset         survived  survived  elig_1
            reset
ats_slice   2: level 5, node 2, bit 30 at 0               random        survived  caught    slice_1
ats_slice   11: level 4, node 7, bit 45 at 0              random        survived  caught    slice_1
==========  ============================================  ============  ========  ========  =======

4 Survivors that remain
=======================

4.1 Clock gate of stage E1 (elig 5)
-----------------------------------

With its scan enable at 1, ``u_gate_e1`` clocks ``e1_word``, the only
register behind it, in every cycle instead of in cycles with ``iss_valid``.
Every reader of ``e1_word`` is qualified by ``e1_word_valid`` or
``e1_maint``, which are not gated:

* The slot decode, the PARAM write and every table enable need
  ``e1_word_valid``. In a maintenance slot both table indices come from the
  maintenance pointer.
* The E2 registers take ``e1_word`` only when ``e1_word_valid`` or
  ``e1_maint`` is 1. In a maintenance slot E3 replaces the arrival with the
  maintenance floor, and the rest of the payload (length, handle, port)
  reaches the outputs, the bucket update and the port count only with a
  descriptor flag.

A valid word is loaded at the edge before its E1 cycle in both designs, so
the mutant changes nothing but clock activity, as mutants 12 and 109 of the
run record "Bench: admission at a full port, mutant survivors" do.

4.2 E2 valid bit held at 1 (elig 104)
-------------------------------------

The change replaces the term ``e1_word_valid | e1_maint`` by 1, so
``e2_valid`` is 1 in every cycle out of reset. It is not a skipped reset.
``e2_valid`` only enables ``u_gate_e3`` and feeds ``e3_valid``, which
enables ``u_gate_e4`` and feeds ``e4_valid``, which enables ``u_gate_e5``.
The mutant therefore clocks the data registers of E3, E4 and E5 in every
cycle. Each reader of those registers is qualified by its stage's own flags
(``e3_desc`` to ``e3_maint_group``, the same at E4, and ``e5_insert``,
``e5_discard``, ``e5_respond`` and the three E5 write enables), which have
their own resets. A flag is 1 only for a slot that also opened the stage's
gate at the edge before, so both designs hold the same data wherever it is
read. The forwarding compares run in every cycle, but their results are
used only with a flag, and the table write pins change only while the write
enable is 0. This too is clock activity alone.

4.3 Reset branches of ``e3_write_bucket`` and ``port_count`` (elig 95, 99)
--------------------------------------------------------------------------

Without its reset branch, ``e3_write_bucket`` takes ``e2_write_bucket``,
which is cleared at the partition's first reset edge, so it is 0 from the
second edge on, and ``e4_write_bucket`` is held at 0 through every reset
cycle. Mutant 99 lets the count of port 3 rise at a reset edge at which E5
holds an admitted descriptor for port 3. ``e5_insert`` is cleared at the
first reset edge, so the second clears the count. Either change can
therefore only show after a reset of a single cycle.

The minimum reset is 4 cycles (Kalij-ATS interface, section 5), and the
specification, section 1.2, clears the design only from 2 cycles on. Private
runs of ``reset`` with the part of section 1.5 at 1 and 2 cycles, and 0 to 7
ignored TOP writes added before the reset, confirm this. At 2 cycles the
unmutated copy and those with mutants 95 and 99 pass every variant. At 1
cycle the unmutated copy already fails three of the eight, with the outputs
of words in flight appearing after reset, and the two mutated copies fail
the same three and pass the other five::

   ERROR edge 4845: unexpected discard of handle 0x08bb
   ERROR edge 4847: unexpected read response 0x202d9900

No bench within the specification can catch these two mutants. The part of
section 1.5 stays, because it tests a reset in mid-traffic at the minimum
length, which no run did before.

5 Open items
============

* The top's bench runs the same twelve runs, but ``signoff/ats_top.toml``
  was not run. The private build is the top's bench on the top's RTL, and
  all twelve runs pass there.
* Coverage and gate-level simulation were not run with the new vectors.
* The model's notes ("Kalij-ATS reference model and vectors", sections 3
  and 4) do not yet describe the four parts, their sizes or the reset with
  words in flight.
* Mutants 5, 95, 99 and 104 remain survivors. ats_elig stays within its
  bars with 29 of 30 and 17 of 20.
