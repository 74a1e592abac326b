=========================
Kalij-ATS design review
=========================

The plan of Kalij-ATS was reviewed against the statement of work before any
design work. Concrete cases were worked through it step by step, and its
area, pin, timing, clock and power budgets were recomputed. Findings R1 to R11
come from that review, and S1 to S3 from a second reading of the corrected
plan. Every fix is part of the Kalij-ATS specification or the Kalij-ATS
interface, and no target was relaxed.

1 Findings
==========

Each finding is listed below with its failing case, its severity, its fix and
the test or run that covers it. Sections are those of the Kalij-ATS
specification, and bench runs are named by their ``+test`` value. The status gives
the result of the latest bench runs and of the placed layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 16 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The west top region was cut off from the rest of the top. u_elig
       spanned the full height, and over a partition the top has only M7,
       which runs north to south. A wire from the ``ing_`` registers to the
       clock entry, the insert credits or the south pins had no route.
     - high
     - A channel along the south edge of u_elig joins the west region to
       the rest (section 5.1).
     - top placement and global route with no overflow, floorplan check in
       CI (channel widths)
     - placed; global route of the top open
   * - R2
     - The release path took seven cycles: the port register, a
       distribution stage, the slice input, the next slot, the slice
       output, a top-side register and the ``rel`` output register.
     - high
     - The ``tod`` port register drives the slices' time registers, a due
       root is copied into the release register in the cycle it is found
       due, and that register drives the east output register directly.
       This gives five cycles, or six when the slot ahead changed the root
       (section 2.4).
     - workload, with ``release_latency_cycles`` at most 6
     - passes (workload, latency 6)
   * - R3
     - The single-port leaves were read and written at one edge. With the
       leaf written one cycle after the stage of level 8, operation A
       addressed its leaf read in cycle 7 and wrote in cycle 9, while
       operation B addressed its read in cycle 9.
     - high
     - The leaves are read at the edge that starts the stage of level 8 and
       written at the edge that ends it (section 2.3).
     - fill_drain, which fills a slice past 511 and up to 1,023 entries at
       one operation every two cycles and drains it in order
     - passes (fill_drain)
   * - R4
     - Stored times aged past the 2^32 ns wrap. A group time of 1,000 ns
       followed 3 s later by a frame at 3,000,001,000 ns reads (G + 1) - a
       as +1,294,967,297 ns, so every frame of that group is discarded for
       1.29 s. Bucket-empty times fail in the same way.
     - high
     - Maintenance slots raise any stored time older than local time minus
       2^30 ns to that value and visit all 1,152 words within 83.9 ms.
       Bursts, residence limits and egress stalls stay below 2^29 ns, and
       each burst covers the largest frame (section 2.5).
     - wrap, with idle schedulers and groups across a wrap of ``tod``
     - passes (wrap)
   * - R5
     - Configuration accesses to state words were not in link order. A write
       of BUCKET[7] followed by a descriptor of scheduler 7 let the
       descriptor read the old word in E1 and overwrite the write in E5. A
       read behind a descriptor returned the time from before it.
     - medium
     - Configuration writes are forwarding sources like descriptor updates,
       and reads take their data after forwarding (section 2.2).
     - config_meet
     - passes (config_meet)
   * - R6
     - The eligibility regfile row had no pin channels. Nine regfiles of
       8.36 um took 75.24 um of an 80 um edge, and their pins, all on one
       edge, could not face the pipeline.
     - medium
     - The parameter banks stand in a column along the west edge and the
       regfiles in two columns along the east edge, facing a pin channel
       between them (section 5.2).
     - eligibility floorplan and placement, floorplan check in CI (macro
       orientation, pin sides)
     - placed; floorplan check passes
   * - R7
     - ``scan_en`` was registered and scanned. In shift its port register
       loads chain data, and the first 0 drops every scan enable for one
       cycle and corrupts every chain. Case analysis on the port also does
       not pass a register.
     - medium
     - ``scan_en`` is buffered from its pin to every scan enable and clock
       gate test enable, and is neither registered nor scanned
       (section 1.2).
     - scan shift simulation through every chain, shift
     - shift passes; chain simulation open
   * - R8
     - The slice outline was too small. About 7,200 flops at 0.36 um2 take
       2,592 um2 of the 2,990 um2 that 0.13 um2 a cell allowed, so the
       slice would have run near 62%.
     - medium
     - The slice is sized from its flop count at 136 x 94 um, u_elig at
       78 x 188 um and the top at about 396 x 198 um, all derived again
       after the first synthesis (section 5.1).
     - first synthesis counts in runs/, utilization check on each placed
       layout
     - counts in runs; placed at 51% and 51%
   * - R9
     - The clock budgets left out the 5% clock derates. Sinks at 402.5 ps
       and 477.5 ps, both within the old segments, become 382 ps and 501 ps
       with derates, 119 ps apart against a limit of 100 ps.
     - medium
     - Tighter segments (partition types within 10 ps, spread inside each
       within 30 ps, partition pins within 10 ps on a common trunk, top
       registers within 20 ps), skew reported with and without derates, and
       the slice SRAM path budget restated as 720 ps (section 6).
     - clock report and flat timing of the first full pass
     - open
   * - R10
     - The bucket-empty rewrite ignored the 1 ns group rule. With two
       schedulers of one group at 1 ns per byte, a burst duration of
       1,000 ns and frames of 100 bytes at 10,000 ns, the second frame gets
       10,001 ns. The standard's update then gives 9,101 ns and the rewrite
       gave 9,100 ns.
     - low
     - The rewrite uses the larger of the arrival time and the group time
       plus 1 ns (section 2.2).
     - group_sched, with model vectors of consecutive descriptors of one
       group checked by the scoreboard
     - passes (group_sched)
   * - R11
     - Shift mode wrote the tables. The scanned registers that drive the
       SRAM enables toggle in every shift cycle, so scan overwrote
       parameter, bucket-empty and group words.
     - low
     - The SRAM wrappers hold their enables low while ``scan_en`` is 1
       (section 1.2).
     - shift, which writes a table, shifts, resets and reads the table back
     - passes (shift)
   * - S1
     - Registering ``relN_ready`` at its pin breaks the valid/ready
       handshake. The output register then acts on the ready of the cycle
       before, so a frame already taken is shown again, or a frame is
       replaced before it is taken.
     - high
     - ``relN_ready`` is not registered and drives the output register and
       skid buffer directly (section 2.4).
     - ready_low
     - passes (ready_low)
   * - S2
     - A root copied for release in the cycle in which an insert replaces it
       is sent twice, and the new root is lost. The copied entry sifts down
       and stays in the heap, while the next slot removes the new root.
     - high
     - The release copy is blocked in any cycle in which an operation writes
       the root. The new root is compared in the next cycle, within the
       six-cycle bound (section 2.4).
     - ready_low, whose directed sweep makes the release copy meet an
       earlier due insert's root write in every slice and slot phase
     - passes (ready_low sweep)
   * - S3
     - Changing a group's maximum residence time overwrote its live group
       time, because one table code wrote the whole group word. The next
       frames of the group were shaped from the time that software wrote.
     - medium
     - Separate table codes GROUP_TIME and GROUP_LIMIT, each a masked write
       of its own field, with forwarding per field (section 2.2).
     - config_meet
     - passes (config_meet)

2 Found in the first full pass
==============================

The first pass of every level to GDS found the faults below, which the RTL
bench could not show.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 16 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Synthesis shared one subtractor between the heap stage's two
       child-before-item compares behind the pick select, which put two
       32-bit compares in series on the slice's removal path. The slice missed
       setup by 13.3 ps after its clock tree.
     - high
     - The select is written as AND-OR, which has no mux for the sharing pass
       to move (section 10).
     - slice setup after placement, clock tree and routing
     - fixed; placed slack +74 ps
   * - P2
     - On the routed eligibility netlist the shift run reads back table words
       changed. When ``scan_en`` falls, the registers that drive the table
       write enables, addresses and data still hold chain data, and the
       partition's reset arrives two cycles after ``rst_n``. A table is
       therefore written with chain data, although the interface promises
       that the tables keep their contents through shift.
     - high
     - fixed in the RTL after the freeze: every table write is also gated by
       the partition's ``rst_n`` input, which the top drives from its reset
       register, and the shift protocol asks for ``rst_n`` at 0 from the last
       shift cycle on (Kalij-ATS interface, section 5). In the full netlist
       the top's reset register is itself on a chain, so the last pattern
       shifted in must leave it at 0. The other remedy, two registers outside
       the chains, would have broken full scan.
     - ``shift`` in gate-level simulation of the final netlist
     - passes on the rebuilt partition (so_elig_8); fails on the earlier
       netlist without the gate (so_probe_r2)
   * - P3
     - Flat timing across the levels puts the partitions' clock pins at
       281.5 to 304.1 ps from ``clk`` at the slow corner, where each
       partition's SDC counts its port budgets from a top clock delay of
       220 ps, and the pins lie 22.6 ps apart against 10 ps.
     - medium
     - The top's second layout (flow of commit 345ce7e) trims the last pad
       stage before each pin and splits the west region's tap: its tree
       stage puts the pins at 241.0 to 248.3 ps on global-route estimates,
       within 10 ps of each other. The budget is now 245 ps (specification,
       section 6), and both partitions' SDCs carry it as
       ``top_clock_delay``. Their port budgets count from the mean arrival
       at their own registers, so they do not change with it.
     - flat timing (``make flat-timing``) and the clock report
     - fails on the first layout; the third layout of every level takes
       the new budget
   * - P4
     - The slice's smallest SRAMs (6.08 um wide) met only one or two of the
       partition grid's M5 straps, 5.4 um apart, and static IR drop reached
       3.40% against 1%.
     - high
     - the SRAM grid has M5 straps of its own at 1.08 um
     - sign-off ``ir`` of the slice
     - fails on the recorded run, which predates the fix

3 Checked and found sound
=========================

The review also recomputed the following and found them sound: the macro
count and the heap word widths (64, 62 and 60 bits), the one-entry bypass of
the 1R1W levels, the bucket-empty identity against IEEE 802.1Qcr, the
empty-node rule after reset, the depths of the ingress FIFO, insert FIFOs and
skid buffers against their credit loops, the port budgets as shares of the
period, the west port margin of about 300 ps, the 60% partition budgets, the
1% and 2% IR split, the hold buffer share, SLVT use, and the track count of
the spine, which is tight.
