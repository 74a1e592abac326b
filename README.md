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

The picture shows the routed top (run `trim_eco_3`, reduced as
`make readme-image` does): the eligibility partition at the west, the four
slices around the spine, and the top's cells in the west and east regions,
the spine and the channels.

**Status: release 1.1, signed off at commit 86262a9.** The sign-off
command gives SIGNOFF PASS on all three levels, in whole runs and with the
release bars, and the project's own checks passed on every item of that
release. Release 1.2 is not declared, and `make release` has not run on
the next layouts. The next layouts were built again as build `i26`, a
clean checkout of commit b9dc7e4 built into an empty folder, whose
partition constraints count the port budgets from the mean over all
registers in mode shift as in func. All three levels give SIGNOFF PASS
in whole runs (`so_slice_14`, `so_elig_20`, `so_top_19`), and the
project's own checks (`own_14`) meet every clock budget but the top
registers' window, which stays open after four attempts. The views under `handoff/` are
those of build i26 (commit 138b45a). Release 1.1's are at commit
86262a9; its partitions' shift SDCs count the port budgets from an
ungated register before that mean, by 0.5 to 11.3 ps on the next
layouts (run record "Partition budgets: one reference in both modes
(i26)"). How releases 1.0 and 1.1 were built, and at which commit each
run ran, is set out in the run record "Release provenance: builds, runs
and commits".

## Targets and results

The RTL was frozen at commit 2a15b34, with one later change, the
eligibility partition's table write guard of commit a495201 (design review
item P2). Figures come from release 1.1: the partitions' whole sign-off
runs `so_slice_11` and `so_elig_17` (release bars `rel_slice_2`,
`rel_elig_2`, and again from the clean build), the top's whole run
`so_top_14` (release bars `rel_top_6`, with the same figures), and the
project's own checks on all three routed levels (`own_10`, with flat
timing `flat_15` and the clock report of run 22ea386). Records are in
`runs/`. The sign-off figures that the command's record check compares, in
`runs/signoff.csv`, are those of the next layouts' whole runs
(`so_slice_13`, `so_elig_19`, `so_top_17`), written by
`scripts/signoff_figures.py`; the whole runs of build i26 gave the same
figures. Timing is at the slow
corner with the 5% derates (10% on the typical-only SRAM views) and 35 ps
of setup uncertainty, unless marked fast. Figures that pass through an
SRAM or partition view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | slice +20.8 ps; eligibility +5.2 ps; top +27.5 ps; flat +5.2 ps | so_slice_11, so_elig_17, so_top_14, flat_15 |
| Hold at SS and FF | slack of at least 0 | slice +4.6 ps (fast); eligibility +8.5 ps (fast); top +8.4 ps (fast), +19.1 ps (slow); flat +5.6 ps (fast), +17.0 ps (slow) | so_slice_11, so_elig_17, so_top_14, flat_15 |
| Flat timing, all levels | slack of at least 0 in func and shift, slow and fast; partition budgets | met in both modes at both corners; every partition budget met, the nearest u_slice3 `rel_length[2]` at -16.3 ps against -20 ps (slow) and u_elig's inputs at 21.7 ps against 20 ps (fast) | flat_15 |
| Partition insertion | 232 ps, types within 10 ps, spread within 40 ps | register means from `clk` 471.8 to 473.0 ps; skew at sign-off 53.6 ps (slice, over) and 26.7 ps | clock report of 22ea386, so_slice_11, so_elig_17 |
| Partition pins from the top | 245 ps, within 10 ps | 248.8 to 250.6 ps, 1.8 ps apart | clock report of 22ea386 |
| Top registers from `clk` | 477 ps within 20 ps, inside the partitions' sink window | 436.1 to 488.0 ps, mean 461.8 ps (missed); the earliest 0.3 ps before the partitions' earliest sink, 436.4 ps (missed) | clock report of 22ea386 |
| Insertion from `clk` | at most 595 ps | 510.3 ps, 535.8 ps with derates | clock report of 22ea386 |
| Flat skew | at most 100 ps without derates | 74.2 ps, 121.5 ps with derates (fast 55.2 and 83.9 ps) | clock report of 22ea386 |
| Clock slew at sinks | at most 60 ps (sign-off, typical corner) | slice 43.1 ps; top 39.7 ps | so_slice_11, so_top_14 |
| Hold buffers | at most 10% of cell area | slice 3.95%, eligibility 1.66%, top 4.98% | clock report of 22ea386 |
| SLVT | at most 32% of cells | slice 14.7%, eligibility 14.8%, top 0.5% | own_10 |
| Utilization (routed) | at most 54% slice, 52% eligibility | slice 53.7%, eligibility 51.3% | own_10 |
| Die area | slice 15,066, eligibility 14,979, top 89,553 um2 at most | 14,894, 14,726 and 88,250 um2 | so_slice_11, so_elig_17, so_top_14 |
| Top channels and outline | at most 12 um, 2:1 | widest 12.000 um (u_elig to the west edge), 11.904 um between partitions, 2.000 | own_10 |
| Routing | M1-M6 partitions, M1-M7 top | 0 router markers, drc and lvs pass on every level | so_slice_11, so_elig_17, so_top_14 |
| Static IR drop | 1% partition, 2% top | slice 0.64%, eligibility 0.59%, top 1.58% VDD and 1.91% VSS | so_slice_11, so_elig_17, so_top_14 |
| Scan chains | at most 400 flops | 93 chains on the block (slice 20, eligibility 6), longest 380; all 34,367 flops on a chain, each chain shifted on the routed netlists | own_10 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_slice_11, so_elig_17, so_top_14 |
| Release latency | at most 6 cycles | 6 | so_slice_11, so_elig_17, so_top_14 |
| Mutants, coverage | 85% and 70%; 90% | slice 28 of 30 and 20 of 20, eligibility 26 of 30 and 17 of 20, top 30 of 30 and 20 of 20; 100% lines and branches | so_slice_11, so_elig_17, so_top_14 |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Next layouts (build i26)

Build `next2` built the partitions from a clean clone of commit 50831b3 and
the top at 4a0a5ce. Cells are mirrored in a fixed order, the partitions
trim their routed clock branches by Vt swaps in the ECO stage, and the
top's tree stage aims on global-route arrivals corrected by the last routed
top (run record "Clock tree: branch trims and a calibrated aim"). Build
`next3` took next2's routed top through a new ECO stage, which trims the
partition pins as the clock report reads them and centres the top's
register taps by Vt (run record "Top: ECO trims in the clock report's
frame (next3)").

Build `i26` built every level again from a clean clone of commit b9dc7e4
into an empty folder, in 2 hours 10 minutes at 15 cores (run record
"Partition budgets: one reference in both modes (i26)"). Its partitions'
LEF, Liberty views and func SDCs, and every view of its top and every
figure of its clock report, equal those of next2's partitions and of
next3's top but for the run and commit they name; only the partitions'
shift SDCs changed, with their reference. The figures below come from
build i26: the whole runs `so_slice_14` and `so_elig_20` at 7ee3a12 and
`so_top_19` at 138b45a, the own checks `own_14` and the clock report at
b9dc7e4, and the top's final report. The routed picture of the same top
is in the run record of next3.

| Figure | Slice (`so_slice_14`) | Eligibility (`so_elig_20`) | Top (`so_top_19`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow | +10.7 ps | +3.5 ps | +2.7 ps; final report +2.3 ps; flat +2.7 ps |
| Hold, fast | +4.2 ps | +5.8 ps | +9.9 ps (+6.3 ps slow); final report +11.7 ps; flat +4.2 ps |
| Clock spread inside (40 ps) | 33.7 ps (53.6 ps in release 1.1) | 25.2 ps | |
| Partition pins (240 to 250 ps) | 245.7 to 247.2 ps | 246.6 ps | met |
| Partition sinks (452 to 502 ps) | 458.0 to 500.6 ps | 462.3 to 496.8 ps | met |
| Top registers (467 to 487 ps) | | | 446.4 to 499.6 ps, missed |
| Insertion, flat skew | | | 523.4 ps derated; 59.7 ps slow, 57.6 ps fast |
| Mutants, all and control | 30 of 30, 20 of 20 | 29 of 30, 17 of 20 | 30 of 30, 20 of 20 |

The own checks on i26 (own_14) pass scan shift on all 93 chains, flat
timing in both modes at both corners with every partition budget, the
clock report's budgets but the top registers, the targets and the
four-state reset check, and end OPEN on that one budget, which
`signoff/pending` lists.

## Closed and open

Closed:

- the specification, interface, integration notes and design review, whose
  every case names the run or check that covers it
- the reference model and its vectors
- the full RTL, frozen, with one later change for a failing test (design
  review item P2)
- the testbench with twelve runs, run in CI, with parts that catch five
  survivors of the default mutant draw (run record "Bench: cases for the
  survivors of the default draw")
- constraints by level and mode with the clock budgets (design review item P3)
- synthesis to GDS of every level from a clean checkout, with an equivalence
  gate before every detailed route and an ECO stage after it
- SIGNOFF PASS on all three levels of release 1.1, and in whole runs on
  all three levels of build i26
- timing models that give the block's insertion as their clock tree paths,
  checked against the clock report by `make handoff` (run record "Hand-off
  views: clock tree paths of the block")
- cell mirroring in a fixed order in place of `optimize_mirroring`, whose
  result depends on the heap layout (run record "Build: mirroring in a fixed
  order"); two builds from empty folders (next2 and b2) equal file by file
  on both partitions up to GDS and views, and a third (i26) equal to
  next2's partitions and next3's top in every view and in the clock report
- the partitions' port budgets counted from the mean over all of their
  registers in both modes, and their hand-off shift SDCs written so
- the slice's inside clock spread: 33.7 ps at sign-off against 40 ps, and
  the partition types' mean insertion 1.2 ps apart
- the partition pins (245.7 to 247.2 ps) and sinks (458.0 to 500.6 ps)
  within their windows, and flat timing with every partition budget met,
  on next3, whose ECO stage reads the pins as the clock report does
- CI (.ci/run with HOME unset) on a clean clone

Open:

- Release 1.2: not declared; `make release` has not run on build i26.
- The top's own registers (`clock_top_registers`): 446.4 to 499.6 ps on
  next3 and 443.8 to 497.6 ps in release 1.1, from the clock edge, against
  467 to 487 ps. Four attempts missed: the ECO tap lift, the gate tap
  lift, the calibrated tree stage and the ECO's centring of every tap by
  Vt. The registers below one tap (`clock_tap_middle`) spread over 39 ps,
  and the budget asks for the window at the tree stage, before any trim.
- Two clean builds of one commit equal up to GDS on every level: both
  partitions compare equal (next2 and b2), and the top up to its
  global-route repair. Build i26 equals the next layouts in every view,
  but the top's detailed route and GDS of two clean builds have not been
  compared file by file.
- A shift SDC of either partition, read in OpenSTA with `scan_en` held at
  1 as it says, times none of the port budgets, because the register they
  count from lies behind a clock gate; the integration notes, section 4.2,
  say to free `scan_en` there. The sign-off command times the gated
  registers in shift itself.
- Eligibility survivors 5, 95, 99 and 104 of the default mutant draw change
  no output that a bench within the specification can see; the reasons are
  in the bench run record. Two mutants of the draw with seed 2 stand for
  the same reason.
- The ECO stage reroutes the whole top when it adds cells (run `eco_diag`).
  The clock trims swap Vt only and need no route.
- The maintenance pointer's wrap and the full 83.9 ms sweep of design
  review item R4 are not simulated.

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

Stages of every level are make targets that rerun only when the content of
their inputs, or the thread count that the make files pin, changed (6 for
the partitions, 8 for the top, `TOP_THREADS`). They are `place-slice`,
`cts-slice`, `route-slice`, `final-slice` (GDS and extracted timing) and
`views-slice` (LEF, netlist, SPEF, SDC and Liberty for each corner, one
corner a session), the same for `elig`, and `place-top`, `cts-top`,
`grt-top`, `route-top`, `gds-top`, `final-timing-top` and `views-top`.
Detailed routing of a level starts only after the sign-off command's equiv
check has passed on its global-routed netlist (`equiv-slice`,
`equiv-elig`, `equiv-top`). The top reads the partitions' views, so it is
made after them.

`make signoff` builds every level from a clean checkout to GDS and its
views, runs the sign-off command whole on each (the partitions' runs
beside the top's build, `PARTITION_SIGNOFF_JOBS` jobs each, the top's with
`SIGNOFF_JOBS`), and then the project's own checks (`make own-checks`:
scan shift simulation, flat timing and the clock report across the levels,
targets, and the four-state reset check, which `make xprop` also runs
alone). After it, `make release` runs the sign-off command with the
release bars on each level.

The rebuilt check compares the committed hand-off views with the build, so
a level whose layout changed gets its views committed again (`make
clock-report handoff-commit`, then a commit) before its sign-off run.
`make readme-image` and `make partition-images` reduce the routed pictures
of the top and the partitions into `doc/images/`. A clean build took 3
hours 42 minutes at 15 cores (build i26: 2 hours 10 minutes); a whole run takes 25 to 100 minutes, by
level and jobs (the top's drc alone took 84 minutes at 5 jobs in
`so_top_13`).
