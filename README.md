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

**Status: not signed off.** No level has a whole sign-off run that gives
SIGNOFF PASS. What is open is listed below and, item by item, in
`signoff/pending`.

## Targets and results

The RTL is frozen at commit 2a15b34. The figures below come from that RTL
and the flow of commit 51403c0, in the runs named beside them (records in
`runs/`, sign-off figures in `runs/signoff.csv`). Timing is at the slow
corner with the 5% derates (10% on the typical-only SRAM views) and 35 ps
of setup uncertainty, unless marked fast. Figures that pass through an SRAM
or partition view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 900 MHz | slack of at least 0 | eligibility +6.8 ps (extracted); slice +14.5 ps (global route); top -748.3 ps (extracted, partitions by their views) | so_elig_4, grt_2, top_final_1 |
| Hold at SS and FF | slack of at least 0 | eligibility +8.3 ps (fast, extracted); slice +9.9 ps (global route); top -32.7 ps (slow, extracted) | so_elig_4, grt_2, top_final_1 |
| Partition insertion | about 220 ps, types within 10 ps | slice 230.7 ps, eligibility 224.4 ps (placement parasitics); 240.8 and 237.3 ps in their views | cts_2 |
| Insertion from `clk` | at most 595 ps | not yet measured on routed databases | |
| Flat skew | at most 100 ps | not yet measured on routed databases | |
| Hold buffers | at most 10% of cell area | eligibility 4.8%, top 3.2%, slice 7,013 buffers (share not yet measured) | so_elig_4, top_cts_4 |
| SLVT | at most 32% of cells | eligibility 12.0% | own check on so_elig_4's database |
| Utilization (routed) | 54% slice, 52% eligibility | eligibility 52.1% (sign-off), 51.5% (own check, fill and taps left out) | so_elig_4 |
| Top channels and outline | at most 12 um, 2:1 | 12.000 um widest, 2.000 | checks_placed |
| Routing | M1-M6 partitions, M1-M7 top | eligibility clean (0 router markers, DRC passes); top clean (0 router markers after 16 iterations); slice in detailed routing | so_elig_4, top_route_3 |
| Static IR drop | 1% partition, 2% top | eligibility 0.99% | so_elig_4 |
| Scan chains | at most 400 flops | 93 chains; eligibility shift passes on its routed netlist (6 chains, longest 260) | own check |
| Throughput | 1 descriptor a cycle; 1 insert and 1 extract every 2 cycles per slice | 1,000 descriptors, 500 inserts, 500 extracts per kcycle | so_func3 |
| Release latency | at most 6 cycles | 6 | so_func3 |
| Mutants, coverage | 85% and 70%; 90% | 30 of 30, 20 of 20; 100% lines and branches (top); eligibility passes both at its own level | so_func3, so_elig_4 |
| Size | about 121,000 cells, 45 macros | about 119,000 cells after synthesis, 45 macros | synth_1, sorter_levels_trial |

## Closed and open

Closed: the specification, interface and design review; the reference model
and its vectors; the full RTL, frozen; the testbench with all eleven runs
passing, every mutant of the draw caught and full line and branch coverage,
run in CI; the sorter depth trial; constraints by level and mode; synthesis,
floorplan, grid, scan and placement of every level; the eligibility
partition routed to GDS with its hand-off views, whose whole sign-off run
gives SIGNOFF OPEN (26 checks pass, gatesim and electrical open); CI on a
clean clone.

Open, each listed in `signoff/pending`: detailed routing of the slice and of
the top, and with it their GDS, views and whole sign-off runs; the top's
setup on routed parasitics (data nets between the west region and the spine
go round the eligibility partition through the south channel); the
eligibility partition's four unbuffered output ports and the gate-level
shift run, which reads back table words written
with chain data when `scan_en` falls (design review item P2, an RTL fix);
flat timing and the clock report on the routed levels.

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
