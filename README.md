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

The picture shows the routed top of the release build before its ECO (run
`top_route_10`, reduced as `make readme-image` does): the eligibility
partition at the west, the four slices around the spine, and the top's
cells in the west and east regions, the spine and the channels.

**Status: release 1.0 not declared; the partitions are signed off, the top
is not.** A clean checkout built into an empty build folder (run
`rel_build`, commit 41b7a7a, with the Makefile of de6e0ef) gives SIGNOFF
PASS on both partitions, in whole runs and with the release bars
(`so_slice_10`, `so_elig_16`, `rel_slice_1`, `rel_elig_1`). The slice's
detailed placement did not repeat the earlier build (one flip-flop
mirrored the other way), so the slice and the top above it are new
layouts, and their hand-off views were committed again. That top misses
hold by 12.1 ps on one endpoint, `scan_in[92]` to `u_output3.fill[0]`
(`so_top_11`, stopped after its slack check), which the ECO stage did not
see because it chose its budget reference before reading the wires. The
ECO stage is fixed (commits 48f84aa and 689f8f4) and now inserts the one
hold buffer, but its route then routes the whole top again and did not
converge: 504 M1 and M2 spacing violations stayed through a whole
iteration (`top_eco_13`, stopped). The earlier top sign-off
(`so_top_10`, fifth pass) rests on the earlier slice layout, which the
build no longer makes. The top's hold miss stands as a row in
`signoff/pending`. Details are in the run record "Release build: a clean
checkout to sign-off".

## Targets and results

The RTL was frozen at commit 2a15b34, with one later change, the
eligibility partition's table write guard of commit a495201 (design review
item P2). Figures come from the release build `rel_build`: its sign-off
runs, the top's own final timing before its ECO, and the project's own
checks on all three routed levels (`own_6` with flat timing `flat_11` and
the clock report of run 689f8f4), except where a row names the fifth pass
(`so_top_10`), whose top was built on the earlier slice layout. Records
are in `runs/`, sign-off figures in `runs/signoff.csv`. Timing is at the
slow corner with the 5% derates (10% on the typical-only SRAM views) and
35 ps of setup uncertainty, unless marked fast. Figures that pass through
an SRAM or partition view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | slice +20.8 ps; eligibility +5.2 ps; top +11.8 ps (own final timing), flat +5.2 ps | so_slice_10, so_elig_16, rel_build, flat_11 |
| Hold at SS and FF | slack of at least 0 | slice +4.6 ps (fast); eligibility +8.5 ps (fast); top -12.1 ps SS, -7.6 ps FF on one endpoint (missed) | so_slice_10, so_elig_16, so_top_11 |
| Flat timing, all levels | slack of at least 0 in func and shift, slow and fast | setup met; hold -12.1 ps (slow) and -7.6 ps (fast) on the top's miss; budgets: three partition pins early (below), u_slice3 `rel_length[2]` holds 24.4 ps outside (slow), u_slice0 `rel_handle[2]` 20.7 ps (fast), against 20 ps (missed) | flat_11 |
| Partition insertion | 232 ps, types within 10 ps, spread within 40 ps | register means from `clk` 455.5 to 465.4 ps (eligibility 457.1); skew at sign-off 53.6 ps (slice, over) and 26.7 ps | clock report of 689f8f4, so_slice_10, so_elig_16 |
| Partition pins from the top | 245 ps, within 10 ps | 233.5 to 243.7 ps, 10.2 ps apart (missed) | clock report of 689f8f4 |
| Insertion from `clk` | at most 595 ps | 502.7 ps, 527.8 ps with derates | clock report of 689f8f4 |
| Flat skew | at most 100 ps without derates | 82.4 ps, 128.5 ps with derates (fast 57.9 and 86.2 ps) | clock report of 689f8f4 |
| Clock slew at sinks | at most 60 ps (sign-off, typical corner) | slice 43.1 ps; top 35.6 ps on the fifth pass, not run on this top | so_slice_10, so_top_10 |
| Hold buffers | at most 10% of cell area | slice 3.95%, eligibility 1.66%, top 4.89% | clock report of 689f8f4 |
| SLVT | at most 32% of cells | slice 14.7%, eligibility 14.8%, top 0.5% | own_6 |
| Utilization (routed) | at most 54% slice, 52% eligibility | slice 53.7%, eligibility 51.3% | own_6 |
| Die area | slice 15,066, eligibility 14,979, top 89,553 um2 at most | 14,894, 14,726 and 88,250 um2 | so_slice_10, so_elig_16, own_6 |
| Top channels and outline | at most 12 um, 2:1 | widest 12.000 um (u_elig to the west edge), 11.904 um between partitions, 2.000 | own_6 |
| Routing | M1-M6 partitions, M1-M7 top | 0 router markers on every level; drc and lvs pass on both partitions; top drc and lvs not run on this top (passed on the fifth pass) | so_slice_10, so_elig_16, top_route_10, so_top_10 |
| Static IR drop | 1% partition, 2% top | slice 0.64%, eligibility 0.59%; top 1.58% VDD and 1.91% VSS on the fifth pass, not run on this top | so_slice_10, so_elig_16, so_top_10 |
| Scan chains | at most 400 flops | 93 chains on the block (slice 20, eligibility 6), longest 380; all 34,367 flops on a chain, each chain shifted on the routed netlists | own_6 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_slice_10, so_elig_16 |
| Release latency | at most 6 cycles | 6 | so_slice_10, so_elig_16 |
| Mutants, coverage | 85% and 70%; 90% | slice 28 of 30 and 20 of 20, eligibility 26 of 30 and 17 of 20, top 30 of 30 and 20 of 20; 100% lines and branches | so_slice_10, so_elig_16, so_top_10 |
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
detailed route and an ECO stage after it; SIGNOFF PASS on both partitions
of the release build, whole and with the release bars; the project's scan,
target and four-state checks on the release build's routed block; the
hand-off views of all three levels from the release build, committed
under `handoff/` and shown equal to that build by the sign-off command's
rebuilt check (both partitions, and the top in `so_top_11`); CI (.ci/run
with HOME unset) on a clean clone of the last commit.

Open:

- Release 1.0 and the top's sign-off: the top of the release build misses
  hold by 12.1 ps on one endpoint. The fixed ECO stage repairs it with one
  buffer, but its route does not converge (below); the top's whole and
  release runs wait on a routed repair or a new top run. The top's
  hand-off views are those of the layout before the ECO.
- The ECO stage cannot keep a routed top's wires: its detailed route
  assigns and routes every net again, and on the release build it held
  504 M1 and M2 spacing violations through a whole iteration. Two probes
  that rerouted the routed top with no repair, with and without the
  fillers placed again, ended with the same 504, so the rerouting of a
  reloaded routed top causes them; why is not known.
- The build does not repeat exactly: the slice's detailed placement
  (`optimize_mirroring`) gave one flip-flop another orientation on the
  same input, and every later stage of the slice and the top moved with it.
  Six repeats of that step alone on one input gave equal results, so the
  trigger is unknown.
- The top's tree hits the partition pins by estimates, and on this build
  the routed pins came 1 to 12 ps early of 245 ps (233.5 to 243.7 ps);
  the fifth pass had 241.3 to 250.2 ps. Flat budgets: u_slice3
  `rel_length[2]` and u_slice0 `rel_handle[2]` hold 24.4 and 20.7 ps
  outside against 20 ps. On the fifth pass the top's skid registers
  ended on leaves 10 to 13 ps after the tree stage's target, which the
  tree stage's leaf balance would have to move.
- Slice skew at sign-off 53.6 ps against the 40 ps spread inside a
  partition; closing it needs a new slice layout, and the top after it.
- Sign-off read the top's hold miss 3.4 ps worse than the flow's own final
  timing (-12.1 against -8.7 ps); the ECO's 4 ps hold margin leaves about
  0.6 ps of that.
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
release bars on each level. A clean build took 3 hours 42 minutes at 15
cores; a whole run takes 25 to 80 minutes, by level and jobs.
