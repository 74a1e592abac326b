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

The status of each finding is that of release 1.1 and of the runs named in
its row.

Each finding is listed below with its failing case, its severity, its fix and
the test or run that covers it. Sections are those of the Kalij-ATS
specification. Bench runs are named by their ``+test`` value, and their checks
by the task of ``tb/ats_tb.sv`` that makes them. Every bench run passed on the
RTL of release 1.1 in the whole sign-off runs of its build (so_slice_11,
so_elig_17, so_top_14), which also simulate every run on each level's
synthesized and routed netlist. All three levels give SIGNOFF PASS there and
with the release bars (rel_slice_2, rel_elig_2, rel_top_6), and the project's
own checks pass on every item on the same layouts (own_10, with flat timing
flat_15 and the clock report of run 22ea386). A clean build of commit
0216e60, before the top's clock trims (clean_build_2), was equal to the
release build file by file up to the top's routed database and gave
SIGNOFF PASS again (so_slice_12, so_elig_18, so_top_15).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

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
     - global and detailed route of the top, and the target check
       (``make target-check``, item channels)
     - passes. The released top routed with 0 markers (top_route_11) and
       passes the routing and drc checks of so_top_14. The south
       channel is 11.712 um and the widest channel 12.000 um (own_10).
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
     - workload, whose probes put an insert at the root in the slot ahead of
       the compare. ``frame_appears`` fails any measured latency over 6 cycles,
       and the top's goal sets ``release_latency_cycles`` at most 6.
     - passes. Worst 6 cycles on the RTL, every run passes on the routed
       netlists, and the top's goal is met at 6 (so_top_14, rel_top_6).
   * - R3
     - The single-port leaves were read and written at one edge. With the
       leaf written one cycle after the stage of level 8, operation A
       addressed its leaf read in cycle 7 and wrote in cycle 9, while
       operation B addressed its read in cycle 9.
     - high
     - The leaves are read at the edge that starts the stage of level 8 and
       written at the edge that ends it (section 2.3).
     - fill_drain, which fills every slice to 1,023 entries and drains them in
       order at one extract every two cycles, and occupancy, which fills port 2
       to 1,020 entries at one insert every two cycles and meets releases with
       back-to-back inserts at 1,020 to 1,023
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14)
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
     - wrap, in which a group idle since 1,000 ns takes a frame at
       3,000,001,000 ns and backlogs cross the 2^32 ns wrap, with idle tables
       carried by maintenance waits, and then a link kept busy for 133,000
       words through two forced maintenance slots, in which BUCKET 2 to 5
       stand 3 s stale and only the forced slots can raise them
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14). With the forced slot removed, or moved one
       word early, in a scratch copy of the RTL, the read of BUCKET 3 after
       the first forced slot fails (bench_wrap_busy). Open: forced slots
       visit BUCKET 3 and 4 only, so group words, the pointer's wrap from
       1,151 to 0 and the full 83.9 ms sweep (75.5 million cycles) are not
       simulated.
   * - R5
     - Configuration accesses to state words were not in link order. A write
       of BUCKET[7] followed by a descriptor of scheduler 7 let the
       descriptor read the old word in E1 and overwrite the write in E5. A
       read behind a descriptor returned the time from before it.
     - medium
     - Configuration writes are forwarding sources like descriptor updates,
       and reads take their data after forwarding (section 2.2).
     - config_meet, with writes and reads of PARAM, BUCKET and group words 0 to
       5 words before and after a descriptor of the same scheduler or group
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14)
   * - R6
     - The eligibility regfile row had no pin channels. Nine regfiles of
       8.36 um took 75.24 um of an 80 um edge, and their pins, all on one
       edge, could not face the pipeline.
     - medium
     - The parameter banks stand in a column along the west edge and the
       regfiles in two columns along the east edge, facing a pin channel
       between them (section 5.2).
     - the eligibility layout and its sign-off run, and the floorplan check
       (``scripts/floorplan_check.tcl``, items macro-pins and pin-side) on
       its final database (run fp_elig_7)
     - passes. Routed with 0 markers, SIGNOFF PASS (so_elig_17, rel_elig_2).
       fp_elig_7 passes every item on the fourth layout (route_7), which
       the release build repeated bit for bit: 13 macros, none with a
       blocked pin edge, and 246 signal pins, none off the spine edge. CI
       runs the floorplan check on the slice only.
   * - R7
     - ``scan_en`` was registered and scanned. In shift its port register
       loads chain data, and the first 0 drops every scan enable for one
       cycle and corrupts every chain. Case analysis on the port also does
       not pass a register.
     - medium
     - ``scan_en`` is buffered from its pin to every scan enable and clock
       gate test enable, and is neither registered nor scanned
       (section 1.2).
     - scan check (``make scan-check``, ``scripts/scan_check.sh`` with
       ``tb/ats_scan_tb.sv``) through every chain of each level's netlist
     - passes on the routed netlists (own_10): 20 chains in the slice, 6 in
       u_elig and 93 in the flat top, the longest 380 flops, all 34,367
       flops on a chain, every chain shifted at 10 ns.
   * - R8
     - The slice outline was too small. About 7,200 flops at 0.36 um2 take
       2,592 um2 of the 2,990 um2 that 0.13 um2 a cell allowed, so the
       slice would have run near 62%.
     - medium
     - The slice, u_elig and the top are sized from the flop count and
       derived again from the routed areas: 149.904 x 99.36, 74.304 x
       198.18 and 420.12 x 210.06 um (section 5.1).
     - first synthesis counts (synth_1), and the utilization item of the target
       check (``make target-check``) on each routed partition
     - passes. 53.7% for the slice and 51.3% for u_elig (own_10). The die
       areas, 14,894, 14,726 and 88,250 um2, lie within their goals
       (so_slice_11, so_elig_17, so_top_14).
   * - R9
     - The clock budgets left out the 5% clock derates. Sinks at 402.5 ps
       and 477.5 ps, both within the old segments, become 382 ps and 501 ps
       with derates, 119 ps apart against a limit of 100 ps.
     - medium
     - Tighter segments (partition types within 10 ps, spread inside each
       within 40 ps, partition pins within 10 ps on a common trunk, top
       registers within 20 ps), skew reported with and without derates, and
       the slice SRAM path budget restated as 715 ps (section 6).
     - clock report (``make clock-report``) and flat timing
       (``make flat-timing``) on the routed levels
     - open. Met on the released layouts (clock report of run 22ea386,
       flat_15): flat skew 74.2 ps, 121.5 ps derated, reported side by
       side, partition types within 10 ps (register means 471.8 to 473.0
       ps) and partition pins 1.8 ps apart. Missed: the spread inside the
       slice, 53.6 ps in the sign-off skew (so_slice_11) and 72.7 ps in
       the clock report (u_slice0, 436.8 to 509.5 ps), against 40 ps,
       and the top's registers, 436.1 to 488.0 ps in the clock report
       against 467 to 487 ps. u_elig's spread is 26.7 ps in the sign-off skew
       but 46.6 ps in the clock report (453.3 to 499.9 ps), which took
       earliest early against latest late arrival; the clock report now
       takes a partition's spread midway between the two, as sign-off
       does. The partitions' next layouts trim their routed branches by
       Vt and give 33.7 ps (slice) and 25.2 ps (eligibility) at sign-off
       (so_slice_13, so_elig_19). The top's next tree stage aims on
       corrected global-route arrivals, and its routed layout (build
       next2, clock report of run 8e94a02) missed the west pins (262.8
       to 264.5 ps) and the top's registers (446.4 to 519.3 ps from the
       clock edge) (run record "Clock tree: branch trims and a calibrated
       aim"). Its ECO stage now reads the pins as the clock report does
       and centres the top's taps by Vt: on build next3 (clock report of
       run 62934e4) the pins lie at 245.7 to 247.2 ps and every partition
       sink within 452 to 502 ps, and the top's registers at 446.4 to
       499.6 ps stay open in ``signoff/pending`` (run record "Top: ECO
       trims in the clock report's frame (next3)").
   * - R10
     - The bucket-empty rewrite ignored the 1 ns group rule. With two
       schedulers of one group at 1 ns per byte, a burst duration of
       1,000 ns and frames of 100 bytes at 10,000 ns, the second frame gets
       10,001 ns. The standard's update then gives 9,101 ns and the rewrite
       gave 9,100 ns.
     - low
     - The rewrite uses the larger of the arrival time and the group time
       plus 1 ns (section 2.2).
     - group_sched, whose first case is this one with the bucket-empty word
       read back, checked by the scoreboard against model vectors of
       consecutive descriptors of one group
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14)
   * - R11
     - Shift mode wrote the tables. The scanned registers that drive the
       SRAM enables toggle in every shift cycle, so scan overwrote
       parameter, bucket-empty and group words.
     - low
     - The SRAM wrappers hold their enables low while ``scan_en`` is 1
       (section 1.2).
     - shift, which writes every table word, shifts, resets and reads every
       word back
     - passes on the RTL and in gate-level simulation of the routed
       netlists of all three levels (so_slice_11, so_elig_17, so_top_14)
   * - S1
     - Registering ``relN_ready`` at its pin breaks the valid/ready
       handshake. The output register then acts on the ready of the cycle
       before, so a frame already taken is shown again, or a frame is
       replaced before it is taken.
     - high
     - ``relN_ready`` is not registered and drives the output register and
       skid buffer directly (section 2.4).
     - ready_low, with channels held low and random. ``watch_channel`` fails a
       frame dropped or changed while ready is 0, and ``frame_appears`` a frame
       shown again.
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14)
   * - S2
     - A root copied for release in the cycle in which an insert replaces it
       is sent twice, and the new root is lost. The copied entry sifts down
       and stays in the heap, while the next slot removes the new root.
     - high
     - The release copy is blocked in any cycle in which an operation writes
       the root. The new root is compared in the next cycle, within the
       six-cycle bound (section 2.4).
     - ready_low, whose two sweeps make the release copy meet an earlier due
       insert's root write in every slice and slot phase. A frame sent twice or
       a lost root fails the run.
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14)
   * - S3
     - Changing a group's maximum residence time overwrote its live group
       time, because one table code wrote the whole group word. The next
       frames of the group were shaped from the time that software wrote.
     - medium
     - Separate table codes GROUP_TIME and GROUP_LIMIT, each a masked write
       of its own field, with forwarding per field (section 2.2).
     - config_meet, whose limit change while the group carries traffic reads
       the group time back and then shapes the partner scheduler's frame from
       it
     - passes on the RTL and on the routed netlists (so_slice_11,
       so_elig_17, so_top_14)

2 Found in the first full pass
==============================

The first pass of every level to GDS found the faults below, which the RTL
bench could not show.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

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
     - slice setup after placement (place_4) and at sign-off of the routed
       slice
     - fixed. +74.0 ps placed (place_4), +7.4 ps on the third layout
       (so_slice_5) and +20.8 ps on the released slice (so_slice_11)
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
     - ``shift`` in gate-level simulation (sign-off gatesim) of each final
       netlist
     - passes on the routed netlists of all three levels (so_slice_11,
       so_elig_17, so_top_14), and fails on the netlist without the gate
       (so_probe_r2).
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
       (``make clock-report``) on the routed top
     - passes. The released top delivers the pins at 248.8 to 250.6 ps, 1.8
       ps apart (clock report of run 22ea386), once its ECO stage has
       trimmed them by Vt (run record "Top: clock trims by Vt after the
       route"), and flat timing meets every partition budget (flat_15).
       The tree stage's estimates are unchanged, so every new route of the
       top needs the trims again.
   * - P4
     - The slice's smallest SRAMs (6.08 um wide) met only one or two of the
       partition grid's M5 straps, 5.4 um apart, and static IR drop reached
       3.40% against 1%.
     - high
     - the SRAM grid has M5 straps of its own at 1.08 um
     - sign-off ``ir`` of the slice
     - passes, 0.64% on VDD and 0.58% on VSS (so_slice_11)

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
