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

The picture shows the routed top (`make readme-image`): the eligibility
partition at the west, the four slices around the spine, the top's logic in
the west and east regions and the channels, and the M8 and M9 supply mesh
over all of it.

**Status: not signed off.** Every level has a whole sign-off run. The
slice gives SIGNOFF PASS (run `so_slice_3`). The eligibility partition has
one open check, and the top has several. What is open is listed below and,
item by item, in `signoff/pending`.

## Targets and results

The RTL is frozen at commit 2a15b34. The eligibility partition's figures
come from the flow of commit 6d20959 (runs `route_2`, `so_elig_6`), the
slice's from the flow of commit ca85823 (runs `route_3`, `so_slice_3`), and
the top's from the placement and routing of commit 51403c0 with the
pin-clearance stage of commit c2ca0f6 (runs `top_final_2`, `so_top_2`,
`own_1`). The top's runs and the own checks read the slice of `route_2`,
built before the slice's SRAM grid change. Records are in `runs/`,
sign-off figures in `runs/signoff.csv`. Timing is at the slow corner with
the 5% derates (10% on the typical-only SRAM views) and 35 ps of setup
uncertainty, unless marked fast. Figures that pass through an SRAM or
partition view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | eligibility +17.3 ps; slice +13.3 ps; top -748.3 ps | so_elig_6, so_slice_3, so_top_2 |
| Hold at SS and FF | slack of at least 0 | eligibility +7.3 ps (fast); slice +3.9 ps (fast); top -35.5 ps, flat -47.9 ps in shift (fast) | so_elig_6, so_slice_3, so_top_2, own_1 |
| Partition insertion | about 220 ps, types within 10 ps | slice 232.0 ps, eligibility 225.5 ps (placement parasitics) | route_3, cts_3 |
| Partition pins from the top | within 10 ps | 281.5 to 304.1 ps (22.6 ps apart) against a 220 ps budget | own_1 |
| Insertion from `clk` | at most 595 ps | 562.9 ps, 591.1 ps with derates | own_1 |
| Flat skew | at most 100 ps | 114.0 ps, 164.5 ps with derates (fast 77.2 and 108.6 ps) | own_1 |
| Hold buffers | at most 10% of cell area | slice 3.96% (3.7% in route_3), eligibility 4.06%, top 3.58% | own_1 |
| SLVT | at most 32% of cells | slice 14.8%, eligibility 12.3%, top 0.1% | route_3, own_1 |
| Utilization (routed) | 54% slice, 52% eligibility | slice 54.9% (over), eligibility 51.4% | route_3, own_1 |
| Top channels and outline | at most 12 um, 2:1 | 12.000 um widest, 2.000 | own_1 |
| Routing | M1-M6 partitions, M1-M7 top | every level routed with 0 router markers; drc and lvs pass on every level | so_elig_6, so_slice_3, so_top_2 |
| Static IR drop | 1% partition, 2% top | eligibility 0.89%; slice 0.80%; top 5.79% | so_elig_6, so_slice_3, so_top_2 |
| Scan chains | at most 400 flops | 93 chains, longest 380; every flop on a chain; shift passes flat through the top | own_1 |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_func3 |
| Release latency | at most 6 cycles | 6 | so_func3 |
| Mutants, coverage | 85% and 70%; 90% | 30 of 30, 20 of 20; 100% lines and branches (top); both partitions pass both at their own level | so_func3, so_elig_6, so_slice_3 |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Closed and open

Closed: the specification, interface and design review; the reference model
and its vectors; the full RTL, frozen; the testbench with all eleven runs
passing, every mutant of the draw caught and full line and branch coverage,
run in CI; constraints by level and mode; synthesis, floorplan, grid, scan,
placement, clock tree, routing and GDS of every level, with the hand-off
views from the Makefile; a whole sign-off run of every level; scan shift
through all 93 chains and the four-state reset run on the routed netlists;
CI on a clean clone. Flat timing, the clock report and the target check
run on the routed levels and fail on the items below.

Open, each listed in `signoff/pending` or in the run records:

- Eligibility partition: the gate-level shift run reads back table words
  written with chain data when `scan_en` falls (design review item P2).
- Slice: utilization of 54.9% against 54%; the outline has not been
  derived again from the routed area.
- Eligibility partition: built before the SRAM grid change and the last
  scan reorder changes, which `make signoff` would apply.
- Top: setup -748.3 ps, because the ingress FIFO is placed west of the
  eligibility partition and read east of it. A placement change (commit
  e39f5cf) brought setup to -64.6 ps at global route, but the top has not
  been routed with it. Also open at the top: hold -35.5 ps, 310 pins over
  the slew limit (no repair after global routing), IR drop 5.79% with one
  VSS feed point off its strap, one clock pin at 130 ps of slew, the
  slice's routed LEF, which differs
  from the one the top was built on, the partition pins' 22.6 ps spread
  and their arrival at about 300 ps against the partitions' 220 ps budget,
  and the flat skew of 114 ps.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking and derived sizes |
| `doc/interface.rst` | ports, link words, tables, registers, release and reset behaviour |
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

Stages of each partition are make targets that rerun only when the content
of their inputs, or the thread count that the Makefile pins (6), changed:
`place-slice`, `cts-slice`, `route-slice`, `final-slice` (GDS and extracted
timing) and `views-slice` (LEF, netlist, SPEF, SDC and Liberty for each
corner, one corner a session), and the same for `elig`. The top's stages
(`place-top`, `cts-top`, `route-top`, `gds-top`, `final-timing-top`,
`views-top`) follow file dates and read the partitions' views, so they are
made after them. `make signoff` builds every level from a clean checkout to
GDS and its views, runs the sign-off command whole on each, and then the
project's own checks (`make own-checks`: scan shift simulation, flat timing
and the clock report across the levels, targets, and the four-state reset
check, which `make xprop` also runs alone).
