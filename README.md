# Manaslu-SGE

Manaslu-SGE is a checksum-verified 2:4 structured-sparse INT8 matrix engine for ASAP7 at 1.0 GHz. A
128-bit activation slice enters on the west edge every cycle and is broadcast to twelve hardened tiles
(sge_tile), each holding a double-buffered weight set for four output columns. Each tile gathers the
nonzero operands, computes four exact partial sums and a dense checksum, and raises a fault flag when
they disagree. The top (sge_top) holds the APB registers and fault status, the sequencer, the 64-bit
weight-fill port and eight fakeram_256x64 SRAMs, and drives 48 lanes of 20-bit partial sums on the east
edge. Full load is 384 multiply-accumulates per cycle with a fixed latency of 8 core cycles.

![sge_top routed](runs/sge_top_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
integration notes are doc/integration.rst, and the design review is doc/design_review.rst.

## Status

Both levels are signed off from one build. `make signoff` from a clean checkout of commit 5a4a9ae, with
an empty build folder, rebuilt the tile and the top from synthesis to GDS and gave SIGNOFF PASS at
sge_tile (28 checks) and at sge_top (30 checks), and every own check that it runs passed: flat timing,
scan shift through every chain of both levels, the four-state reset simulation, the power ratios, the
floorplan check and the SLVT share, in 4 h 39 min (runs/closure.rst). The rebuild repeats the earlier passes byte for
byte. The commits after 5a4a9ae add records, documents, the fault-flag, hand-off, proof and broken-copy
scripts and their make targets, and power reports beside the ratios; none of them changes a database or
view of the build. The RTL is frozen at commit f509320.

Every figure below comes from that run (runs/closure.rst) or from the project's scripts on its build
folder, which the table names. "Tile sign-off" and "top sign-off" are the sign-off command's runs inside
`make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 ns | setup +16.5 ps (SS), hold +6.6 ps (FF), SIGNOFF PASS | tile sign-off |
| Core clock, top | 1.0 ns | setup +27.9 ps (SS), hold +6.7 ps (FF), SIGNOFF PASS | top sign-off |
| Flat timing, both levels | 0 | setup +16.5 ps, hold +3.3 ps, 0 pins over their slew limit | flat-timing |
| Latency | at most 13 cycles | 8 cycles, asserted for every slice | tile and top sign-off, bench |
| Throughput | 384 MAC per cycle | 384 | tile and top sign-off, bench (test=workload) |
| Tile cells | about 27,000 | 27,289 synthesized, 30,703 placed | tile sign-off |
| Top cells | about 12,000 | 8,818 synthesized, 17,065 placed | top sign-off |
| Tile utilization | 58 % +- 1 at the floorplan | 57.21 % (59.53 % placed, 62.22 % routed, for information) | check-floorplan-final |
| Top utilization | 53 % +- 0.5, both levels' cells and SRAMs at placement | 52.89 % (50.79 % at the floorplan, 55.38 % routed, for information) | check-floorplan-final |
| Tile outline | 6,560 to 6,800 um2 | 6,771.7 um2 (76.464 x 88.56 um) | tile sign-off, goals |
| Top outline | 107,350 to 109,400 um2 | 108,373 um2 (401.38 x 270.0 um, aspect 1.49) | top sign-off, goals |
| Channels | at most 10 um | 8.10 um | check-floorplan-final |
| SLVT share | at most 35 % | tile 4.94 % (1,516 of 30,703), top 0.79 % (134 of 17,064), both 4.75 % | check-slvt |
| Static IR drop, tile | 1.0 % | 0.25 % VDD, 0.27 % VSS | tile sign-off |
| Static IR drop, top | 2.0 % | 1.81 % VDD, 1.95 % VSS | top sign-off |
| Idle power ratio | at most 15 % | 2.68 % | power-ratios |
| Four-tile power ratio | at most 45 % | 38.45 % | power-ratios |
| Power, workload (TT) | | tile 14.90 mW, top 247.67 mW with SRAMs | tile and top sign-off |
| Port skew | 50 ps | tile 14.8 ps, top 36.9 ps | tile and top sign-off |
| Clock-pin slew (TT) | 60 ps | tile 35.2 ps, top 47.4 ps | tile and top sign-off |
| M6 nets over a tile row | about 570 of 1,383 tracks | 576 (row 2), with supply shapes on about 330 | sge_top-tracks on the run's global route |
| DRC and router violations | 0 | tile and top decks pass (258 rules), router 0 | tile and top sign-off |
| Coverage | 90 % of lines and branches | 100 % and 100 %, both levels | tile and top sign-off |
| Mutants | 85 % (all), 70 % (control) | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20, the survivor proven unobservable | tile and top sign-off, `make proof` |
| Scan shift | every chain | 4 tile chains, 9 top chains (8 on core_clk, 1 on pclk) at 100 MHz | scan-shift |
| Four-state reset | no control output unknown after reset | last unknown at 13.8 ns, resets released at 22.2 ns | four-state |

The fault-flag demonstration (runs/fault_flags.rst), the power reports at three loads
(runs/power_ratios.rst), the broken-copy cases and the hand-off cross-check ran on the same build folder
after the run, from later commits.

## Checks that do not apply

The sign-off command reports these checks as not applicable, with these reasons from its report:

| Check | Level | Reason in the report |
|---|---|---|
| frozen | both | the configuration freezes nothing (no ECO on a frozen database) |
| antenna | both | the kit has no antenna rules |
| rebuilt | both | no [[rebuilt]] view is listed (the views are built, not committed) |
| faults | both | no [[fault]] is listed for this run (the project's broken-copy cases, `make check-cases`, and the proof's failing task stand in) |
| macros | sge_tile | the layout holds no macro |
| levels | sge_tile | no macro is a hardened block with a gds and no netlist |

## Open items and known weaknesses

signoff/pending lists the misses that the project's own scripts leave. The sign-off command has none.

- The hand-off views hide timing. Through the tile's Liberty views the top reads up to 8.4 ps more hold
  slack and 32.8 ps more setup slack at the tile's pins than flat timing (`make check-handoff` fails,
  runs/tile_views.rst). write_timing_model builds the clock-to-output arcs from the late arrival, takes
  the input checks without derates at the SDC's input slew, and times from an ideal clock edge. The design
  meets timing flat, which `make signoff` checks, so no miss is hidden from the sign-off. A change to
  flow/stages/views.tcl that brings every path class within 1 ps of flat timing was tested on the views
  alone; it changes the top's build and waits for the next full build. Even then one table serves both
  checks of a corner, so the slow view reads SS hold and the fast view FF setup too well.
- The detour check measures spans between instance origins. It sends net9915 and net9965 round again,
  which are not out of their way (73 um spans), and misses load_row_data[565] (285 um of wire for a
  109 um span, 289 ps of slew at place11456/A against 320 ps), which stays in the final database
  (runs/sge_top_detours.rst). The fix measures from pins, and waits for the next full build.
- The top's static drop on VSS is 1.95 % against 2.0 %, with 0.4 mV to spare.
- Flat hold from the tiles' outputs to the top's output registers is +3.3 ps at FF
  (u_tile_6/t5_lane[74]_reg to u_output.g_tile[6].lanes[77]_reg).
- One mutant survives the top's mutation run: in u_tile_0.u_bank_1, the check group's enable stuck at
  load_en. A formal proof (`make proof`, SymbiYosys with smtbmc and z3, k-induction) shows it
  unobservable, under two assumptions, both copies powering up alike and no start during a run, which
  CTRL refuses. The same mutant in rows 1 and 2 is observable, and the proof's second task finds it.
- The top's scan shift passes on its final netlist only once the simulation gives the registers' outputs
  100 ps; with the models' zero delay, a chain loses a bit in a delta-cycle race.
- The clock tree paths in the hand-off Liberty of the top are not consistent with each other at SS
  (early 391.8 ps against late 287.8 ps); the integration notes give the measured arrivals instead. The
  cause was not found.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and OpenROAD, OpenSTA, Yosys
(with read_slang), SymbiYosys with z3, Icarus Verilog, Verilator and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```sh
bash .ci/run
```

It runs `make ci`: the lock comparison, bench, mutants and coverage of both levels, the four-state
reset simulation, the tile's flow through placement with its constraint checks, early sign-off of the
tile's placed database and the top's synthesized netlist, and the floorplan check on both placed
levels. The top is built there on views of the placed tile.

## Make targets

| Target | Result |
|---|---|
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each, the hand-off views and the own checks, four steps side by side |
| `make sge_tile-views` | tile from synthesis to GDS and its views (LEF, Liberty by corner, netlist, SPEF) |
| `make build/sge_top/final.gds` | top through global route, detailed route and the ECO's three passes to GDS |
| `make flat-timing` | flat timing of the top with the tiles' netlists and parasitics |
| `make scan-shift` | scan shift through every chain of the tile and of the top |
| `make power-reports` | power of both levels at the three loads, and the idle and four-tile ratios |
| `make check-floorplan` | floorplan and scan targets on both placed levels (`check-floorplan-final` adds the routed figures) |
| `make check-slvt` | SLVT share of the final databases, each level and both together |
| `make check-cases` | broken copies of the built databases, which the floorplan and SLVT checks must fail |
| `make check-handoff` | the hand-off views against each other, and the top through the tile's views against flat timing |
| `make fault-demo` | test=faults on the RTL and the netlists of both levels, and a planted stuck product bit |
| `make proof` | the proof that the surviving mutant of tile 0 is unobservable, and its failing row 1 task |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels under build/handoff |
| `make sge_top-tracks` | M6 nets over each tile row, from the top's global route |

Thread counts are pinned (8 for the tile, 12 for the top), so that a build repeats exactly. build/ may be
a link to a folder elsewhere. Each stage saves a database under build/LEVEL/.

## Release

Release 1.0 has not been made. It waits for the views fix listed above, whose rebuild of the top must
pass `signoff run --release` at both levels with nothing open.
