=========================
Kalij-ATS specification
=========================

Kalij-ATS is the asynchronous traffic shaper of a TSN switch. It shapes the
frames of four 100GbE egress ports to IEEE 802.1Qcr in ASAP7 at 900 MHz (period
1.111 ns). Descriptors and in-band configuration commands arrive on one 80-bit
link from the west. The eligibility partition computes each frame's eligibility
time or discards the frame, and the sorter slice of the frame's egress port
keeps it in a heap ordered by that time. A slice releases its root to the east
once local time reaches it. What is seen at the ports is given in the Kalij-ATS
interface, and this document gives the design behind it, with its floorplan and
clocking.

1 Design
========

1.1 Levels
----------

The design has three levels, named as below in the RTL, the constraints and the
sign-off configuration. The planned cell counts were corrected after the first
synthesis of each level at SORTER_LEVELS = 10, whose counts are given beside
them (standard cells, clock gates and macros, before scan and repair).

=========  ====================  ===========================================  =======  ===========  ======
Level      Instances             Contents                                     Planned  Synthesised  Macros
=========  ====================  ===========================================  =======  ===========  ======
ats_top    (top)                 ingress, decoder, issue, time, output units  8,000    7,682        0
ats_elig   u_elig                eligibility pipeline and its tables          15,000   14,369       13
ats_slice  u_slice0 to u_slice3  heap of 1,023 entries for one egress port    24,000   24,096       8 each
=========  ====================  ===========================================  =======  ===========  ======

The block totals about 119,000 cells and 45 macros. The first plan held 10,000
cells in the top, 19,000 in the eligibility partition and 23,000 in each slice,
121,000 in all. The eligibility partition came out smaller because its tables
are macros and its pipeline holds about 1,560 flops, and the total lies within
2% of the first plan. Slice n serves egress port n. The
slice is instantiated four times without a parameter override, so one hardened
view serves every copy.

1.2 Clock, modes and reset
--------------------------

There is one clock, ``clk``, and one clock domain. Nothing is asynchronous. In
mode func the period is 1.111 ns and ``scan_en`` is held at 0 by case analysis.
In mode shift the period is 10 ns and ``scan_en`` is 1.

``scan_en`` is buffered from its pin to every scan enable and to the test
enable of every ``ats_clock_gate``. It is neither registered nor scanned,
because a registered ``scan_en`` would load chain data during shift and drop
every scan enable at the first 0. The SRAM wrappers hold their enables low
while ``scan_en`` is 1, so shift never reads or writes a table.

``rst_n`` is synchronous and active low, because the kit's scan flops have no
asynchronous reset. It is registered at its pin and once more in each
partition. Every valid bit, credit count, FIFO pointer, heap count and counter
has a synchronous reset, and data registers and tables have none. What reset
does at each port is given in Kalij-ATS interface, section 5.

The minimum reset length is 4 cycles. With ``rst_n`` sampled at 0 at edges 1 to
N, the port register takes 0 at edge 1, the top's logic and the partitions'
reset registers at edge 2, and every valid bit in the partitions at edge 3.
Three edges therefore clear the design. The top leaves reset one cycle before
the partitions, at edge N + 2, and that edge must come after edge 3, or the top
would count a partition output that was not yet cleared (a stale ``ins_pop``
adds an insert credit). This holds from N = 2, and the minimum of 4 leaves two
cycles of margin. The first link word after reset reaches the issue register at
edge N + 6 at the earliest, after the partitions have left reset.

2 Data flow
===========

2.1 Ingress and issue
---------------------

A link word is taken by the link port register and written into the 16-word
ingress FIFO (credits in Kalij-ATS interface, section 2.2). The head of the
FIFO moves into the issue register at most once per cycle, and the issue
register drives the eligibility partition. Every word takes an issue slot.
Reads of TOP and SLICE take one too, and the top answers them at the slot's
place in the response stream, so every access stays in link order.

The top holds 8 insert credits for each port, one for each place in that
slice's insert FIFO. A descriptor for port P is issued only while P holds a
credit and spends it at issue. The credit comes back with the slice's
``ins_pop``, or with the partition's ``dsc_valid`` when the frame is discarded
on port P.

A maintenance slot is issued in every cycle in which the FIFO is empty, and is
forced once after 65,536 consecutive cycles without one. The forced slot is the
only exception to one descriptor per cycle, so under unbroken traffic the
partition takes 65,536 descriptors in every 65,537 cycles.

Reads have a fixed latency. With the FIFO empty, a read command on ``ing_data``
in cycle 0 is held by the link port register in cycle 1, the FIFO in cycle 2
and the issue register in cycle 3. It passes E1 to E5 in cycles 4 to 8, and its
response is held by the partition's output register in cycle 9 and by the
top's response register, which is the ``rsp_`` port register, in cycle 10, when
``rsp_valid`` is 1. A descriptor's insert reaches the slice's input register in
cycle 9 in the same way.

2.2 Eligibility pipeline
------------------------

The eligibility partition takes one slot per cycle and never stalls. Its
arithmetic is given in Kalij-ATS interface, section 3.4. The rate is stored as
its inverse, so the division is a pipelined multiplication. The stages are
listed below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
E1     input register, PARAM and BUCKET reads addressed by the scheduler
E2     parameter word out, group read addressed, multiplication first half
E3     group word out, multiplication second half
E4     eligibility time, residence and admission checks, both new times
E5     BUCKET and group writes, insert broadcast or discard
=====  ==================================================================

Descriptors of one scheduler or one group can arrive on consecutive cycles. E4
takes each state field from the result register of the slot ahead when that
slot wrote the same word, else from the youngest slot between read and write
that wrote it, else from the SRAM. Forwarding is done per field, so the group
time and the group limit each come from the youngest older slot that wrote that
field. Configuration and maintenance writes are forwarding sources on the same
terms as descriptor updates, and configuration reads take their data after
forwarding. PARAM needs no forwarding. A write of PARAM is made in its own E1
in place of the read, and the next slot reads the new word one edge later, so
the single-port parameter banks never see a read and a write together.

The group word holds the time in bits 31:0 and the limit in bits 60:32.
GROUP_TIME and GROUP_LIMIT have separate table codes, and each write uses the
regfile's write mask to change only its own field. The pipeline's time update
masks the limit in the same way.

The loop through E4 closes in one cycle. With S the bucket-empty time plus the
length term T, A the larger of the arrival time and the group time plus 1 ns,
and K the length term minus the burst duration, the new bucket-empty time
equals max(S + max(0, K), A + K). K is computed before E4, so the loop holds
one 44-bit addition in parallel with two compares and a select, behind the
forwarding select.

The term plus 1 ns is a deliberate deviation from IEEE 802.1Qcr, which uses the
group time itself. A heap does not keep the order of equal keys, and without it
two frames of one group with equal times could leave out of order. Frames of
one group that the standard makes eligible together therefore leave 1 ns apart.

The admission check keeps a count of the entries held or in flight for each
port. It is raised by each insert broadcast and lowered by each ``taken``
pulse, and a frame whose port count is at 1,023 is discarded, so a full slice
never blocks the other ports.

2.3 Sorter slice
----------------

Each slice keeps a pipelined binary heap of ten levels. A node holds a 46-bit
entry (eligibility time 32 bits, frame handle 14 bits), the frame length, and
the free-place counts of its two child subtrees. The levels are mapped as
below.

=======  =====  =======================  =====================================
Level    Nodes  Storage                  Word
=======  =====  =======================  =====================================
0 to 5   63     flops                    entry, length, child counts
6        64     1R1W 32x46 pair          entry (length and child counts in
                                         flops beside the pair)
7        128    1R1W 64x64 pair          entry, length, child counts (64 bits)
8        256    1R1W 128x64 pair         entry, length, child valid bits (62)
9        512    single-port 256x64 pair  entry, length (60 bits)
=======  =====  =======================  =====================================

The two children of node i sit at address i of the left and right banks, so one
read returns both. An insert steers toward a subtree with room. A node is empty
when its parent's count shows its subtree empty, and the first insert into an
empty node writes the whole word with its child counts set to empty. Heap
storage therefore needs no clearing after reset, and stale SRAM contents are
never read as entries.

An operation enters the root at most once every two cycles. It is an insert
(the head of the insert FIFO), an extract (the root already copied for release)
or, when both are ready, a replace, in which the root leaves and the new entry
sifts down. This sustains one insert and one extract every two cycles. Every
level is one stage of one cycle. The stage of level L compares the two children
read from level L+1 in the cycle before with the carried entry, writes node L
and addresses the read of level L+2.

Because operations are two cycles apart, an operation reads an SRAM level at
the edge at which the operation ahead writes it, and the kit's SRAMs then
return the old word. Each 1R1W level has a one-entry write bypass register that
the compare selects on an address match, so no compare is chained behind
another. The leaf pair has no stage of its own. It is read at the edge that
starts the stage of level 8 and written at the edge that ends it, straight from
that stage's compare, so the single-port leaves see reads and writes on
alternate edges and never both at one edge.

2.4 Release
-----------

A slice compares its root with its time register in every cycle, as a signed
32-bit difference. The root is copied into the release register when it is
valid and not yet copied, the time register is at or past its eligibility time,
the slice holds a release credit, and no operation writes the root in that
cycle. The next slot removes the copied root, alone or as part of a replace.
The copy is blocked while an operation writes the root, because the copy and
the heap's root would part, and the old root would be sent twice while the new
one was lost. The new root is compared in the next cycle. The root stage is
busy in at most one cycle of two, so a due root waits at most one extra cycle.

The release path has four registers. Counted from the edge that samples a due
``tod`` value, the frame moves as below, which gives the latency of Kalij-ATS
interface, section 4.2.

====  ======================  ==============================================
Edge  Register                Work in the following cycle
====  ======================  ==============================================
1     ``tod`` port register   drives the time registers of every partition
2     slice time register     root compare
3     slice release register  drives the east output register directly
4     east output register    ``relN_valid`` is 1
====  ======================  ==============================================

When the compare cycle is blocked, edges 3 and 4 move one edge later. The east
output unit of each channel holds the output register and a 4-entry skid
buffer, and returns a credit to its slice for each frame that leaves it. The
slice starts with 5 credits.

``relN_ready`` is not registered at its pin. It drives the load of the output
register and the read of the skid buffer directly, so the register advances at
exactly the edge at which the receiver takes the frame. A registered
``relN_ready`` would act one cycle late, and frames would be sent twice or lost
(Kalij-ATS interface, section 4.3).

2.5 Time range
--------------

Times are 32-bit ns values compared as signed differences modulo 2^32 ns, which
is exact while two times lie within 2^31 ns of each other. Every time that the
design holds stays within that range of local time, provided that burst
durations and residence limits lie below 2^29 ns (their fields are 29 bits
wide), every burst covers the largest frame of its scheduler (burst >= T),
egress takes every frame less than 2^29 ns after its eligibility time, and
every arrival time lies within 2^29 ns of local time when its descriptor is
issued. The software, the egress queue managers and the ingress pipelines must
keep these bounds.

With t the local time and the symbols of Kalij-ATS interface, section 3.4, the
bounds follow in steps.

#. A maintenance slot comes at least once in every 65,537 cycles, so all
   1,152 state words are visited within 1,152 x 65,537 = 75,498,624 cycles.
   That is 83.9 ms, below 2^27 ns (134.2 ms) and 2^29 ns (536.9 ms).
#. An admitted frame has E <= a + R < t + 2^30. With the burst covering the
   frame, K <= 0 and the new bucket-empty time is at most E, so every
   written bucket-empty or group time lies less than 2^30 ns ahead of t.
#. A stored time more than 2^30 ns behind t is raised to t - 2^30 at its
   next visit, so none lies more than 2^30 + 2^27 ns behind t.
#. A heap entry lies less than 2^30 ns ahead of t when inserted and less
   than 2^29 ns behind t when it leaves.
#. A raise changes no result. A later descriptor has a > t - 2^29, while a
   stored B or G, raised or not, lies at or below t - 2^30. Then B + T < A
   and B < A - burst, so E = A and the new bucket-empty time is A + K
   either way, and G + 1 < a, so A = a either way.

3 Memories
==========

All 45 macros are the kit's fake SRAMs, listed below with their LEF sizes.

=====================  ===================  =============  ===========
Use                    Macro                Size (um)      Count
=====================  ===================  =============  ===========
PARAM, 1,024 words     fakeram_256x64       16.72 x 42.00  4
BUCKET, 1,024 words    fakeregfile_128x64   8.36 x 33.60   8
group word, 128 words  fakeregfile_128x64   8.36 x 33.60   1
heap level 6           fakeregfile_32x46    6.08 x 16.80   2 per slice
heap level 7           fakeregfile_64x64    8.36 x 28.00   2 per slice
heap level 8           fakeregfile_128x64   8.36 x 33.60   2 per slice
heap level 9           fakeram_256x64       16.72 x 42.00  2 per slice
=====================  ===================  =============  ===========

Every macro sits behind ``ats_sram_1r1w`` or ``ats_sram_1rw``, and every clock
gate behind ``ats_clock_gate``. The regfile models shipped with the kit have
the wrong ports, so the project keeps its own models with exactly the LEF's
pins. A read of a word written at the same edge returns the old word. The
Liberty views are typical only, so their 218 ps clock to output and 50 ps setup
and hold carry a 10% derate, and every figure that rests on them is marked as
an estimate.

4 Sizing parameter
==================

``SORTER_LEVELS`` in ``ats_pkg`` sets the heap depth at 2^levels - 1 entries,
within the accepted range of 9 to 11. The planned value is 10, the only depth
that maps exactly onto the macros of section 3. The six flop levels are fixed,
so the parameter moves macro area far more than cell count. The memory map sits
in one wrapper so that trial synthesis can take each value, which compare as
below.

=====  =======  =========  =======  ================  =============
Value  Entries  Macros     Macros   Slice macro area  Heap storage
                per slice  in all   (um2)             flops
=====  =======  =========  =======  ================  =============
9      511      6          37       1,234             about 5,400
10     1,023    8          45       2,639             about 5,700
11     2,047    14         69       5,167             about 6,700
=====  =======  =========  =======  ================  =============

At 9 the leaf pair is dropped, and the 128x64 pair becomes the leaves with the
leaf timing of section 2.3. At 11 the leaves take two 256x64 per bank and level
9 two 128x64 per bank. The child counts of level 7 then grow to 6 bits and its
word to 66 bits, so those counts move to 768 flops beside the pair, and a slice
needs more than 20 scan chains. The admission limit and the width of
``occupancy`` follow the depth.

5 Floorplan
===========

5.1 Outlines
------------

The partitions are sized from their flops, at 0.36 um2 a scan flop, and their
other cells at 0.08 um2. Clock tree, hold and repair add 10%. Utilization is
the area of standard cells (fill and decap aside) and macros over the core
area, measured on the routed layout. These first outlines are derived again
from the first synthesis.

=========  =====  ======  =========  ==========  ====  ======  ===========
Level      Flops  Other   Cell area  Macro area  Util  Core    First
                  cells   (um2)      (um2)             (um2)   outline (um)
=========  =====  ======  =========  ==========  ====  ======  ===========
ats_slice  7,200  15,800  4,240      2,639       54%   12,740  136 x 94
ats_elig   2,000  17,000  2,290      5,337       52%   14,667  78 x 188
=========  =====  ======  =========  ==========  ====  ======  ===========

A slice holds about 5,700 flops of heap storage and 1,500 of pipeline, bypass
and FIFOs. Its outline of 12,784 um2 gives 53.8% at the estimate.

The outlines are derived again from the routed areas of the first full pass.
The routed eligibility partition holds 2,126.8 um2 of cells (fill and decap
aside) and 5,337.0 um2 of macros in a core of 14,482.7 um2, which the
sign-off command measures at 52.1% with the taps. At 52% the core would be
14,510 um2, 27 um2 or 0.2% more, about 1.3 rows of cells across its width.
The project's own check, which leaves taps out as well, measures 51.5%. The
outline of 75.168 x 196.56 um is kept for now.

The routed slice (run ``route_3``) holds 5,187 um2 of cells (fill, decap and
taps aside) and 2,639 um2 of macros in a core of 146.664 x 97.2 um
(14,256 um2): 54.9%, over its 54%. At 54% its core must hold 7,826 / 0.54 =
14,493 um2, 237 um2 or 1.7% more. By the project's own check the routed
eligibility partition of ``route_4`` needs (2,107 + 5,337) / 0.52 = 14,315 um2
of core.

The top fixes the rest. Its height is two slices and the spine, and also
u_elig and the south channel; its width is the strips above, and is twice
its height; no channel may pass 12 um. Widening the slices alone, to
149.1 um of core, makes the top 421.6 um wide and so 210.8 um high, which
leaves a 14.2 um south channel. The outlines are therefore derived
together, with the spine and the south channel kept at 11.88 um, heights in
even numbers of 0.27 um rows and partition widths in whole 0.432 um steps,
as the floorplans place them. The slice has 5,187 + 2,639 um2 and the
eligibility partition 2,107 + 5,337 um2 of cells and macros:

=========  ===============  ================  ======================
Level      Core (um)        Outline (um)      Utilization at the
                                              routed areas above
=========  ===============  ================  ======================
ats_slice  148.392 x 97.74  149.472 x 98.82   53.96%
ats_elig   73.224 x 196.56  74.304 x 197.64   51.72%
ats_top    --               419.04 x 209.52   2:1
=========  ===============  ================  ======================

The top's width, 419.04 um, is then 12 + 74.304 + 12 + 149.472 + 12 +
149.472 + 9.792 um: the east region loses 0.208 um. The next layout of every
level takes these outlines; the layouts of this pass keep theirs.

The third layout (run ``route_6``) was built on these outlines. Its
eligibility partition measures 51.4% by the project's own check, but the
slice holds 5,229 um2 of cells, 42 um2 more than ``route_3``, because the
tree's branch balance adds delay stages and taps and its hold repair adds
buffers, and measures 54.2%. At 54% with this cell area the slice's core
must hold 14,570 um2, 66 um2 more than its 14,504 um2. One more 0.432 um
step of width and two more rows give a core of 148.824 x 98.28 um
(14,626 um2, 53.8%). The two slices then make the top 0.54 um higher, which
its 2:1 outline and the 12 um limit on the spine and the south channel
carry as follows.

=========  ==================  ======================================
Level      Outline (um)        Effect
=========  ==================  ======================================
ats_slice  149.904 x 99.36     53.8% at the cell area of ``route_6``
ats_elig   74.304 x 198.18     two more rows, south channel 11.58 um
ats_top    420.12 x 210.06     spine 11.34 um, east region 10.208 um
=========  ==================  ======================================

The fourth layout (run ``route_7``) is built on these outlines. Their die
areas, 14,894, 14,726 and 88,250 um2, lie within the goals of 15,066, 14,979
and 89,553 um2. The routed slice holds 5,218 um2 of cells and measures 53.7%
by the project's own check, and the eligibility partition 51.3%. The top
places u_elig with an 11.712 um south channel, and its east region is
10.200 um wide.

The delivered top outline is a 2:1 rectangle of 420.12 x 210.06 um. Its
width is the sum of the strips below, from west to east, and its height is
half the width.

=================  =======  ====================================================
Strip              um       Contents
=================  =======  ====================================================
west region        12.000   link port registers, ingress FIFO, decoder, issue
u_elig             74.304   eligibility partition (198.18 um high) above the
                            south channel
channel            11.904   meets u_elig's east edge at the spine's west end
west slice column  149.904  u_slice0 north of the spine, u_slice2 south
channel            11.904   clock and time entry at its north end
east slice column  149.904  u_slice1 north of the spine, u_slice3 south
east region        10.200   output units
=================  =======  ====================================================

The height left beside two slices forms the spine, 11.34 um, which carries
the insert broadcast, time, releases, credits and status. The height left
under u_elig forms the south channel. Slices 2 and 3 are mirrored about the X
axis. Over a partition the top has only M7, which runs north to south, so the
south channel is the only route from the west region to the rest of the top.
Channels are at most 12 um wide.

5.2 Macros and pins
-------------------

The kit's SRAMs have all their pins on the west edge on M4 and block M1 to M4,
so every pin edge faces logic or a pin channel. Inside a slice the four macro
pairs stand in level order along the edge away from the spine, the 32x46 pair
nearest the flop levels. The banks of a pair are placed MY (west) and R0
(east), with their pins facing a shared channel about 6 um wide that holds that
level's stage logic and the hold buffers of its inputs, because the stage of
level L touches the SRAMs of levels L, L+1 and L+2. The flop levels and control
sit along the spine edge with the slice's pins.

In the eligibility partition the four parameter banks stand in a column along
the west edge, placed MY so that their pins face east. The nine regfiles stand
in two columns along the east edge, the west column MY and the east column R0,
facing a pin channel between them. A gap in the columns at the spine lets the
partition's pins through.

Each partition has its pins on its spine edge and its clock pin at the middle
of that edge. At the top, ``ing_`` enters along the west region and ``rel``
leaves along the east region. ``clk``, ``rst_n`` and ``tod`` enter at the north
end of the channel between the slice columns, and ``dsc_``, ``rsp_`` and
``scan_`` leave at the south ends of the channels.

5.3 Routed layouts
------------------

The routed levels are shown below, reduced from the flow's pictures by
``make readme-image`` and ``make partition-images``: the top of release 1.1
and the partitions' next layouts.

.. figure:: images/ats_top_routed.png
   :alt: routed top level

   The routed top of release 1.1 (run trim_eco_3, signed off in
   so_top_14), with u_elig at the west above the south channel, the four
   slices around the spine, and the top's cells in the west and east
   regions, the spine and the channels.

.. figure:: images/ats_slice_routed.png
   :alt: routed sorter slice

   The routed slice of build next2 (signed off in so_slice_13),
   with its pins on the south edge, which faces the spine, and its four
   SRAM pairs along the north edge.

.. figure:: images/ats_elig_routed.png
   :alt: routed eligibility partition

   The routed eligibility partition of build next2 (signed off in
   so_elig_19), with the parameter banks along the west edge, the
   regfiles in two columns along the east edge and the pins on the east
   edge.

6 Clock tree
============

One tree from ``clk`` reaches every flop and SRAM clock pin. Its latencies are
budgeted at the slow corner as below. Skew is the spread of clock arrival over
every sink of the flat design, reported without and with the 5% derates.

=================================  ===========================================
Segment                            Budget
=================================  ===========================================
partition clock pin to its sinks   232 ps, both partition types within 10 ps,
                                   spread inside each within 40 ps
``clk`` edge to partition pins     245 ps within 10 ps, on a common trunk
``clk`` port to the top's sinks    477 ps within 20 ps
any sink from ``clk``              at most 595 ps
flat skew                          at most 100 ps without derates, reported
                                   beside the derated figure
=================================  ===========================================

The first plan gave 220 ps to each of the two upper segments. The slice's
tree needs 232 ps, because its 147 clock gates take a level of their own,
and the eligibility partition is padded to match. The top's trunk crosses
the south channel and the spine to five pins up to 200 um apart, and its
second layout delivered them at 241.0 to 248.3 ps (run ``top_final_3``,
global route), so the pins are budgeted at 245 ps. Both partitions' SDCs
carry that figure as the clock's source latency (``top_clock_delay``). Their
port budgets count from the mean arrival at their own registers, so they
do not change with it. A source latency counts from the clock edge, so the
pin figure includes the boundary driver of ``clk`` (9.6 ps at the slow
corner), which the insertion and skew figures leave out. The top's own
registers are aimed at 245 + 232 = 477 ps, inside the partitions' sink
window.

Within these segments a partition sink arrives between 240 + 212 = 452 ps
and 250 + 252 = 502 ps, and a top sink between 467 and 487 ps. Insertion is
then at most 502 ps and skew 50 ps. With 5% derates over the whole path the
sinks span 429 to 527 ps, a skew of 98 ps, which is reported beside the
target.

Each partition builds its tree to 232 ps on estimated wires, and the faster
partition type is padded at its root. SRAM clock pins are taken off the tool's
macro tree and hung on the register tree, because the tool otherwise clocks
them well before the flops. Clock wires are estimated with M5 resistance. The
route moves the slice's branches apart by up to 24 ps more than the estimate
shows, so each partition's ECO stage trims its routed branches by Vt swaps on
their own cells, which change no wire, until the spread over its sinks no
longer shrinks (run record "Clock tree: branch trims and a calibrated aim").

The top aims its taps, clock gate taps and partition pins on global-route
arrivals, corrected by the error that the last routed top showed at each of
them (``flow/ats_top/clock_corrections.tcl``). Its leaves are aimed at 477 ps
and the partition pins at 245 ps. After padding it routes the padded tree
again and moves each tap that lies more than half a pad stage off the aim.

The tree stage's aims land up to 25 ps off after the route (run record
"Clock tree: branch trims and a calibrated aim"), because its corrections
were written from a new global route of the repaired release top, which
differs from the routes that the detailed router follows (run record "Top:
ECO trims in the clock report's frame (next3)", section 4). The top's ECO stage therefore trims each partition pin towards 245
ps, read as the clock report reads it, and moves each region tap and clock
gate tap towards 477 ps, by swaps among LVT, RVT and SLVT on their own
branches, which move no wire (run record "Top: ECO trims in the clock
report's frame (next3)"). Before the trims the west pins lay at 261.4 to
264.4 ps and the taps' register means at 464.6 to 502.1 ps.

The routed block delivers the figures below (clock report of run 62934e4,
build next3; slow corner without derates unless marked):

=================================  ==========================================
Segment                            Delivered
=================================  ==========================================
``clk`` edge to partition pins     245.7 to 247.2 ps, 1.5 ps apart
partition sinks from the edge      458.0 to 500.6 ps
spread inside each partition       33.6 ps (slices), 25.4 ps (``u_elig``)
partition types' mean insertion    236.5 and 235.0 ps, 1.5 ps apart
top registers from the edge        446.4 to 499.6 ps
``clk`` port to any sink           498.5 ps, 523.4 ps with derates
flat skew                          59.7 ps (106.6 ps derated), fast 57.6 ps
                                   (86.8 ps derated)
=================================  ==========================================

Every budget of the first table is met but the top's registers, which
miss the 467 to 487 ps window: the 50 registers below ``clock_tap_middle``
spread over 39 ps from the leaf branches below that tap, and the window
is asked of the tree stage, before any trim (``signoff/pending``:
``clock_top_registers``, with four attempts).

The slice's SRAM path sets the period. Read data passes the bypass select,
three 32-bit compares and the entry select to the next level's read address and
this level's write data. Its budget is derived below.

===================================================  ======
Item                                                 ps
===================================================  ======
clock period                                         1,111
SRAM clock to output, 218 ps with 10% derate         -240
SRAM setup, 50 ps with 10% derate                    -55
setup uncertainty                                    -35
5% derates on 232 ps of unshared tree at each end    -23
spread inside the slice                              -40
left for logic and wires, budgeted as 715 ps         718
===================================================  ======

7 Power
=======

Each partition carries VDD and VSS on the M1 and M2 rails with straps on M5 and
M6, and has its power pins on M6. The top adds a mesh on M8 and M9 that joins
each partition through M7, and fills its channels with the partitions' lower
grid. It is fed from bumps over the die at a 40 um pitch per rail, which the IR
analysis takes as feed points. Partitions route signals on M1 to M6 and the top
on M1 to M7.

Static IR drop is shared out between the levels because their drops add. Each
partition is held to 1% of the supply and the top to 2% (7.0 mV and 14.0 mV
of the 0.70 V at which static drop is analysed),
with each SRAM counted at 1.5 mW (12 mW in a slice, 19.5 mW in the eligibility
partition).

8 Test
======

Every flop is scanned, and every register with an enable is clock gated through
``ats_clock_gate``. Chains hold at most 400 flops and are stitched by location
inside each level. Each partition declares its scan ports in its RTL, and every
chain has its own top scan ports. The 93 chains are planned as below, and their
count is fixed after the first synthesis.

====================  ======  ==========================  ===============
Level                 Chains  ``scan_in``, ``scan_out``   Flops per chain
====================  ======  ==========================  ===============
u_slice0 to u_slice3  20      0-19, 20-39, 40-59, 60-79   about 360
u_elig                6       80-85                       about 333
top                   7       86-92                       at most 400
====================  ======  ==========================  ===============

9 Timing
========

Setup closes at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV in both
modes. Setup uncertainty is 35 ps and hold uncertainty 8 ps. Two paths set the
clock: the slice's SRAM path (section 6) and the E4 loop (section 2.2).

The top's port budgets are listed below as delays outside the block, counted
from the mean clock arrival at the top's registers. Minimum input and output
delays are 0 ns. Inputs are driven by a BUFx2_ASAP7_75t_R and each output is
loaded with 3 fF.

===================  =====  =====  ==========  ===========
Interface            Edge   Mode   Input (ns)  Output (ns)
===================  =====  =====  ==========  ===========
``ing_``             west   func   0.722       0.722
``rel``              east   func   0.500       0.500
``dsc_``, ``rsp_``   south  func               0.556
``tod``, ``rst_n``   north  func   0.444
``scan_``            south  shift  4.0         4.0
===================  =====  =====  ==========  ===========

The west port leaves about 300 ps inside the top, so its registers must sit at
the pins. ``relN_ready`` has 576 ps from its pin to the output register and
skid buffer of its channel, in the 10 um east region.

Partition ports are registered on both sides, except that the ``tod`` port
register and the slices' release registers reach their far-side registers
directly. Each partition's constraints give its inputs and outputs a maximum
delay of 60% of the period outside the partition, a minimum input delay of 20
ps, a minimum output delay of -20 ps, and a source latency equal to the top's
clock delay to its clock pin. Hold across the boundary is closed at the top
against those minimums, and flat timing with extracted parasitics across both
levels shows the result.

Flops and clock buffers start from LVT, with RVT and SLVT as repair
choices. SLVT stays at or below 32% of cells, and hold buffers at or below
10% of cell area.

10 RTL freeze
=============

The RTL is frozen at commit 2a15b34, on which the first full pass of every
level to GDS is made. That commit writes one heap-stage compare select as AND-OR,
because synthesis otherwise shared one subtractor between the two child
compares and put them in series on the slice's removal path. Any later RTL
change must give, in its commit message, the report, review item or failing
test that calls for it. Coverage of lines and branches over all bench runs
must stay at or above 90%, and is checked in CI.

Changes after the freeze:

* Module ``ats_elig``: every table write is also gated by the partition's
  ``rst_n`` input, for the failing shift run on the eligibility partition's
  final netlist (design review item P2). When ``scan_en`` falls, every
  register holds chain data, the write enables too, and the partition's own
  reset register takes ``rst_n`` only one edge later. The shift protocol
  (Kalij-ATS interface, section 5) now also asks for ``rst_n`` at 0 from
  the last shift cycle on.
