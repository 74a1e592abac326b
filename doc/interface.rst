=========================
Kalij-ATS interface
=========================

Kalij-ATS has one clock, ``clk``, and one clock domain. Every signal port but
``scan_en`` is sampled or driven by a register of the top next to its pin,
with the exception of ``relN_ready`` (section 4.3). All times on the ports
are in nanoseconds, modulo 2^32. Field positions below are bit positions of
the named bus, and the constants behind them stand in the package ``ats_pkg``.

1 Top ports
===========

The top ports are grouped by interface, and each group's prefix is used in
the constraints.

=================  =====  ======  ==========================================
Port               Dir    Width   Function
=================  =====  ======  ==========================================
clk                in     1       clock, 900 MHz in mode func
rst_n              in     1       synchronous reset, active low
tod                in     32      local time of day in ns
ing_valid          in     1       a link word is present on ``ing_data``
ing_data           in     80      link word (section 2)
ing_credit         out    1       one pulse returns one link credit
relN_valid         out    1       release channel N (N = 0 to 3) holds a frame
relN_handle        out    14      frame handle
relN_length        out    14      frame length in bytes
relN_ready         in     1       egress queue manager N takes the frame
dsc_valid          out    1       a frame is discarded
dsc_handle         out    14      handle of the discarded frame
rsp_valid          out    1       a read response is present
rsp_data           out    32      read response word
scan_en            in     1       scan shift enable, 1 in mode shift only
scan_in            in     93      scan chain inputs, one per chain
scan_out           out    93      scan chain outputs, one per chain
=================  =====  ======  ==========================================

The discard and response ports have no back-pressure: the receiver must
take a word in every cycle in which the valid bit is 1.

2 Link words
============

2.1 Word kinds
--------------

Bit 79 of a link word gives its kind. A descriptor (bit 79 = 0) carries one
frame. A configuration command (bit 79 = 1) writes or reads one word of a
table.

The descriptor fields are listed below. Bits 78 to 72 must be 0 and are
ignored.

=========  ==========  ===========================================
Bits       Field       Meaning
=========  ==========  ===========================================
71:62      scheduler   scheduler instance, 0 to 1,023
61:60      port        egress port, 0 to 3
59:46      length      frame length in bytes
45:32      handle      frame handle, returned on ``rel`` or ``dsc``;
                       any value, also one already in flight
31:0       arrival     arrival time in ns
=========  ==========  ===========================================

The configuration command fields are listed below.

=========  ==========  ===========================================
Bits       Field       Meaning
=========  ==========  ===========================================
78         read        1 reads, 0 writes
77:75      table       table code (section 3)
74         half        for a read, 0 returns bits 31:0, 1 bits 63:32
73:64      address     word address within the table
63:0       data        write data; ignored by a read
=========  ==========  ===========================================

2.2 Credits
-----------

The link is credit based, with 16 credits. The sender may put a word on
``ing_data`` with ``ing_valid`` = 1 only while it holds a credit, and spends
one credit on each word. The block returns one credit with each cycle in
which ``ing_credit`` is 1, and the sender may spend it from the next cycle
on.

While ``rst_n`` is 0 the sender holds no credits and ignores ``ing_credit``,
which is 0 from the second cycle after ``rst_n`` is first sampled as 0
(section 5).
In the 16 cycles that start with the second cycle after the first cycle in
which ``rst_n`` is sampled as 1, ``ing_credit`` is 1, and the sender then
holds all 16 credits. Afterwards the block returns one credit for each word
that leaves its ingress FIFO. A credit pulse is returned at most 12 cycles
after the word's slot in the FIFO is freed, and the 16 words of the FIFO
cover a credit round trip of up to 12 cycles at one word per cycle.

A word that arrives while the sender holds no credit, as counted by the
block, is dropped and increments the register DROPPED (section 3.5). It
changes no other state. Words that arrive while ``rst_n`` is 0, or in the
first cycle in which it is 1, are ignored and are not counted. A word in the
cycle after that arrives before any credit and is dropped and counted.

2.3 Issue order
---------------

Words leave the ingress FIFO in arrival order, at most one per cycle. A
descriptor for port P leaves only while port P holds an insert credit, so a
descriptor whose slice is busy stalls every word behind it. Every table
access takes effect in link order, relative to every descriptor and every
other access, on every table (section 3.6).

A maintenance slot takes the place of a word in every cycle in which the
FIFO is empty, and once after every 65,536 consecutive cycles that carried
no maintenance slot. The forced slot is the only cycle in which a waiting
descriptor is held back with its insert credit available.

3 Configuration tables and registers
====================================

3.1 Table codes
---------------

The table codes are listed below. A write to a read-only table, or to a
reserved code, is ignored. A read of a reserved code, or of an address
beyond a table's size, returns 0. A read returns exactly one response word.

======  ===============  =======  =====  ====================================
Code    Table            Words    R/W    Word
======  ===============  =======  =====  ====================================
0       PARAM            1,024    R/W    scheduler parameters (3.2)
1       BUCKET           1,024    R/W    bucket-empty time, 44 bits (3.3)
2       GROUP_TIME       128      R/W    group eligibility time, 32 bits
3       GROUP_LIMIT      128      R/W    group maximum residence time, 29 bits
4       TOP              2        R      top registers (3.5)
5       SLICE            4        R      slice occupancy (3.5)
6, 7    reserved         0        none
======  ===============  =======  =====  ====================================

The address of a table smaller than 1,024 words is taken from its low bits
only where the table covers the whole range. For GROUP_TIME and GROUP_LIMIT
an address of 128 or above reads 0 and is not written.

3.2 Scheduler parameters
------------------------

Each scheduler has one 64-bit parameter word, with the fields below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
27:0       rate_inv     inverse committed rate, ns per byte, unsigned Q16.12
56:28      burst        burst duration (committed burst over rate), ns
63:57      group        scheduler group, 0 to 127
=========  ===========  =====================================================

The specification requires ``burst`` to be below 2^29 ns and at least
``rate_inv`` times the largest frame length that the scheduler carries.

3.3 State words
---------------

The bucket-empty time is a 44-bit unsigned Q32.12 value in ns, modulo 2^32
ns. A write of BUCKET takes bits 43:0 of the data. A read with half = 0
returns bits 31:0, and with half = 1 returns bits 43:32 in bits 11:0 of the
response and zeros above.

GROUP_TIME holds a whole number of ns, taken from and returned in bits 31:0.
GROUP_LIMIT holds the maximum residence time in ns, taken from and returned
in bits 28:0. The two share one stored word, but a write of either changes
only its own field, so software can change a limit while the group carries
traffic. Reads of GROUP_TIME and GROUP_LIMIT with half = 1 return 0.

The tables are not cleared by reset and keep their contents through reset
and through shift. Their contents after power-up are undefined, so software
must write every word that traffic will use.

3.4 Eligibility arithmetic
--------------------------

For a descriptor of scheduler s with length L and arrival time a, the
partition reads the parameter word of s, its bucket-empty time B, the group
g of s, and the group's time G and limit R. With all sums modulo 2^32 ns and
all maxima taken as signed differences modulo 2^32 ns, it computes:

=========  ==========================================================  =======
Term       Definition                                                   Format
=========  ==========================================================  =======
T          L x rate_inv                                                 Q32.12
S          B + T (scheduler eligibility time)                           Q32.12
A          max(a, G + 1)                                                whole
E          max(A, S) (eligibility time)                                 Q32.12
K          T - burst                                                    Q32.12
B'         max(S + max(0, K), A + K) (new bucket-empty time)            Q32.12
E_ns       E rounded up to a whole ns                                   whole
=========  ==========================================================  =======

T keeps bits 43:0 of the product. K is a signed Q32.12 value, and max(0, K)
takes its sign. The frame is discarded when E > a + R (residence discard),
or when its port would otherwise hold more than 1,023 entries, by the count
of section 3.7 (admission discard). A discarded frame leaves on ``dsc_`` and
changes no state. Otherwise the partition writes B' to BUCKET[s] and E_ns to
GROUP_TIME[g], and inserts the entry (E_ns, handle, length) into the slice of
its port.

The term G + 1 departs from IEEE 802.1Qcr, which uses G. It gives every
frame of a group an eligibility time at least 1 ns later than the one
before, because a heap does not keep the order of equal keys. The group's
frames are then released in arrival order.

Maintenance slots keep stored times within range of local time. Each slot
visits the next of the 1,152 state words (BUCKET 0 to 1,023, then
GROUP_TIME 0 to 127, then again from BUCKET 0). Reset sets the pointer to
BUCKET 0, which the maintenance slot in cycle r + 3 (section 5), the first
slot after reset, visits. A time older than local time minus 2^30 ns, with
local time the ``tod`` sampled at the edge that ends cycle s + 1 for the
slot of cycle s, by signed difference, is raised to that value with a zero
fraction. The specification requires every burst duration and residence limit
to stay below 2^29 ns, every frame to be taken on ``rel`` less than 2^29 ns
after its E_ns, and every arrival time to lie within 2^29 ns of local time
when its descriptor is issued. Under these bounds a maintenance write changes
no eligibility result.

3.5 Registers
-------------

The top and slice registers are read-only 32-bit counters.

======  ========  =========  ==============================================
Table   Address   Name       Content
======  ========  =========  ==============================================
TOP     0         DROPPED    link words dropped for lack of a credit
TOP     1         DISCARDS   frames sent on ``dsc_`` since reset
SLICE   N         OCCUPANCY  entries held in slice N's heap, 0 to 1,023
======  ========  =========  ==============================================

Counters are cleared by reset and wrap at 2^32. A read with half = 1
returns 0. A register read is served in its issue slot, which is the third
cycle after its word is on ``ing_data`` when the FIFO is empty (cycle s).
DROPPED then counts the words dropped at the pins up to cycle s - 2,
DISCARDS the cycles with ``dsc_valid`` = 1 up to cycle s - 1, and OCCUPANCY
gives the slice's count in cycle s, which takes in the root slots up to
cycle s - 1.

3.6 Requests that meet
----------------------

Every access to a table word takes effect in link order, whether the second
request follows in the next slot or later, and whatever maintenance or empty
slots lie between. The outcomes where requests meet on one word or resource
are listed below.

========================================================  ===============================================
Case                                                      Outcome
========================================================  ===============================================
write of PARAM[s], then a descriptor of s                 the descriptor uses the new word, its group
                                                          included
write of BUCKET[s], then a descriptor of s                the descriptor starts from the written time
descriptor of s, then write of BUCKET[s]                  the write wins, and the descriptor's update is
                                                          lost
write of GROUP_TIME[g], then a descriptor of group g      the descriptor starts from the written time
descriptor of group g, then write of GROUP_TIME[g]        the write wins
write of GROUP_LIMIT[g], then a descriptor of group g     the descriptor uses the new limit, and the
                                                          group time is unchanged
descriptor of group g, then write of GROUP_LIMIT[g]       the descriptor uses the old limit, and both its
                                                          time update and the new limit are kept
two descriptors of one scheduler or of one group          the second sees the first's update, or the old
                                                          word after a discard
write of a table word, then a read of it                  the read returns the written value
read of a table word, then a write of it                  the read returns the value before the write
descriptor of s, then read of BUCKET[s]                   the read returns B', or the old time after a
                                                          discard
maintenance slot and any other slot on one word           link order, and the maintenance slot takes the
                                                          word as it stands
read of a TOP or SLICE register in the cycle it changes   the value before the change (section 3.5)
insert and removal at one root slot of a slice            one replace (section 4.1)
admission check and a removal in the port's slice         the removal frees a place only when it is 3 or
                                                          more cycles ahead of the check (section 3.7)
two frames of one port with equal E_ns                    released in either order
write to TOP or SLICE                                     ignored
========================================================  ===============================================

At most one word is issued per cycle, so two link words never meet at the
partition's input. Inside the pipeline a write and a later read of one word
can reach the table at the same edge: a BUCKET read 4 slots after the write,
or a group word read 3 slots after it. The read then takes the written word,
as the table gives. PARAM is read and written in the same stage, one slot a
cycle, so its accesses never meet.

Read responses leave on ``rsp_`` in command order, one word per read,
whatever the traffic around them. With the FIFO empty, ``rsp_valid`` is 1
exactly 10 cycles after the command's word is on ``ing_data``, and a
descriptor's insert reaches its slice 9 cycles after its word.

3.7 Admission count
-------------------

The eligibility partition counts, for each port, the entries that the port's
slice holds in its heap or insert FIFO or that are on their way to it. A
descriptor for port P whose issue slot is cycle c (the cycle in which
``iss_valid`` is 1 at the partition, section 6) is checked at stage E4, in
cycle c + 4, against the count

    N = A - R

where A is the number of descriptors for P admitted in issue slots before
cycle c, the slot directly ahead included, and R is the number of entries
that slice P removed from its heap in cycle c + 1 or earlier. Both count
from the end of reset. The descriptor is discarded when N is 1,023, that is,
when the port would otherwise hold more than 1,023 entries. N never exceeds
1,023.

A removal from slice P's heap in cycle r counts for the descriptor as
listed below.

=====================  ====================================================
Removal in cycle r     Effect on the check in cycle c + 4
=====================  ====================================================
c + 1 or earlier       the entry's place is free
c + 2 to c + 4         the entry is still counted
c + 5 or later         the entry is still counted (the removal follows the
                       check)
=====================  ====================================================

A removal in the cycle of the check, or in either of the two cycles before
it, therefore frees no place for that descriptor, which is discarded if N
was 1,023. The slice shows each removal on ``taken`` in the next cycle, and
the partition registers ``taken`` before its count takes it. Because the
count lags the removals and takes every admitted slot at once, N is never
below the number of entries actually held and in flight, and a slice never
receives more than 1,023.

A slice removes an entry in its first root slot (section 4.1) after copying
the entry into its release register, one or two cycles after the copy. At the top's ports
the check lies 3 cycles before the cycle in which the descriptor's
``dsc_valid`` is 1 when it is discarded. A frame that goes from the release
register straight to its channel's output register was removed in the cycle
in which ``relN_valid`` first shows it, or in the cycle before, and a frame
that waited in the skid buffer was removed earlier. OCCUPANCY (section 3.5)
counts the heap alone, including a root copied for release and not yet
removed.

4 Release and discard
=====================

4.1 Release order
-----------------

Each slice holds up to 1,023 entries of its port and releases the entry
with the smallest eligibility time first, comparing times as signed
differences modulo 2^32 ns. A slice releases an entry once local time, as
given by ``tod``, reaches the entry's E_ns, and never before. Entries whose
times are equal leave in either order. The order holds among entries that
are held in the heap. An entry whose insert reaches the slice while an
earlier-inserted due root is being copied for release may leave after that
root, even when its own time is smaller.

A slice's root takes one operation every two cycles, in cycles r + 3, r + 5
and so on after a reset (section 5). When an insert and the
removal of a copied root are both ready for one root slot, they are done as
one replace: the copied root leaves, the new entry sifts down, and OCCUPANCY
does not change. The slice then pulses ``ins_pop`` and ``taken`` in the same
cycle (section 6). No root is copied in a cycle in which a slot writes the
root, and the new root is compared from the cycle after the slot.

4.2 Release latency
-------------------

The release latency is counted in clock edges, from the edge that samples a
``tod`` value at or past an entry's E_ns to the edge at which ``relN_valid``
shows that entry for the first time. With the entry already at the root,
the slice's output free and ``relN_ready`` at 1, the latency is 4 edges:

=====  ==========================================
Edge   Register that takes the frame
=====  ==========================================
1      ``tod`` port register
2      slice time register (the compare follows)
3      slice release register
4      east output register (``relN_valid`` is 1)
=====  ==========================================

When the slot ahead changed the root, or wrote it in the cycle of the
compare, the latency is one edge more. The receiver samples ``relN_valid``
at the following edge, so it sees the entry 5 or 6 edges after ``tod``
showed its time.

4.3 Release handshake
---------------------

A frame is transferred at a rising edge at which ``relN_valid`` and
``relN_ready`` are both 1. ``relN_ready`` is not registered at its pin. It
drives the output register and the skid buffer of channel N directly, so a
frame is taken exactly once and the next frame appears in the following
cycle. While ``relN_ready`` is 0, ``relN_valid``, ``relN_handle`` and
``relN_length`` hold. Each channel buffers 5 frames (the output register
and a 4-entry skid buffer), and a slice releases no entry while its channel
is full. Other channels are not affected.

4.4 Discards
------------

``dsc_valid`` is 1 for one cycle for each discarded frame, with its handle
on ``dsc_handle``. Residence discards and admission discards are not told
apart on the port.

5 Reset and scan
================

``rst_n`` is synchronous and active low. It is registered at its pin, and
each partition registers it once more, so the partitions leave reset one
cycle after the top. The minimum reset length is 4 cycles of ``clk`` with
``rst_n`` sampled at 0, which clears the two register stages and every
pipeline valid bit behind them. In this document, r is the first cycle in
which ``rst_n`` is sampled as 1 after a reset.

From the second cycle after ``rst_n`` is first sampled as 0, until the
first cycle after reset ends, every output valid bit and ``ing_credit`` is
0, and the block accepts no link word. In the first two cycles of reset the
outputs still run: a frame, discard, response or credit shown then is real,
and a frame on ``relN_`` may be taken then. Reset clears the
ingress FIFO, the credit counts, the eligibility pipeline, every slice's
heap, insert FIFO and release register, the output units and the counters.
Frames held in a slice or an output unit are lost without a release or a
discard. The tables keep their contents (section 3.3). A table write is
made only while the eligibility partition's ``rst_n`` is 1, that is, up to
the cycle in which the top's reset register first holds 0: a configuration
write or a bucket or group update that is still in the eligibility pipeline
then is not made.

In mode shift ``scan_en`` is 1, the period is 10 ns, and every flop of the
design lies on one of 93 scan chains of at most 400 flops. ``scan_en`` is
not registered. While it is 1 no table is read or written. A reset of at
least the minimum length is required after shift before traffic, with
``rst_n`` at 0 from the last shift cycle on. When ``scan_en`` falls every
register holds chain data, so the tables keep their contents through shift
only because the eligibility partition gates every table write with its
``rst_n`` input: in the full netlist, the top's reset register lies on a
chain, and the last pattern shifted in must leave it at 0.

6 Partition ports
=================

The partitions' ports are internal to the block and are listed for its
integrators. Each is registered inside the partition, and each output is
driven by a register, except where noted.

The eligibility partition ``ats_elig`` has the ports below.

==================  =====  ======  =============================================
Port                Dir    Width   Function
==================  =====  ======  =============================================
clk                 in     1       clock
rst_n               in     1       reset from the top's port register; it
                                   also gates every table write directly
scan_en             in     1       scan enable, unregistered
scan_in             in     6       scan chain inputs
scan_out            out    6       scan chain outputs
tod                 in     32      local time from the top's port register
iss_valid           in     1       an issue slot carries a word
iss_maint           in     1       the slot is a maintenance slot (with
                                   ``iss_valid`` = 0)
iss_word            in     80      the issued link word
taken               in     4       one pulse per entry removed from slice N,
                                   counted for admission (section 3.7)
ins_valid           out    1       insert broadcast valid
ins_port            out    2       target slice
ins_time            out    32      E_ns
ins_handle          out    14      frame handle
ins_length          out    14      frame length
dsc_valid           out    1       discard
dsc_port            out    2       port of the discarded frame
dsc_handle          out    14      handle of the discarded frame
rsp_valid           out    1       read response
rsp_data            out    32      read response word
==================  =====  ======  =============================================

``rsp_valid`` follows the slot of its read command at ``iss_valid`` by
exactly 6 cycles. ``ins_valid`` and ``dsc_valid`` follow the slot of their
descriptor by exactly 6 cycles as well.

The sorter slice ``ats_slice`` has the ports below.

==================  =====  ======  =============================================
Port                Dir    Width   Function
==================  =====  ======  =============================================
clk                 in     1       clock
rst_n               in     1       reset from the top's port register
scan_en             in     1       scan enable, unregistered
scan_in             in     20      scan chain inputs
scan_out            out    20      scan chain outputs
tod                 in     32      local time from the top's port register
ins_valid           in     1       insert for this slice (broadcast valid and
                                   port decoded in the top)
ins_time            in     32      E_ns
ins_handle          in     14      frame handle
ins_length          in     14      frame length
rel_credit          in     1       one pulse per frame freed in the output unit
ins_pop             out    1       one pulse per entry taken from the insert FIFO
taken               out    1       one pulse per entry removed from the heap,
                                   in the cycle after its root slot
occupancy           out    11      entries held in the heap
rel_valid           out    1       release register valid, one cycle per frame
rel_handle          out    14      frame handle
rel_length          out    14      frame length
==================  =====  ======  =============================================

The release register drives the top's output register directly, without a
register on the top's side. ``rel_valid`` is 1 for exactly one cycle per
frame, and the top always has room for it because the slice holds 5
credits and spends one on each release. The top's ``tod`` port register
drives the slices' and the partition's time registers directly.
