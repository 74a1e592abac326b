=================================================
Bench: admission at a full port, mutant survivors
=================================================

The bench gains a twelfth run, ``occupancy``, which holds one port at its
admission limit while releases of that port meet back-to-back descriptors,
and checks the maintenance pointer after a reset. This record gives the
case, its runs on the RTL, the check failing on a bad vector, and the three
survivors of the mutant draw with seed 2.

1 Admission meeting an extract
==============================

1.1 Order
---------

The Kalij-ATS interface, section 3.4, discards a frame when its port would
otherwise hold more than 1,023 entries, counting frames in flight, and
section 3.7 gives the count that an admission check meets: a removal from
the slice's heap in the check's cycle or either of the two before it still
holds its place.

The eligibility partition registers the slice's ``taken`` pulse at its port
and lowers its count at the following edge, and the check at E4 adds back
the slot at E5 but not that pulse. An extract counted in the cycle of a
check therefore still holds its place for that check and frees it for the
next cycle's. The model, the vectors and the bench take this order.

1.2 Case
--------

The run fills port 2 with 1,020 entries from a reset, one word every two
cycles, and then runs eight trials from counts of 1,020 to 1,023. In each, a
``tod`` step releases the four earliest entries, one every two cycles, and
eight descriptors from eight schedulers arrive back to back, two or three
cycles ahead of the step. The partition counts each release in the check
cycle of an even or an odd descriptor of the burst. The expected outcomes
come from the model, which is given the cycle in which each extract is
counted (Kalij-ATS reference model and vectors, section 3).

The bench keeps its own count of each port in that run. A word's check falls
7 cycles after the word and its discard 3 cycles after the check, and a
release is counted one cycle after its frame first shows on ``relN``. It
fails a descriptor whose discard, seen on ``dsc_`` or expected by the
vector, differs from a count of 1,023 at its check.

1.3 Runs on the RTL
-------------------

The bench was run on the RTL with ``signoff run CONFIG --only design,bench
-j 1`` for each level. The table below gives the results.

============  ======  ======  ===========  ===========
Run           design  bench   Runs passed  Simulation
============  ======  ======  ===========  ===========
bench_top     pass    pass    12 of 12     16.2 s
bench_elig    pass    pass    12 of 12     17.0 s
bench_slice   pass    pass    12 of 12     17.9 s
============  ======  ======  ===========  ===========

The occupancy run takes 3,949 cycles and 0.5 s (bench_top). Its log
reads::

   INFO admission judged on 1085 descriptors, 32 of them in the cycle in which an extract is counted
   BENCH PASS

The other eleven runs print the same cycle and event counts as in
mut_seed2, and ``design`` counts 12 runs and no place where the bench
reaches inside the design.

1.4 Failing once
----------------

The check was run on a copy of the vector with one expectation flipped, by a
bench built with Verilator in build/h_tb3 (``+vec=`` names the copy). Record
2308 is the last descriptor of the first trial, admitted because the
extract counted in the cycle before its check has freed a place. Marked as a
discard, it fails at once, and the scoreboard notices only at the drain::

   ERROR edge 2451: admission on port 2 at edge 2448 with 1022 entries held: admitted, vector says discard (record 2308)
   ERROR edge 23269: drain timed out: 0 releases, 1 discards, 0 responses, 16 credits

A second build, with a copy of the partition that counts a same-cycle
extract before the check, fails the occupancy run at the first meeting
that finds the port full, and passes ``fill_drain``, ``reset`` and
``random``. Only the new case tells the two orders apart::

   ERROR edge 2450: admission on port 2 at edge 2447 with 1023 entries held: admitted, vector says discard (record 2307)

2 Mutant survivors
==================

2.1 Draw with seed 2
--------------------

The draw was repeated with ``signoff run signoff/ats_top.toml --only mutants
--seed 2 -j 1`` (run mut_seed2, 1,598 s, bench of eleven runs). It passes
its bars, 29 of 30 over all modules and 18 of 20 in control logic, and
leaves the three survivors below. None is set aside.

=======  =======  ========  ====================================================
Mutant   Draw     Verdict   Change
=======  =======  ========  ====================================================
12       all      survived  clock gate of the stage 3 pipe register in
                            ``u_slice0``'s heap enabled in every cycle
91       control  survived  maintenance pointer of ``u_elig`` stepped in
                            every cycle (``e1_maint`` stuck at 1 in its step)
109      control  survived  PARAM table of ``u_elig`` read in every cycle
                            (``e1_desc`` stuck at 1 in ``e1_param_access``)
=======  =======  ========  ====================================================

2.2 Maintenance pointer
-----------------------

The Kalij-ATS interface, section 3.4, has each maintenance slot visit the
next state word, from BUCKET 0 after reset. Section 2.3 places a
maintenance slot in every cycle in which the ingress FIFO is empty, and
otherwise once in 65,536 cycles. The occupancy run therefore ends with a
reset, stale times written back to back to BUCKET 100 to 199, 60 idle
cycles, and the words read back. The pointer stays below BUCKET 100, so
every read must return the stale time. With mutant 91 the
pointer moves on with the 100 writes and raises the words it meets in the
idle cycles. A bench built in build/h_tb3 with that change in a copy of the
partition fails::

   ERROR edge 3579: read response 0x38b0e000, expected 0x3730fb59 (record 2509)

The draw was repeated with the new bench (run mut_seed2_after, 1,527 s,
twelve runs). It draws the same 50 mutants, and the occupancy run catches
mutant 91 with the same error at edge 3579. The table below compares the two
draws.

===============  =============  ===============  ==============================
Run              All modules    Control logic    Survivors
===============  =============  ===============  ==============================
mut_seed2        29 of 30       18 of 20         12, 91, 109
mut_seed2_after  29 of 30       19 of 20         12, 109
===============  =============  ===============  ==============================

2.3 Survivors that no bench can catch
-------------------------------------

Mutants 12 and 109 change no output in any cycle. The bench sees only the
top's ports, so no bench can catch them.

* Mutant 12 clocks the data registers that stage 3 passes to stage 4 in
  every cycle. Stage 4 reads them only in a cycle in which its valid bit,
  which is not gated, is 1, and those registers were loaded at the edge
  before that cycle in both designs. Stage 4's node write, read enable and
  next valid bit all follow that valid bit, so the addresses that it
  drives while idle reach no access.
* Mutant 109 adds PARAM reads in slots without a descriptor or a PARAM
  command. The parameter word is used only in the E2 of a descriptor or a
  PARAM read, and the read at that slot's own E1 sets the macro's output
  and the wrapper's bank register in both designs. A read writes nothing,
  and maintenance takes no term from the parameter word.

Both only add clock or SRAM activity, which belongs to power, not to the
ports. They fit the classes that the mutant check replaces (a power-saving
enable whose loads nothing uses, and reads that no output uses), but its
analysis did not finish within its time, so both stand as survivors.

3 Open items
============

* The bench's lags assume that every release of the occupancy run falls in a
  cycle without a root operation, which the vector arranges after a reset.
  A release in an operation cycle is counted one cycle later.
* Coverage, gate-level simulation and the draw with the default seed
  were not run with the new run in this record.
* Mutants 12 and 109 remain survivors, within the bars.
