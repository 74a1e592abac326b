=====================================
Slice removal path and resource sharing
=====================================

After its clock tree the slice missed setup by 13.3 ps (run cts_1), and the
repair after global routing found 3,865 failing endpoints at -43.9 ps and had
not ended its first pass after 50 minutes. The worst path ran from a level-9
bank read through two compare chains in series into the level-8 write data::

   459.8 ^ ...g_level[9]...u_macro/rd_out[18] (fakeram_256x64)
   676.8 ^ _29671_/Y (AOI211x1_ASAP7_75t_SL)     first compare, 7 levels
  1081.8 v _29855_/Y (OA21x2_ASAP7_75t_SL)       second compare, 12 levels
  1239.6 ^ ...g_level[8]...u_macro/wdata_in[30]  slack +1.4 ps (placed, ideal clock)

1 Cause
=======

The heap stage computes three compares in parallel: right child against left
child (``right_first``), and each child against the carried item. The child
picked by ``right_first`` then selects one of the last two with a mux.
Yosys's ``opt_share`` pass, which runs inside ``synth``, saw two subtractors
with a shared operand (the item) feeding one mux, and replaced them by a single
subtractor behind a mux of the children. The pick select then ran into a
32-bit subtract, so the compares were in series. A run of ``synth -run
begin:fine`` followed by ``opt -full`` on the stage alone shows it::

   Found cells that share an operand and can be merged by moving the $mux $31 in front of them:
       $auto$alumacc.cc:548:replace_alu$91
       $auto$alumacc.cc:548:replace_alu$94

2 Fix
=====

``child_before_item`` in ``ats_heap_stage`` is now written as an AND-OR of the
two compare bits, which is the same function but has no mux for the pass to
move. The stage alone then keeps all 8 of its adders. The bench, coverage and
mutant checks were run again on the changed RTL (run so_func3): 11 of 11 bench
runs, 100% of lines and branches, 30 of 30 and 20 of 20 mutants, and the goals
unchanged (1,000 descriptors, 500 inserts, 500 extracts per kcycle, release
latency 6).

The table gives the slice before and after, each placed with ideal clocks at
the slow corner.

===========================  ===================  ===================
Figure                       Before (place_3)     After (place_4)
===========================  ===================  ===================
WNS before repair (ps)       -57.1                +73.5
WNS after placement (ps)     +1.4                 +74.0
worst endpoint               level-8 write data   ``u_fifo.fill`` from ``ins_valid`` (port budget)
SLVT share of cells          14.5%                16.2%
cell area (um2)              4,853                4,830
stage time, detail place     several minutes      44 s
===========================  ===================  ===================

The clock tree, routing and sign-off of the slice were rerun on this RTL and
are recorded with them.
