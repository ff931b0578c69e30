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

Release 1.0 is commit 06f5d56 (runs/release_1.0.rst). Its hand-off Liberty views of the top read the top's
ports up to 41.3 ps better than the top's own netlist (input setup at SS), and input hold at FF up to 24.5 ps
and output hold at FF up to 21.3 ps better (runs/top_views.rst). One table per corner also made hold at SS and
setup at FF read 5 to 10 ps too well through the tile's views. An SoC that times the block through those views
could accept paths that fail, so release 1.0's hand-off should not be used.

Release 1.0.1 is commit 489a841 (runs/release_1.0.1.rst), and it corrects the views. Every view carries an
early and a late clock-to-output arc, each port's first or last cell stands at its pin, and both view checks
pass at setup and hold at SS and FF within 0.9 ps. Its release run, `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of 489a841 with a new empty build folder and an empty HOME, ended with exit 0 after 3 h 49.6 min and
gave SIGNOFF PASS at both levels under the release bars (28 and 30 passed, the lock comparison among them),
and every own check of `make signoff` passed. signoff/pending is empty. The table gives the figures of that
run. Commit 489a841 has the design and flow files of ff50e4a, whose build gave the same layout and figures in
3 h 54.4 min and renewed the top's record in runs/signoff.csv, so the release run compared its build with the
record of its own layout. The RTL is frozen at commit f509320.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 ns | setup +11.8 ps (SS), hold +6.5 ps (FF), SIGNOFF PASS with `--release` | tile sign-off |
| Core clock, top | 1.0 ns | setup +48.9 ps (SS, act_valid to u_loader.addr[10]_reg), hold +7.8 ps (SS) and +6.1 ps (FF), SIGNOFF PASS with `--release` | top sign-off |
| Flat timing, both levels | 0 | setup +11.8 ps (SS), hold +6.1 ps (FF), hold +7.8 ps (SS), setup +207.3 ps (FF), 0 pins over their slew limit | flat-timing |
| Tile views against flat timing | at most 2 ps better | every class at setup and hold at SS and FF at most +0.9 ps (setup at FF, tile to tile) | check-handoff |
| Top views against the top's netlist | at most 2 ps better | every class at setup and hold at SS and FF within -0.2 to +0.1 ps | check-top-view |
| Broken views | each fails its check | every broken copy fails (6 cases) | check-view-cases |
| Port wiring | 5 um between a port and each cell pin on its net | tile 4.46 um (act_data[1]), top 3.13 um (wfill_data[18]) | check-floorplan-final |
| Latency | at most 13 cycles | 8 cycles, asserted for every slice | tile and top sign-off, bench |
| Throughput | 384 MAC per cycle | 384 | tile and top sign-off, bench (test=workload) |
| Tile cells | about 27,000 | 27,289 synthesized, 30,656 in the final layout | tile sign-off, check-slvt |
| Top cells | about 12,000 | 8,818 synthesized, 17,010 in the final layout | top sign-off, check-slvt |
| Tile utilization | 58 % +- 1 at the floorplan | 57.21 % (59.53 % placed, 62.16 % routed, for information) | check-floorplan-final |
| Top utilization | 53 % +- 0.5, both levels' cells and SRAMs at placement | 52.89 % (50.79 % at the floorplan, 55.32 % routed, for information) | check-floorplan-final |
| Tile outline | 6,560 to 6,800 um2 | 6,771.7 um2 (76.464 x 88.56 um) | tile sign-off, goals |
| Top outline | 107,350 to 109,400 um2 | 108,373 um2 (401.38 x 270.0 um, aspect 1.49) | top sign-off, goals |
| Channels | at most 10 um | 8.10 um | check-floorplan-final |
| SLVT share | at most 35 % | tile 4.23 % (1,297 of 30,656), top 0.75 % (127 of 17,010), both 4.08 % | check-slvt |
| Static IR drop, tile | 1.0 % | 0.33 % VDD, 0.27 % VSS | tile sign-off |
| Static IR drop, top | 2.0 % | 1.81 % VDD, 1.95 % VSS | top sign-off |
| Idle power ratio | at most 15 % | 2.66 % | power-ratios |
| Four-tile power ratio | at most 45 % | 38.46 % | power-ratios |
| Power, workload (TT) | | tile 14.94 mW, top 247.31 mW with SRAMs | tile and top sign-off |
| Port skew | 50 ps | tile 13.9 ps, top 42.7 ps | tile and top sign-off |
| Slew | 320 ps | tile 294.8 ps (FF), top 296.3 ps (SS, place13062/A) | tile and top sign-off |
| Clock-pin slew (TT) | 60 ps | tile 35.3 ps, top 41.6 ps | tile and top sign-off |
| DRC and router violations | 0 | tile and top decks pass, router 0 | tile and top sign-off |
| Coverage | 90 % of lines and branches | 100 % and 100 %, both levels | tile and top sign-off |
| Mutants | 85 % (all), 70 % (control) | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20, the survivor proven unobservable | tile and top sign-off, `make proof` |
| Scan shift | every chain | 4 tile chains, and the top's 9 chains in one simulation each, side by side | scan-shift |
| Four-state reset | no control output unknown after reset | last unknown at 13.8 ns, resets released at 22.2 ns | four-state |

## Release 1.1 (in progress)

Release 1.1 adds FIRST_FAULT (offset 0x028), a core-domain record of the first counted fault's tile, weight set
and bank, as a functional ECO on the frozen top of release 1.0.1 (doc/interface.rst, FIRST_FAULT; the
specification's First-fault record and First-fault ECO). rtl/, tb/ and model/ stay those of release 1.0.1, and
the change is one patch, eco/first_fault.patch, that make applies to a copy under build/sge_top_eco1/src. The
tile does not change. Release 1.1 has not been built end to end by one make, and it has no release run.
runs/release_1.1.rst records the ECO's runs. The figures below come from the layout of the present patch and flow
(the ECO's eleventh layout of it, made on 2026-12-29 on a rebuild of the frozen top on a fresh machine, with the
flow files of commit 3d53105).

Done and measured:

- The change's specification was reviewed before the patch. doc/design_review.rst has its rows E1 to E5 and
  F1 to F18, with the finding not taken and why where one is not.
- OVERFLOW is cleared by a write of 1 to its own bit, so software's write-back of the value that it read keeps
  an OVERFLOW that a fault set after that read. test=first_fault has that case, and it fails on the first patch.
- The patched top passes its bench (16 runs, among them test=first_fault and test=first_fault_random),
  coverage (403 of 403 lines, 147 of 147 branches) and mutants (30 of 30, 19 of 20 control), and CI runs all
  three on both tops. The fault-flag demonstration reads 585 FIRST_FAULT values bit-exact against the model on
  the patched RTL (`make fault-demo-eco1_rtl`), and the four-state reset run passes on it.
- The ECO (`make sge_top_eco1-final`) runs as a script of stages on the frozen final database: the cones that
  Yosys cannot prove equal are copied (52 released pins, 87 new registers and clock gates, 433 gates), 202 dead
  gates are swept and their nets' wires removed, new cells are placed with every start cell held, the 39 new
  clock sinks hang on one BUFx12 driven from leaf 15's net, which clocks no port register, the 79 new flops
  join chain 7, repair touches new nets only, and only the 1,021 changed nets are routed, with the top's own
  global router (0 router violations). A mend stage then checks the spliced design and routes again one net of
  each marker between two nets (19 corner-spacing markers, then 7, then 3, then none, in three rounds).
- The nets that carry port timing (both clock trees and the nets on port paths, the APB inputs aside) keep their
  released wires: new cells stay off their metal, a protected net that gains pins (leaf 15's net, and the taps
  on the pready and prdata[12] registers) keeps its wire and gets a routed branch, and new routes keep a track
  free beside them. The scan_en nets keep their wires in the same way, without the free track. The extraction
  joins every pin of the 1,027 routed and branched nets (scripts/spef_connected.py, which
  `make check-spef-case` shows failing on an open branch).
- signoff run of sge_top_eco1 on that layout gives SIGNOFF PASS (30 passed; run with --record in the main
  checkout on that build, not inside a make signoff): clock-pin slew 52.9 ps at TT against 60, setup +48.2 ps
  and hold +0.5 ps, frozen and goals (758 cells added, 202 removed, none moved or resized, 1,227 nets rerouted,
  within the goals of 760, 220, 0 and 1,250), routing, drc, lvs and electrical among the checks. The released
  top's sign-off on the same build of the frozen top gave SIGNOFF PASS (30 passed) beside the ninth layout, and
  was not run again.
- The own checks of `make signoff` that read the ECO's layout, run on that build as make targets beside each
  other (not in one `make signoff`), pass: scan-shift-eco1, flat-timing-eco1, power-ratios-eco1,
  check-floorplan-eco1, check-slvt-eco1, check-handoff-eco1, check-top-view-eco1, check-view-cases-eco1 and
  fault-demo-eco1 on the patched RTL, its synthesis and the ECO's final netlist. four-state, four-state-eco1,
  scan-shift-tile and check-cases, whose inputs the ECO's flow does not touch, passed on the same build beside
  the ninth layout and were not run again. check-views-eco1 fails (below).

Open (each failing item stands in signoff/pending):

- The views of the ECO's top fail the comparison with release 1.0.1 (`make check-views-eco1`) on 153 arcs, all
  of them prdata (143, up to +10.3 ps at the slow corner) and pready (10, up to +4.3 ps). Their registers'
  output nets gain a tap of the new read path or lose a swept gate's pin, and a net that does both is routed
  again, so these arcs move with each layout's route (prdata +7.5 ps on the ninth layout, +5.3 ps on the tenth).
  Every other port stays within 2 ps, and the APB inputs stay within their budgets.
- A clean `make signoff` with the ECO in one run and the release run have not been made, and the time of
  `make signoff` with the ECO is not known. doc/integration.rst still describes release 1.0.1 alone.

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

signoff/pending holds only release 1.1's open items (Release 1.1 above); release 1.0.1 has none.

- A clean `make signoff` of release 1.0.1 took 3 h 49.6 min in the release run, 70.4 minutes inside five hours on this
  machine (3 h 54.4 min in the build of ff50e4a). The top's ECO took 95.2 minutes of it: each of its three
  passes routes the whole top again in detail (25 to 35 minutes a pass), though no pass edits more than about
  300 cells.
- Flat hold of the top is +6.1 ps at FF and +7.8 ps at SS. Flat setup at SS is +11.8 ps, inside a tile.
- The top's static drop on VSS is 1.95 % against 2.0 %, with 0.3 mV to spare, for the assumed bump pattern.
- Port skew of the top is 42.7 ps against 50 ps, at u_output.fault_flag[8]_reg, 42.7 ps before the
  registers' mean at SS (not traced). Two u_loader registers hang on a slow clock leaf, and the skew pass
  leaves a register there when no nearby clock net serves and its offset is within 45 ps.
- The global router sends a few nets from the west strip round a tile row on M3 where tile 4's act_data pins
  crowd the M6 band. The ECO's last pass routes any net over 300 ps of slew again inside the box of its pins
  (two nets in this build), and so does any net whose wire is longer than twice the half perimeter of its
  pins plus 40 um (the same two nets). The largest slew left is 296.3 ps at SS against 320 ps.
- The skew pass repairs hold on placement estimates, which read hold about 20 ps worse than the extracted
  route, so it added hold buffers (280 in this build) that the extraction did not ask for. They cost area and
  leakage, not timing.
- One mutant survives the top's mutation run: in u_tile_0.u_bank_1, the check group's enable stuck at
  load_en. A formal proof (`make proof`, SymbiYosys with smtbmc and z3, k-induction) shows it
  unobservable, under two assumptions, both copies powering up alike and no start during a run, which
  CTRL refuses. The same mutant in rows 1 and 2 is observable, and the proof's second task finds it.
- The top's scan shift passes on its final netlist only once the simulation gives the registers' outputs
  100 ps. With the models' zero delay, a chain loses a bit in a delta-cycle race.
- The new classes of both view checks (hold at SS, setup at FF) were never run on release 1.0's views, since
  no build of 1.0 was at hand. Its error there is known only from the design of its views.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and OpenROAD, OpenSTA, Yosys
(with read_slang), SymbiYosys with z3, Icarus Verilog, Verilator and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```sh
bash .ci/run
```

It runs `make ci`: the lock comparison, bench, mutants and coverage of both levels and of the patched top
of release 1.1, the four-state reset simulation of the released and the patched RTL, the tile's flow
through placement with its constraint checks, early sign-off of the tile's placed database and the top's
synthesized netlist, and the floorplan check on both placed levels. The top is built there on views of the
placed tile.

## Make targets

| Target | Result |
|---|---|
| `make signoff` | both levels from synthesis to GDS as in release 1.0.1, the first-fault ECO on the top, the sign-off command on sge_tile, sge_top and sge_top_eco1, release 1.1's hand-off and the own checks on it, four steps side by side |
| `make sge_top_eco1-final` | the first-fault ECO on the frozen top, stage by stage (sge_top_eco1-netlist, -place, -route), to GDS under build/sge_top_eco1 |
| `make sge_top_eco1-views` | the ECO's top views (LEF, Liberty by corner, netlist, SPEF) |
| `make sge_tile-views` | tile from synthesis to GDS and its views (LEF, Liberty by corner, netlist, SPEF) |
| `make build/sge_top/final.gds` | top through global route, detailed route and the ECO's three passes to GDS |
| `make flat-timing` | flat timing of the top with the tiles' netlists and parasitics |
| `make scan-shift` | scan shift through every chain of the tile and of the top |
| `make power-reports` | power of both levels at the three loads, and the idle and four-tile ratios |
| `make check-floorplan` | floorplan and scan targets on both placed levels (`check-floorplan-final` adds the routed figures) |
| `make check-slvt` | SLVT share of the final databases, each level and both together |
| `make check-cases` | broken copies of the built databases, which the floorplan (port wiring included) and SLVT checks must fail |
| `make check-handoff` | the hand-off views against each other, and the top through the tile's views against flat timing, setup and hold at SS and FF |
| `make check-top-view` | the top's hand-off Liberty against its own netlist, port by port, setup and hold at SS and FF |
| `make check-view-cases` | broken copies of both levels' views, which check-handoff and check-top-view must fail |
| `make layout-pictures` | pictures of both final layouts under build/pictures, which runs/ keeps |
| `make fault-demo` | test=faults on the RTL and the netlists of both levels, and a planted stuck product bit |
| `make fault-demo-eco1` | the runs in ECO1_FAULT_RUNS on the patched top's RTL, its synthesis and the ECO's final netlist, with every read of FIRST_FAULT checked against the model |
| `make four-state-eco1` | the four-state reset run on the patched RTL |
| `make handoff-eco1` | release 1.1's hand-off under build/handoff_eco1: the released tile as in `make handoff`, the ECO's top views and GDS, and the SDCs of both levels |
| `make checks-eco1` | the checks above on release 1.1, as flat-timing-eco1, check-handoff-eco1, check-top-view-eco1, check-view-cases-eco1, check-floorplan-eco1, check-slvt-eco1, power-ratios-eco1 and scan-shift-eco1, each writing to its own folder (build/flat_timing_eco1 and so on), with check-views-eco1 |
| `make check-views-eco1` | the top's Liberty views of release 1.1 against release 1.0.1's at every corner, port by port and arc by arc: the APB inputs within their 2.25 ns budget, every other arc within 2 ps |
| `make proof` | the proof that the surviving mutant of tile 0 is unobservable, and its failing row 1 task |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels under build/handoff |
| `make sge_top-tracks` | M6 nets over each tile row, from the top's global route |

`scripts/integration_figures.sh` prints the figures of the integration notes' outline, clock and port
budget tables from a built folder (build/integration/figures.txt).

Thread counts are pinned (8 for the tile, 12 for the top, and 15 for the detailed routes that run with nothing
beside them: the tile's route and ECO and the top's ECO passes), so that a build repeats exactly. build/ may be
a link to a folder elsewhere. Each stage saves a database under build/LEVEL/.

## Release

Release 1.0.1 is commit 489a841. Its release build ran on a fresh clone of that commit, with build/ a new
link to an empty folder and an empty HOME:

```sh
make signoff SIGNOFF_ARGS=--release    # 2026-12-27, 12:05:54 to 15:55:33 UTC, exit 0, 3 h 49.6 min
```

It gave SIGNOFF PASS sge_tile (28 passed) and SIGNOFF PASS sge_top (30 passed) under the release bars, with
the record check comparing both levels with runs/signoff.csv (18 of 18 and 19 of 19 items), and every own
check passed. runs/release_1.0.1.rst gives the figures, the step times and the reasons for every change from
1.0. Commit 489a841 changes no design, constraint or flow file of ff50e4a; it adds the records of the build of
ff50e4a, which gave the same layout (equal DEF, netlists and SPEF at both levels) in 3 h 54.4 min, and the
top's row of runs/signoff.csv that a record run on that build wrote before the release run. The build of
ec484cc ran the top's ECO in five passes and took 4 h 57.0 min; the first, of commit 61c97aa, ran the
detailed router on fewer threads and gave the same layout as ec484cc. The figures in this README, in
runs/release_1.0.1.rst and in the integration notes come from the release build of 489a841 unless they name
another build.

The hand-off is build/handoff of the release build (`make handoff`). Its Liberty views time as the netlists do
at setup and hold at SS and FF, within 0.9 ps. The views of release 1.0 read the top's ports up to 41.3 ps better
than its netlist (see Status). That error is corrected in 1.0.1. The integration notes take their figures from
the release build.

Release 1.0 is commit 06f5d56 (runs/release_1.0.rst), and its hand-off carries the view error stated under
Status. It was built by the same command on a fresh clone of 06f5d56, and its build was repeated on a fresh
machine from a clean clone with an empty HOME, which ended with exit 0 after 5 h 55 min and gave that release's
figures. Outside the project's own checkout the sign-off's lock comparison has nothing to compare, so the
verdicts there read 27 and 29 passed with lock not applicable, where runs/release_1.0.rst gives 28 and 30. The
top's scan shift ran 2 h 20 min on one core there. The top's chains now shift in one simulation each, side by
side (`make scan-shift`), and every recipe's wall time goes to build/step_times.log.
