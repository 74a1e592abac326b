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

**Status: not signed off.** Every level has a whole sign-off run. The
slice gives SIGNOFF PASS (run `so_slice_4`). The eligibility partition is
open on static IR drop alone (1.06% against 1%, run `so_elig_8`). The top's
last whole run (`so_top_2`) is of its first layout and is open on six
checks. Its second layout, which addresses them, was routed with 35 router
markers left and checked in part (`so_top_trial`); its final netlist fails
the bench's activity run. What is open is listed below and, item by item, in
`signoff/pending`.

## Targets and results

The RTL was frozen at commit 2a15b34; one change followed, the eligibility
partition's table write guard of commit a495201 (design review item P2).
The slice's figures come from the flow of commit ca85823 (runs `route_3`,
`so_slice_4`, the sign-off run made on the RTL and bench of commit
eadcf0b), the eligibility partition's from the flow of commit f8d2ce3 and
the RTL of commit a495201 (runs `route_4`, `so_elig_8`, bench of commit
cf79e7f). The top's sign-off figures are those of its first layout
(placement and routing of commit 51403c0, pin clearance of commit c2ca0f6,
runs `top_final_2`, `so_top_2`, `own_1`, on the partitions' earlier
layouts); the figures marked "second layout" come from the top rebuilt on
the flow of commit 345ce7e (runs `top_final_3`, `top_route_5`,
`so_top_trial`), routed with 35 markers left. Records are in `runs/`, sign-off figures in
`runs/signoff.csv` (written by `scripts/signoff_figures.py`). Timing is at
the slow corner with the 5% derates (10% on the typical-only SRAM views)
and 35 ps of setup uncertainty, unless marked fast. Figures that pass
through an SRAM or partition view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | eligibility +0.2 ps; slice +13.3 ps; top -748.3 ps (second layout: -0.2 ps, one scan output) | so_elig_8, so_slice_4, so_top_2, so_top_trial |
| Hold at SS and FF | slack of at least 0 | eligibility +7.7 ps (fast); slice +3.9 ps (fast); top -35.5 ps, flat -47.9 ps in shift (fast); second layout +1.1 ps | so_elig_8, so_slice_4, so_top_2, own_1, so_top_trial |
| Partition insertion | about 220 ps, types within 10 ps | slice 232.0 ps, eligibility 224.3 ps (placement parasitics) | route_3, route_4 |
| Partition pins from the top | within 10 ps | first layout 281.5 to 304.1 ps (22.6 ps apart); second layout 241.0 to 248.3 ps (global-route estimate), against a 220 ps budget | own_1, top_final_3 |
| Insertion from `clk` | at most 595 ps | 562.9 ps, 591.1 ps with derates (first layout) | own_1 |
| Flat skew | at most 100 ps | 114.0 ps, 164.5 ps with derates (fast 77.2 and 108.6 ps), first layout | own_1 |
| Hold buffers | at most 10% of cell area | slice 3.96% (3.7% in route_3), eligibility 3.6%, top 3.58% (second layout 3.2%) | own_1, route_4, top_final_3 |
| SLVT | at most 32% of cells | slice 14.8%, eligibility 14.6%, top 0.1% | route_3, route_4, own_1 |
| Utilization (routed) | 54% slice, 52% eligibility | slice 54.9% (over), eligibility 51.4% | route_3, route_4 |
| Top channels and outline | at most 12 um, 2:1 | 12.000 um widest, 2.000 | own_1 |
| Routing | M1-M6 partitions, M1-M7 top | partitions and the top's first layout routed with 0 router markers, drc and lvs pass; the top's second layout held 33 to 46 markers from the 5th iteration on, and a 7-iteration trial left 35, at the south-edge pins and u_elig's output pins | so_elig_8, so_slice_4, so_top_2, top_route_4, top_route_5 |
| Static IR drop | 1% partition, 2% top | eligibility 1.06% (over); slice 0.80%; top 5.79% (second layout's grid: 1.88% by OpenROAD's own analysis) | so_elig_8, so_slice_4, so_top_2, top_grid_ir |
| Scan chains | at most 400 flops | 93 chains, longest 380; every flop on a chain; shift passes flat through the top (first layout); eligibility partition of route_4: 6 chains, longest 260, shift passes | own_1, own_2 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_func3 |
| Release latency | at most 6 cycles | 6 | so_func3 |
| Mutants, coverage | 85% and 70%; 90% | 30 of 30, 20 of 20; 100% lines and branches (top); both partitions pass both at their own level | so_func3, so_elig_8, so_slice_4 |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Closed and open

Closed: the specification, interface and design review; the reference model
and its vectors; the full RTL, frozen, with one later change for a failing
test (design review item P2, now passing); the testbench with all eleven
runs passing, every mutant of the draw caught and full line and branch
coverage, run in CI; constraints by level and mode; synthesis, floorplan,
grid, scan, placement, clock tree, routing and GDS of every level, with the
hand-off views from the Makefile; a whole sign-off run of every level, and
SIGNOFF PASS for the slice; scan shift through all 93 chains and the
four-state reset run on the routed netlists of the first layout; the
outlines derived again from the routed areas (specification, section 5.1);
CI on a clean clone. Flat timing, the clock report and the target check
ran on the first layout and fail on the items below.

Open, each listed in `signoff/pending` or in the run records:

- Eligibility partition: static IR drop of 1.06% against 1%, in the pin
  channel between its register file columns, which one M5 strap pair
  feeds (run record "Eligibility partition: table write guard and rebuild").
- Slice: utilization of 54.9% against 54%. The derived outlines are for
  the next layout of every level.
- Top, second layout (flow of commit 345ce7e): detailed routing does not
  converge; a 7-iteration trial left 35 markers, 10 where south-edge pins
  meet the channel grid's M5 straps and 25 at u_elig's output pins beside
  the top's M6 straps (run record "Top second pass: clock, mesh, repair,
  rebuild"). On that database,
  macros and clock slew pass, setup misses by 0.2 ps on one scan output,
  hold passes, and 38 pins are over the slew limit. Its final netlist fails
  the bench's activity run (discards from the 6th edge on), so sign-off
  measured no IR drop; the tree stage's chain re-stitch, which removed 81
  buffers, is the first suspect. OpenROAD's own analysis puts the grid's
  drop at 1.88%. The partition pins stand at 241 to 248 ps, within 10 ps of
  each other but about 25 ps after the partitions' 220 ps budget.
- Top, first layout (the last whole run, `so_top_2`): setup -748.3 ps, hold
  -35.5 ps, 310 pins over the slew limit, IR drop 5.79% with one VSS feed
  point off its strap, one clock pin at 130 ps of slew, the slice's routed
  LEF, the partition pins' 22.6 ps spread, and the flat skew of 114 ps. The
  second layout addresses each of them but is not signed off.
- The top's levels check: the eligibility partition has not passed a whole
  run (it is open on IR drop).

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
