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

The picture shows the routed top of the release build (run
`top_route_11`, reduced as `make readme-image` does): the eligibility
partition at the west, the four slices around the spine, and the top's
cells in the west and east regions, the spine and the channels.

**Status: release 1.0, signed off at commit 20c4c90.** The sign-off command gives
SIGNOFF PASS on all three levels of the release build, in whole runs and
with the release bars (`so_slice_11`, `so_elig_17`, `so_top_13`;
`rel_slice_2`, `rel_elig_2`, `rel_top_3`), and `signoff/pending` is empty.
The release build is a clean checkout of 41b7a7a built into an empty
build folder (run `rel_build`); its top was then built again from global
route on at commit a605381, which repairs hold from the scan inputs with
more margin, and every other stage stayed current by content (run record
"Top: scan input hold, repaired before the route"). That is not one
uninterrupted clean-checkout `make signoff` at the release commit, and the
slice's detailed placement does not repeat exactly (below), so a new clean
build may make another slice layout. The project's own flat timing misses
its partition budgets (below), and the clock report misses the partition
pins.

## Targets and results

The RTL was frozen at commit 2a15b34, with one later change, the
eligibility partition's table write guard of commit a495201 (design review
item P2). Figures come from the release build: the whole sign-off runs
`so_slice_11`, `so_elig_17` and `so_top_13` (release bars `rel_slice_2`,
`rel_elig_2`, `rel_top_3`, with the same figures), and the project's own
checks on all three routed levels (`own_7`, with flat timing `flat_12` and
the clock report of run a605381). Records are in `runs/`, sign-off figures
in `runs/signoff.csv`. Timing is at the slow corner with the 5% derates
(10% on the typical-only SRAM views) and 35 ps of setup uncertainty,
unless marked fast. Figures that pass through an SRAM or partition view
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | slice +20.8 ps; eligibility +5.2 ps; top +14.1 ps; flat +5.2 ps | so_slice_11, so_elig_17, so_top_13, flat_12 |
| Hold at SS and FF | slack of at least 0 | slice +4.6 ps (fast); eligibility +8.5 ps (fast); top +8.3 ps (fast), +18.7 ps (slow); flat +4.9 ps (fast) | so_slice_11, so_elig_17, so_top_13, flat_12 |
| Flat timing, all levels | slack of at least 0 in func and shift, slow and fast | slack met in both modes at both corners; budgets: three partition pins early (below), u_slice3 `rel_length[2]` holds 24.0 ps outside (slow), u_slice0 `rel_length[2]` 20.0 ps (fast, just over), against 20 ps (missed) | flat_12 |
| Partition insertion | 232 ps, types within 10 ps, spread within 40 ps | register means from `clk` 455.2 to 465.3 ps (eligibility 456.6); skew at sign-off 53.6 ps (slice, over) and 26.7 ps | clock report of a605381, so_slice_11, so_elig_17 |
| Partition pins from the top | 245 ps, within 10 ps | 233.3 to 243.7 ps, 10.4 ps apart (missed) | clock report of a605381 |
| Top registers from `clk` | 477 ps within 20 ps | 424.1 to 488.0 ps, mean 461.5 ps (missed) | clock report of a605381 |
| Insertion from `clk` | at most 595 ps | 502.6 ps, 527.7 ps with derates | clock report of a605381 |
| Flat skew | at most 100 ps without derates | 82.6 ps, 128.7 ps with derates (fast 58.0 and 86.3 ps) | clock report of a605381 |
| Clock slew at sinks | at most 60 ps (sign-off, typical corner) | slice 43.1 ps; top 39.7 ps | so_slice_11, so_top_13 |
| Hold buffers | at most 10% of cell area | slice 3.95%, eligibility 1.66%, top 4.98% | clock report of a605381 |
| SLVT | at most 32% of cells | slice 14.7%, eligibility 14.8%, top 0.5% | own_7 |
| Utilization (routed) | at most 54% slice, 52% eligibility | slice 53.7%, eligibility 51.3% | own_7 |
| Die area | slice 15,066, eligibility 14,979, top 89,553 um2 at most | 14,894, 14,726 and 88,250 um2 | so_slice_11, so_elig_17, so_top_13 |
| Top channels and outline | at most 12 um, 2:1 | widest 12.000 um (u_elig to the west edge), 11.904 um between partitions, 2.000 | own_7 |
| Routing | M1-M6 partitions, M1-M7 top | 0 router markers, drc and lvs pass on every level | so_slice_11, so_elig_17, so_top_13 |
| Static IR drop | 1% partition, 2% top | slice 0.64%, eligibility 0.59%, top 1.58% VDD and 1.91% VSS | so_slice_11, so_elig_17, so_top_13 |
| Scan chains | at most 400 flops | 93 chains on the block (slice 20, eligibility 6), longest 380; all 34,367 flops on a chain, each chain shifted on the routed netlists | own_7 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_slice_11, so_elig_17, so_top_13 |
| Release latency | at most 6 cycles | 6 | so_slice_11, so_elig_17, so_top_13 |
| Mutants, coverage | 85% and 70%; 90% | slice 28 of 30 and 20 of 20, eligibility 26 of 30 and 17 of 20, top 30 of 30 and 20 of 20; 100% lines and branches | so_slice_11, so_elig_17, so_top_13 |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Closed and open

Closed: the specification, interface, integration notes and design review,
whose every case names the run or check that covers it; the reference
model and its vectors; the full RTL, frozen, with one later change for a
failing test (design review item P2); the testbench with twelve runs, run
in CI, among them a directed admission case at a full port and a busy
link through two forced maintenance slots; constraints by level and mode
with the clock budgets (design review item P3); synthesis to GDS of every
level from a clean checkout, with an equivalence gate before every
detailed route and an ECO stage after it; SIGNOFF PASS on all three
levels of the release build, whole and with the release bars, with
`signoff/pending` empty; flat setup and hold across the hierarchy in func
and shift at the slow and fast corners; the clock report's insertion,
skew and hold buffers; the project's scan, target and four-state checks
on the release build's routed block; the hand-off views of all three
levels from the release build, committed under `handoff/` and shown equal
to that build by the sign-off command's rebuilt check; CI (.ci/run with
HOME unset) on a clean clone of the last commit.

Open:

- Release provenance: the release build began as a clean checkout of
  41b7a7a in an empty build folder, and its top was built again from
  global route on at a605381; no single uninterrupted clean-checkout
  `make signoff` at the release commit has been run (it takes about four
  hours).
- The build does not repeat exactly: the slice's detailed placement
  (`optimize_mirroring`) gave one flip-flop another orientation on the
  same input, and every later stage of the slice and the top moved with it.
  Six repeats of that step alone on one input gave equal results, so the
  trigger is unknown. A new clean build may therefore make another slice
  layout, whose views would then differ from the committed ones. A second
  clean build (run `clean_build_2`, not ended when this was written) was
  byte-equal to the release build in the eligibility partition up to its
  views and in the slice up to global route.
- Partition pins: the top's tree places them by estimates, and the routed
  pins came 233.3 to 243.7 ps (10.4 ps apart) against 245 ± 10 ps, three
  of them up to 1.7 ps early of the window; the fifth pass had 241.3 to
  250.2 ps. Against the tree stage's estimates the east slices' pins came
  within 1.0 ps and the three pins on the west leg 14.1 to 18.1 ps early:
  the trunk's common crossing buffer is 12.2 ps faster routed than
  estimated, which the east leg's buffer, 7.8 ps slower, mostly cancels
  (run `west_probe`, run record "Top: scan input hold, repaired before the
  route", section 7). The top's own registers span 424.1 to 488.0 ps against
  477 ± 20 ps. Flat budgets: u_slice3 `rel_length[2]` holds 24.0 ps
  outside (slow) and u_slice0 `rel_length[2]` 20.0 ps (fast, just over)
  against 20 ps. On the fifth pass the top's skid registers ended on
  leaves 10 to 13 ps after the tree stage's target, which the tree stage's
  leaf balance would have to move.
- Slice skew at sign-off 53.6 ps against the 40 ps spread inside a
  partition; closing it needs a new slice layout, and the top after it.
- The ECO stage cannot keep a routed top's wires: its detailed route
  assigns and routes every net again. On the release build's first top it
  held 504 M1 and M2 spacing violations through whole iterations, with no
  repair at all as well. Every one of the 504 involves a clock net (by its
  name), and the clock nets read there carry the tree's non-default rules;
  whether those rules cause them is not tested (run `eco_diag`). The repair of that
  top's hold miss was therefore moved before the route (run record "Top:
  scan input hold, repaired before the route"), and the ECO of the
  released top had nothing to repair.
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
GDS and its views, runs the sign-off command whole on each (the partitions'
runs beside the top's build, `PARTITION_SIGNOFF_JOBS` jobs each, the top's
with `SIGNOFF_JOBS`), and then the project's own checks (`make own-checks`:
scan shift simulation, flat timing and the clock report across the levels,
targets, and the four-state reset check, which `make xprop` also runs
alone). After it, `make release` runs the sign-off command with the
release bars on each level. The rebuilt check compares the committed
hand-off views with the build, so a level whose layout changed gets its
views committed again (`make clock-report handoff-commit`, then a commit)
before its sign-off run. A clean build took 3 hours 42 minutes at 15
cores; a whole run takes 25 to 100 minutes, by level and jobs (the top's
drc alone took 84 minutes at 5 jobs in `so_top_13`).
