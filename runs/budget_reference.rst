=====================================================
Partition budgets: one reference in both modes (i26)
=====================================================

The specification, section 9, gives each partition's ports 60% of the
period outside, with minimum delays of 20 ps (inputs) and -20 ps
(outputs), and section 6 counts these budgets from the mean clock arrival
at the partition's own registers. The partitions' constraints took that
reference (``at_mean_arrival``) after the case analysis on ``scan_en``. In
mode shift ``scan_en`` is held at 1, and OpenSTA passes no clock edge
through an ``ats_clock_gate`` whose test enable is held at 1, so the mean
left out every register behind a gate and the reference fell on an
earlier, ungated register. Commit b9dc7e4 takes the reference before the
case analysis. This record gives the reference and the boundary slack in
shift before and after that change, read on the routed partitions of
build i26, and the sign-off runs of that build.

1 Build i26
===========

Build i26 is a clean clone of b9dc7e4 built into an empty folder: the
partitions side by side (``make -j2 views-slice views-elig``, 6 threads
each), their hand-off views (``make handoff-ats_slice handoff-ats_elig``),
then the top (``make top-handoff``, 8 threads). The partitions took 60
minutes and the top 65, of which its detailed route took 2,529 s and its
ECO stage 112 s. The eligibility partition's detailed route took 1,085 s and its
ECO stage 663 s; the slice's took 2,333 s and 109 s. Their ECO lines:

::

  ats_elig   eco: after    slow setup 3.5 hold 24.0  fast setup 175.6 hold 5.8  slew 0 capacitance 0
  ats_slice  eco: nothing to repair (slow setup 10.7 hold 8.8, fast hold 4.2)

Both partitions' LEF, Liberty views and func SDCs equal the views
committed from build next2 but for the header line, which names commit
b9dc7e4: the func constraints, which every layout stage reads, give the
same reference with the case analysis before or after it (section 2), so
the layouts are next2's. The top's LEF, Liberty views and SDCs equal
those committed from build next3 (next2's routed top through the ECO
stage of 62934e4) but for the header, and so does every figure of the
clock report but the run named. GDS files were not compared, since no
earlier build's files were on this machine. The routed picture of the i26 top,
reduced as ``make readme-image`` does, equals the committed picture of
next3 pixel for pixel (``magick compare -metric AE`` gives 0), so that
picture stands for i26:

.. figure:: ../doc/images/ats_top_next3_routed.png

   Routed top of next3, equal pixel for pixel to that of i26.

2 Reference pin and mean arrival
================================

``make budget-reference-slice`` and ``budget-reference-elig``
(``scripts/budget_reference.tcl``) read each routed partition with its
SPEF, one corner a session as the sign-off command times it, with the
constraints of 8f26897 (before, ``SDC_DIR`` set to a copy of them) and of
b9dc7e4 (after). The mean over all registers is read with ``scan_en``
free; in shift with ``scan_en`` held at 1, OpenSTA clocks 139 of the
slice's 7,589 registers and 131 of the eligibility partition's 1,558.
Arrivals are of the rising edge at the reference's clock pin, midway
between early and late, in ps from the clock edge.

=========  =====  ======  ========================================================  =======  ===================
Level      Mode   Corner  Reference register (before; after where it differs)       Arrival  Mean, all (clocked)
=========  =====  ======  ========================================================  =======  ===================
ats_slice  func   slow    ``u_fifo.g_entry[4].data[42]``                            526.0    526.0
ats_slice  func   fast    ``u_heap.g_level[5].g_flops.u_flops.g_node[2].word[31]``  405.4    405.4
ats_slice  shift  slow    before ``u_heap.g_level[6].g_sram.u_mem.g_side.``         514.7    526.0 (514.7)
                          ``u_side.select[13]``
ats_slice  shift  slow    after: the func register                                  526.0
ats_slice  shift  fast    before ``local_time[29]``                                 399.9    405.4 (399.9)
ats_slice  shift  fast    after: the func register                                  405.4
ats_elig   func   slow    ``e4_step_group_offset[19]``                              482.8    482.8
ats_elig   func   fast    ``e3_one_less_burst[9]``                                  384.6    384.6
ats_elig   shift  slow    before ``tod_q[18]``                                      478.6    482.8 (478.3)
ats_elig   shift  slow    after: the func register                                  482.8
ats_elig   shift  fast    before ``tod_q[18]``                                      384.1    384.6 (384.2)
ats_elig   shift  fast    after: the func register                                  384.6
=========  =====  ======  ========================================================  =======  ===================

Excerpt of the probe's output at the slow corner in shift, before and
after:

::

  reference: ats_slice shift slow pin u_heap.g_level[6].g_sram.u_mem.g_side.u_side.select[13]$_DFF_P_/CLK
  reference: ats_slice shift slow pin arrival 514.7 ps, mean 514.7 ps over 139 registers (scan_en held), 526.0 ps over 7589 (scan_en free)
  reference: ats_slice shift slow pin u_fifo.g_entry[4].data[42]$_DFF_P_/CLK
  reference: ats_slice shift slow pin arrival 526.0 ps, mean 514.7 ps over 139 registers (scan_en held), 526.0 ps over 7589 (scan_en free)
  reference: ats_slice shift slow boundary (scan_en held) inputs hold none setup none, outputs hold none setup none
  reference: ats_slice shift slow boundary (scan_en free) inputs hold 8.6 ps setup 3583.9 ps, outputs hold 62.0 ps setup 3759.0 ps

In shift the reference lay 11.3 ps (slow) and 5.5 ps (fast) early in the
slice, and 4.2 ps and 0.5 ps early in the eligibility partition. The func
references are the same with either file.

The hand-off SDCs are written with both corners loaded, so they name the
register nearest the mean at both:

=========  =================================================================  =============================================================
Level      Shift SDC before (views of build next2)                            Shift SDC after (views of i26, commit 7ee3a12), as func
=========  =================================================================  =============================================================
ats_slice  ``u_heap.g_level[6].g_sram.u_mem.g_side.u_side.select[23]``        ``u_heap.g_level[5].g_flops.u_flops.g_node[22].word[63]``
ats_elig   ``tod_q[18]``                                                      ``e4_ceil_offset[12]``
=========  =================================================================  =============================================================

3 Boundary slack in shift
=========================

Three readings, each before and after.

Sign-off command
    ``signoff run ... --only timing`` on the i26 partitions, runs
    ``ref_before_slice`` and ``ref_before_elig`` from a scratch checkout
    with the constraints of 8f26897, and ``ref_after_slice`` and
    ``ref_after_elig`` from the clone of b9dc7e4. The sign-off sessions
    named the func registers as the shift reference with either file
    (``timing/shift/CORNER/effective.sdc`` of each run), and every item of
    the timing group (slack, clocks, electrical, sdc, constrained,
    exceptions, corners, parasitics) reads the same text in the before and
    after runs. So the partitions' shift verdicts of the sign-off command
    did not rest on the early reference. The worst shift hold items are,
    in both: slice 4.2 ps (fast, a scan hop between heap registers) and 15.4 ps at an
    output (fast, ``rel_length[10]``), 8.6 ps at the slow corner from
    ``scan_in[19]``; eligibility partition 5.8 ps (fast, register to SRAM)
    and 23.5 ps at an output (fast, ``rsp_data[4]``).

Own session, ``scan_en`` held
    The probe with the constraints as read. Before, the ungated registers'
    port paths were timed from the early reference. After, no port path is
    timed: the reference lies behind a clock gate and has no clock arrival
    while ``scan_en`` is held at 1.

Own session, ``scan_en`` free
    The probe with ``scan_en`` free, as the top's own shift sessions time
    it. After, every port path reads as in func.

Worst hold slack from the data inputs and to the outputs, in ps
(slow / fast):

=========  ======================  ======================  ======================  ======================
Level      Held, before            Held, after             Free, before            Free, after
=========  ======================  ======================  ======================  ======================
ats_slice  in 26.0 / 10.6,         none timed              in 2.2 / 1.4,           in 8.6 / 5.3,
           out 95.1 / 34.2                                 out 68.3 / 19.4         out 62.0 / 15.4
ats_elig   in 24.6 / 13.1,         none timed              in 22.4 / 11.3,         in 23.9 / 10.6,
           out 76.5 / 23.8                                 out 76.5 / 22.8         out 74.9 / 23.5
=========  ======================  ======================  ======================  ======================

With the early reference the slice's inputs were held to a stronger
requirement (1.4 ps where the right reference gives 5.3 ps) and its
outputs to a weaker one (19.4 ps where it gives 15.4 ps), by the 5.5 ps
that the reference lay early at the fast corner. No boundary path misses
with the right reference, in any reading, so no repair was made and the
layouts are unchanged.

What stays
    A session that reads a shift SDC of either partition in OpenSTA with
    ``scan_en`` held at 1, as the hand-off SDC says, times none of the
    port budgets. The integration notes, section 4.2, say to free
    ``scan_en`` there, as the top's own sessions do. The sign-off command
    times the gated registers in shift itself.

4 Sign-off of build i26
=======================

The hand-off views of the partitions were committed at 7ee3a12, and those
of the top with the clock report at 138b45a. Whole runs of the sign-off
command, each in both modes at the slow, typical and fast corners, on the
databases of i26:

============  =======  ==========  ============================  ======================
Run           Commit   Jobs        Verdict                       Setup / hold (ps)
============  =======  ==========  ============================  ======================
so_slice_14   7ee3a12  3           SIGNOFF PASS, 30 checks        +10.7 / +4.2 (fast)
so_elig_20    7ee3a12  3           SIGNOFF PASS, 30 checks        +3.5 / +5.8 (fast)
so_top_19     138b45a  11          SIGNOFF PASS, 31 checks        +2.7 / +6.3 (slow)
============  =======  ==========  ============================  ======================

::

  SIGNOFF PASS ats_elig: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ats_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ats_top: 31 passed; not applicable: frozen, antenna, faults

The partitions' shift items equal their func items (hold at the fast
corner 4.2 ps in the slice and 5.8 ps in the eligibility partition, from
the same endpoints), and every recorded figure equals the table of
``runs/signoff.csv`` within the record check's 2%. The top's run took 38
minutes, 2,295 s of it in drc. The top reads the partitions as views,
which did not change, so its figures equal so_top_17's on next3.

The own checks (``make own-checks`` at b9dc7e4, own_14, with flat timing
flat_19) pass scan shift on all 93 chains, flat timing in func and shift
at both corners with every partition budget met (setup +2.7 ps; hold
+6.3 ps slow and +4.2 ps fast), the clock report's budgets but one, the
targets and the four-state reset check, and end ``OPEN (every miss is
listed in signoff/pending)`` on the top registers, 446.4 to 499.6 ps
against 467 to 487 ps, as on next3.
