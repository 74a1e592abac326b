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

The picture shows the routed top of the fifth top pass (runs `top_route_9`
and `top_eco_10`, `make readme-image`): the eligibility partition at the
west, the four slices around the spine, and the top's cells in the west
and east regions, the spine and the channels.

**Status: every level signed off; release 1.0 not yet declared.** Both
partition types give SIGNOFF PASS on their fourth layout, on the outlines of the specification, section 5.1 (runs
`so_slice_8`, `so_elig_15`). The top was built again on them with the
grid, tree and via-cell fixes of the fourth layout's probe: 0 router
markers, and no ECO needed. Its whole sign-off run `so_top_9` passed every
check but record, whose figures were those of an older layout, and found
nothing under the three pending rows for clocks, lvs and drc, so the rows
are gone. With the figures recorded, the whole run `so_top_10` gives
SIGNOFF PASS on the top, built by the flow of commit b472cc4, with the
hand-off views of commit 37e4c6e in its rebuilt check. Release 1.0 is not
declared: it needs `make signoff` from a clean checkout with an empty build
folder, and `signoff run --release` on each level, which have not been
run. What is open is listed
below and in `signoff/pending`.

## Targets and results

The RTL was frozen at commit 2a15b34, with one later change, the
eligibility partition's table write guard of commit a495201 (design review
item P2). The partitions' figures come from their fourth layout (flow of
commit 78fa091, runs `route_7`, `so_slice_8`, `so_elig_15`, own checks
`own_4`). The top's figures come from its fifth pass (flow of commit
b472cc4, runs `top_grt_11`, `top_route_9`, `top_eco_10`, sign-off runs
`so_top_9` and `so_top_10`), and the flat timing and the clock report from
the project's own checks on all three routed levels (`flat_10`, clock
report of run 2ae1d5e, `own_5`). Records are in `runs/`, sign-off figures in
`runs/signoff.csv`. Timing is at the slow corner with the 5% derates (10% on
the typical-only SRAM views) and 35 ps of setup uncertainty, unless marked
fast. Figures that pass through an SRAM or partition view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | slice +12.3 ps; eligibility +5.2 ps; top +10.2 ps | so_slice_8, so_elig_15, so_top_10 |
| Hold at SS and FF | slack of at least 0 | slice +1.0 ps (fast); eligibility +8.5 ps (fast); top +2.3 ps (fast) | so_slice_8, so_elig_15, so_top_10 |
| Flat timing, all levels | slack of at least 0 in func and shift, slow and fast | func slow setup +5.2 ps, hold +18.7 ps; func fast hold +2.3 ps; shift slow and fast met (hold +18.7, +2.3 ps); two slice outputs outside their hold budget at the slow corner (open) | flat_10 |
| Partition insertion | 232 ps, types within 10 ps, spread within 40 ps | slice 219.5 to 253.6 ps, mean 237.4; eligibility 222.5 to 245.2 ps, mean 230.9 (placement parasitics); skew at sign-off 52.4 ps (slice, over) and 26.7 ps | route_7, so_slice_7, so_elig_14 |
| Partition pins from the top | 245 ps, within 10 ps | 241.3 to 250.2 ps, 8.9 ps apart | clock report of 2ae1d5e |
| Insertion from `clk` | at most 595 ps | 509.6 ps, 535.1 ps with derates | clock report of 2ae1d5e |
| Flat skew | at most 100 ps without derates | 81.6 ps, 128.4 ps with derates (fast 55.8 and 84.7 ps) | clock report of 2ae1d5e |
| Clock slew at sinks | at most 60 ps (sign-off, typical corner) | slice 39.4 ps, top 35.6 ps | so_slice_8, so_top_10 |
| Hold buffers | at most 10% of cell area | slice 3.93%, eligibility 1.66%, top 5.02% | clock report of 2ae1d5e |
| SLVT | at most 32% of cells | slice 14.7%, eligibility 14.8%, top 0.4% | own_5 |
| Utilization (routed) | at most 54% slice, 52% eligibility | slice 53.7%, eligibility 51.3% | own_5 |
| Die area | slice 15,066, eligibility 14,979, top 89,553 um2 at most | 14,894, 14,726 and 88,250 um2 | so_slice_8, so_elig_15, so_top_10 |
| Top channels and outline | at most 12 um, 2:1 | widest 12.000 um (u_elig to the west edge), 11.904 um between partitions, 2.000 | own_5 |
| Routing | M1-M6 partitions, M1-M7 top | 0 router markers on every level; drc and lvs pass on every level | so_slice_8, so_elig_15, top_route_9, so_top_10 |
| Static IR drop | 1% partition, 2% top | slice 0.64%, eligibility 0.59%; top 1.58% VDD and 1.91% VSS | so_slice_8, so_elig_15, so_top_10 |
| Scan chains | at most 400 flops | 93 chains on the block (slice 20, eligibility 6), longest 380; all 34,367 flops on a chain, each chain shifted on the routed netlists | own_5 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_slice_8, so_elig_15, so_top_10 |
| Release latency | at most 6 cycles | 6 | so_slice_8, so_elig_15, so_top_10 |
| Mutants, coverage | 85% and 70%; 90% | slice 28 of 30 and 20 of 20, eligibility 26 of 30 and 17 of 20, top 30 of 30 and 20 of 20; 100% lines and branches | so_slice_7, so_elig_14, bench_wrap_busy |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Closed and open

Closed: the specification, interface, integration notes and design review,
whose every case names the run or check that covers it; the reference
model and its vectors; the full RTL, frozen, with one later change for a
failing test (design review item P2); the testbench with twelve runs, run
in CI, among them a directed admission case at a full port and a busy
link through two forced maintenance slots; constraints by level and mode
with the clock budgets as delivered (design review item P3); synthesis to
GDS of every level, with an equivalence gate before every detailed route
and an ECO stage after it; SIGNOFF PASS on both partitions and on the top with SIGNOFF PASS (so_top_10), and the
project's scan, clock, target and four-state checks on the routed block; the hand-off views of all three
levels and the clock report, committed under `handoff/` and shown equal
to a fresh build by the sign-off command's rebuilt check; CI (.ci/run with
HOME unset) on a clean clone of commit 98039bd; later commits change only the README and the run record.

Open:

- Release 1.0: `make signoff` from a clean checkout with an empty build
  folder and `signoff run --release` on each level have not been run.
- The partitions' whole runs (`so_slice_8`, `so_elig_15`) came before the
  bench run `wrap` was lengthened (commit e75c51c), so only the top's runs
  judged the longer run; the release run repeats them.
- Flat timing budgets: u_slice1's `rel_length[12]` and u_slice3's
  `rel_length[4]` hold 20.7 ps and 26.1 ps outside at the slow corner,
  against the 20 ps that the slices were built to hold. Real hold on those
  paths is met (40.8 ps on the second), but the top's skid registers are
  clocked 21 ps after the slices' register mean, which only the top's leaf
  balance at the tree stage can move.
- Slice skew at sign-off 52.4 ps against the 40 ps spread inside a
  partition (34.1 ps at placement); closing it needs a new slice layout,
  and the top after it.
- The top's VSS drop of 1.91% leaves 0.09 points to the 2% limit.
- Two mutants of the draw with seed 2 (a stage clock gate enabled in every
  cycle, PARAM reads in idle slots) change no output, so no bench at the
  ports catches them; they are within the bars (run record "Bench:
  admission at a full port, mutant survivors").
- Forced maintenance slots visit BUCKET 3 and 4 only in the bench, so the
  pointer's wrap and the full 83.9 ms sweep of design review item R4 are
  not simulated (75.5 million cycles).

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
