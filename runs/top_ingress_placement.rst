==========================================
Top placement: ingress FIFO east of u_elig
==========================================

The routed top misses setup by 748.3 ps after extraction, where its clock
tree and repair had left it at -1.4 ps on placement parasitics. This run
moved the ingress FIFO's placement and was judged at global route only,
in a scratch build with 3 threads, on the partitions' views of this pass.
The routed top of this pass predates the change (``flow/ats_top/place.tcl``
at commit c2ca0f6 and earlier).

1 Cause
=======

The worst path leaves the FIFO storage in the west region and crosses
u_elig three times before it reaches ``u_issue``. Over u_elig the top has
only M7, which runs north to south, so each crossing is routed round the
south channel, about 300 um where placement assumed 90 um::

   u_ingress.g_entry[8].stored[70]/QN                     653.0
   place2773/Y  BUFx2 56.09 fF, slew 369.6               757.5  (west, x 9.6)
   _08132_/B    NAND2, slew 574.5, +161.6 wire           919.1  (x 93.6)
   _08133_/B    OA211, slew 667.5, +217.5 wire          1290.3  (west, x 8.8)
   _11910_/C    OR4,   slew 659.2, +215.5 wire          2093.2  (x 90.3)
   u_issue.local_occupancy[0]/D                         2371.5  slack -801.1

Placement had put 1,151 of the FIFO's storage flops in the west region,
its read pointer east of u_elig, and split the 16:1 read multiplexer across
both sides.

2 Change
========

Only the link's port registers must stay at the west pins. During global
placement, every cell between a link pin and its register (165 cells) is
held at the corner of the south channel and the channel east of u_elig,
where their wires reach the rest of the top, and the nets among them are
kept from repair. After global placement the cells go back to their pins,
and any other cell left over u_elig or in the west region is moved past
u_elig's east or south edge. The FIFO storage then lies east of u_elig
with ``u_issue``, and only the link registers' outputs and the credit
register's input cross.

A region fence for each side was tried first. Global placement then put
4,108 cells over the partitions, and detailed placement had not ended after
25 minutes.

3 Results
=========

The table gives worst slack on global-route parasitics, with the
partitions' views of this pass. Global routing had no overflow in either
run.

===================  ==========  ==========  ==========  ==========  ==============
Run                  Setup slow  Hold slow   Setup fast  Hold fast   Wire length
===================  ==========  ==========  ==========  ==========  ==============
before               -801.1 ps   +9.1 ps     -190.0 ps   -12.1 ps    202,456 um
after (top_place_7)  -64.6 ps    +13.6 ps    +35.4 ps    -10.6 ps    204,197 um
===================  ==========  ==========  ==========  ==========  ==============

No FIFO path fails any more (``u_issue.local_occupancy[0]`` +139.6 ps). Eight
endpoints still miss setup at the slow corner: six scan port wires between
the south-edge scan pins under u_elig and the slices (worst
``u_slice0/scan_in[15]``, -64.6 ps, about 65 fF of channel wire on one
buffer) and two release paths from ``rel0_ready`` (-23.7 and -7.0 ps). 97
endpoints miss hold at the fast corner: 73 link port registers (-10.6 ps,
75 before) and 20 new ``u_output0`` skid registers (-8.1 ps). Hold buffers
fell from 803 to 731 (2.9% of the top's cell area).

4 Not run
=========

Detailed routing, extraction and sign-off were not run on this placement,
nor mode shift, the scan chains, CI's placement check or an early sign-off
run. The scan stage still orders chains on its own placement, which had the
FIFO in the west region.
