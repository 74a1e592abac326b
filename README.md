# Kalij-ATS

Kalij-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of a carrier-grade
TSN switch, for four 100GbE egress ports, in ASAP7 at 900 MHz. An eligibility
partition computes each frame's eligibility time from its scheduler's
committed rate and burst and its group's state, or discards the frame. Four
sorter slices, one per egress port, keep a pipelined binary heap of 1,023
entries each and release a frame once local time reaches it. The top holds the
ingress link, the configuration decoder, time distribution and the output
units. The design holds about 119,000 cells and 45 SRAM macros.

![Routed top level](doc/images/ats_top_routed.png)

The picture shows the routed top of the first layout (run `top_final_2`,
`make readme-image`): the eligibility
partition at the west, the four slices around the spine, the top's logic in
the west and east regions and the channels, and the M8 and M9 supply mesh
over all of it.

**Status: not signed off.** Both partition types give SIGNOFF PASS on their
third layout: the slice (run `so_slice_5`) and the eligibility partition
(run `so_elig_12`). The top's last whole sign-off run (`so_top_2`) is of its
first layout. Its third layout, on the partitions' third layouts, is
built to its global route (setup +3.9 ps, hold +8.0 ps fast, no overflow,
equiv and gatesim pass). Its detailed route reached 3 markers and was
stopped by the end of the session, so it has no routed database and no
sign-off run yet (placed layout: `doc/images/ats_top_third_placed.png`).
What is open is listed below and, item by item, in `signoff/pending`.

## Targets and results

The RTL was frozen at commit 2a15b34, with one later change, the
eligibility partition's table write guard of commit a495201 (design review
item P2). The partitions' figures come from their third layout (flow of
commit c1dbd68, runs `route_6`, `so_slice_5`, `so_elig_12`, own checks
`own_3`, bench of commit 91d2e77). The top's figures marked "third layout"
come from the flow of commit 126d421 (runs `top_grt_7`, `top_route_7`, `so_top_gs_grt7`); the others are
those of its first layout (runs `top_final_2`, `so_top_2`, `own_1`, on the
partitions' earlier layouts). Records are in `runs/`, sign-off figures in
`runs/signoff.csv`. Timing is at the slow corner with the 5% derates (10%
on the typical-only SRAM views) and 35 ps of setup uncertainty, unless
marked fast. Figures that pass through an SRAM or partition view are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | slice +7.4 ps; eligibility +7.6 ps; top: +3.9 ps at global route, third layout (first layout -748.3 ps) | so_slice_5, so_elig_12, top_grt_7 |
| Hold at SS and FF | slack of at least 0 | slice +4.6 ps (fast); eligibility +8.6 ps (fast); top: +8.0 ps (fast) at global route, third layout | so_slice_5, so_elig_12, top_grt_7 |
| Partition insertion | 232 ps, types within 10 ps, spread within 40 ps | slice 222.3 to 254.5 ps, mean 238.2; eligibility 222.5 to 243.5 ps, mean 232.7 (placement parasitics); skew at sign-off 39.4 and 24.7 ps | route_6, so_slice_5, so_elig_12 |
| Partition pins from the top | 245 ps, within 10 ps | third layout 254.3 to 268.9 ps (global-route estimate, 14.6 ps apart) | top_grt_7 |
| Insertion from `clk` | at most 595 ps | 562.9 ps, 591.1 ps with derates (first layout) | own_1 |
| Flat skew | at most 100 ps without derates | 114.0 ps, 164.5 ps with derates (fast 77.2 and 108.6 ps), first layout | own_1 |
| Hold buffers | at most 10% of cell area | slice 4.1%, eligibility 1.6%, top 2.9% (third layout, tree stage) | route_6, top_grt_7 |
| SLVT | at most 32% of cells | slice 14.7%, eligibility 14.9%, top 0.1% (first layout) | own_3, own_1 |
| Utilization (routed) | at most 54% slice, 52% eligibility | slice 54.2% (over), eligibility 51.4% | own_3 |
| Die area | slice 15,066, eligibility 14,979, top 89,553 um2 at most | 14,771, 14,685 and 87,797 um2 | so_slice_5, so_elig_12, top_grt_7 |
| Top channels and outline | at most 12 um, 2:1 | 11.904 um channels, 11.712 um south channel, 11.88 um spine, 2.000 | top_grt_7 |
| Routing | M1-M6 partitions, M1-M7 top | partitions 0 router markers, drc and lvs pass; top: third layout 4,907, 712, 525, 36, 10, 3 and 3 markers after its first seven detailed-route iterations, stopped in the 8th by the end of the session without a database (second layout: stuck at 33 to 46) | so_slice_5, so_elig_12, top_route_7 |
| Static IR drop | 1% partition, 2% top | slice 0.63%, eligibility 0.55%; top 5.79% on its first layout (1.88% on the second layout's grid by OpenROAD's own analysis) | so_slice_5, so_elig_12, so_top_2, top_grid_ir |
| Scan chains | at most 400 flops | slice 20 chains, longest 380; eligibility 6 chains, longest 260; every flop on a chain and each chain shifted on the routed netlists; top (first layout) 93 chains flat | own_3, own_1 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_slice_5, so_elig_12 |
| Release latency | at most 6 cycles | 6 | so_slice_5, so_elig_12 |
| Mutants, coverage | 85% and 70%; 90% | slice 28 of 30 and 20 of 20, eligibility 26 of 30 and 17 of 20; 100% lines and branches; top draw with seed 2: 29 of 30, 19 of 20 | so_slice_5, so_elig_12, mut_seed2_after |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Closed and open

Closed: the specification, interface, integration notes and design review;
the reference model and its vectors; the full RTL, frozen, with one later
change for a failing test (design review item P2); the testbench with
twelve runs, among them a directed admission case at a full port, run in
CI; constraints by level and mode with the clock budgets as delivered
(design review item P3); synthesis to GDS of both partitions with SIGNOFF
PASS on each, an equivalence gate before every detailed route and an ECO
stage after it; the hand-off views of both partitions, committed under
`handoff/` and shown equal to a fresh build by the sign-off command's
rebuilt check; the top's functional break of its second layout, traced to
the tree stage's chain re-stitch and fixed (run record "Top netlist: chain
re-stitch and equiv"); CI on a clean clone of commit 364d7fe, the last to
change the flow, the scripts or the tests.

Open, each listed in `signoff/pending` or in the run records:

- Top, third layout: the detailed route, the ECO stage, the final database,
  the hand-off views, the clock report and a whole sign-off run are not
  finished (run record "Third layout: outlines, branch balance and ECO
  stages"). The router had 3 markers left after seven iterations when the
  session stopped it, where the second layout stuck at 33 to 46. The top's last
  whole run is of its first layout (`so_top_2`), and its ir, slack and
  electrical rows stay in `signoff/pending`.
- Slice utilization of 54.2% against 54% by the project's own check. The
  branch balance and its hold repair added 42 um2. The specification,
  section 5.1, derives the next outlines (slice 149.904 x 99.36 um,
  eligibility partition 74.304 x 198.18 um, top 420.12 x 210.06 um).
- Partition pins from the top: 14.6 ps apart and about 20 ps past the 245 ps
  budget at global route. Two slice pins are 10 ps short of their aim
  because the last pad stage's largest buffer is not enough, and no stage
  is added.
- Flat timing, the clock report and the top's own checks have not run on
  the third layout; their last figures are those of the first layout
  (`own_1`), which fail on flat skew and hold.
- Two mutants of the draw with seed 2 (a stage clock gate enabled in every
  cycle, PARAM reads in idle slots) change no output, so no bench at the
  ports catches them; they are within the bars (run record "Bench:
  admission at a full port, mutant survivors").
- The hand-off views and the clock report of the top, and release 1.0.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking and derived sizes |
| `doc/interface.rst` | ports, link words, tables, registers, release and reset behaviour |
| `doc/integration.rst` | how chip integration uses the block: outline, pins, supply, clock, budgets, scan |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `model/README.rst` | the reference model and the bench's vector format |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang), Verilator 5, Icarus Verilog, KLayout and Python 3 with
the standard library. The ASAP7 kit comes from the flow's platform.

## Test and build

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test and the vector check, the sign-off
command's lock, design, bench, coverage and mutant checks at the top,
synthesis of every level, the slice through global placement with its
constraint, supply, macro, floorplan and scan checks, and an early sign-off
run of every level.

Stages of every level are make targets that rerun only when the content
of their inputs, or the thread count that the make files pin, changed
(6 for the partitions, 8 for the top, `TOP_THREADS`): `place-slice`,
`cts-slice`, `route-slice`, `final-slice` (GDS and extracted timing) and
`views-slice` (LEF, netlist, SPEF, SDC and Liberty for each corner, one
corner a session), the same for `elig`, and `place-top`, `cts-top`,
`grt-top`, `route-top`, `gds-top`, `final-timing-top` and `views-top`.
Detailed routing of a level starts only after the sign-off command's equiv
check has passed on its global-routed netlist (`equiv-slice`,
`equiv-elig`, `equiv-top`). The top reads the partitions' views, so it is
made after them. `make signoff` builds every level from a clean checkout to
GDS and its views, runs the sign-off command whole on each, and then the
project's own checks (`make own-checks`: scan shift simulation, flat timing
and the clock report across the levels, targets, and the four-state reset
check, which `make xprop` also runs alone).
