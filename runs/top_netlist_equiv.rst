======================================
Top netlist: chain re-stitch and equiv
======================================

The second layout's final netlist failed the bench's activity run:
``dsc_valid`` was high from edge 6 on, during reset. The sign-off command's
gatesim check was run on the database of every top stage of that layout
(flow of commit 345ce7e, ``-D stage=NAME``, each with its own ``--out``),
and equiv on the tree stage's.

========================  ======================  ==================================
Stage database            Run                     Result
========================  ======================  ==================================
``2_5_scan``              so_gs_2_5_scan          gatesim 22 of 22
``3_3_detail_place``      so_gs_3_3_detail_place  gatesim 22 of 22
``4_1_cts``               so_gs_4_1_cts           gatesim 11 of 22, every final run
``4_2_cts_repair``        so_gs_4_2_cts_repair    gatesim 11 of 22
``5_2_repair``            so_gs_5_2_repair        gatesim 11 of 22
``6_final``               so_gs_6_final           gatesim 11 of 22
``4_1_cts``               so_eq_4_1_cts           equiv fails, 2 outputs, 16 registers
========================  ======================  ==================================

The break comes in with the tree stage. equiv named it::

   fail outputs: 2 of 165 outputs differ from the synthesised netlist: dsc_valid, rsp_data[15]
   fail registers: 16 of 2453 registers' next states differ ... u_ingress.g_entry[0].stored[0], ...

1 Cause
=======

The tree stage orders each top chain again by clock leaf and re-stitches
it (``order_chains_by_leaf`` in ``clock_balance.tcl``). When the chain's
last flop changed, the pin that fed ``scan_out`` was moved to the new last
flop. That pin was found by walking forward from the old last flop's output
to the port, and it was the first buffer on that path. In chain 90 the
last flop is u_response's ``dsc_valid`` register, and its output net feeds
both the buffer to ``scan_out[90]`` and the inverter to ``dsc_valid``::

   net2503: output466/A (to scan_out[90])  _06830_/A (to dsc_valid)  place2510/Y

Moving ``place2510``'s input moved both loads, so ``dsc_valid`` followed
the new last flop, the top's reset register. Two more chains ended the same
way, on ``rsp_data[15]`` and on the ingress entries' first bits.

The partitions' re-stitch (``scan_reorder.tcl``) already walks back from
the port through buffers that feed nothing else, and their netlists pass
equiv.

2 Fix
=====

The top now does the same: the pin that moves is the input of the last
buffer on the port's own path, found by walking back from ``scan_out``
while each net has one load (commit 5b0f522). The same placed database
(``3_3_detail_place`` of the second layout) was run through the fixed tree
stage in a scratch folder at 3 threads:

=====================  =================================  ==============
Run                    Check on the tree stage database   Result
=====================  =================================  ==============
so_eq_cts_fix          equiv                              6 of 6 pass
so_gs_cts_fix          gatesim                            22 of 22 pass
=====================  =================================  ==============

The re-stitch still removes 81 buffers that the old order left without
loads. They were not the fault.

3 Gate before detailed routing
==============================

The check that would have caught this runs in 30 to 50 s. Each level's
global-routed netlist must now pass the sign-off command's equiv check
before its detailed route starts: ``equiv-slice``, ``equiv-elig`` and
``equiv-top`` are make stages between global and detailed routing, and the
top's route stage is split in two for it (commit fdcc09d). The first use,
on the eligibility partition's next layout at global route, passed 6 of 6.

The scan path itself is compared only with ``scan_en`` at 0 by equiv, so a
chain that loses a link shows in gatesim's shift run and the project's own
chain flush, not in this gate.
