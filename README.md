# Manaslu-SGE

Manaslu-SGE is a checksum-verified 2:4 structured-sparse INT8 matrix engine for ASAP7 at 1.0 GHz. A
128-bit activation slice enters on the west edge every cycle and is broadcast to twelve hardened tiles
(sge_tile), each holding a double-buffered weight set for four output columns. Each tile gathers the
nonzero operands, computes four exact partial sums and a dense checksum, and raises a fault flag when
they disagree. The top (sge_top) holds the APB registers and fault status, the sequencer, the 64-bit
weight-fill port and eight fakeram_256x64 SRAMs, and drives 48 lanes of 20-bit partial sums on the east
edge. Full load is 384 multiply-accumulates per cycle with a fixed latency of 8 core cycles.

![sge_top routed](runs/sge_top_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the
design review is doc/design_review.rst.

## Status

Both levels are routed to GDS. The tile's full sign-off run gives SIGNOFF PASS (27 checks). The top
was rebuilt in a second full pass with a denser supply mesh, a second split of clock leaves and a
three-pass ECO (clock, hold, and routing again the nets that came out far out of their way), and its
full sign-off run passes 28 checks and leaves two open: the gate-level bench from random starts (see
below), and the record of the top's figures, since no run was made with --record.
Flat timing fails on one net that the ECO's router detoured. The design is therefore not signed off.
The RTL is frozen at commit f509320.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns | setup +16.5 ps, hold +6.6 ps (FF), SIGNOFF PASS | tile sign-off |
| Core clock at SS, top | 1.0 ns | setup +18.4 ps, hold +7.1 ps (worst corner) | top sign-off |
| Latency | at most 13 cycles | 8 cycles, asserted for every slice | bench |
| Throughput | 384 MAC per cycle | 384 | bench, workload run, both levels |
| Tile cells | about 27,000 | 27,289 synthesized, 30,703 placed | trial synthesis, tile sign-off |
| Top cells | about 12,000 | 8,818 synthesized | trial synthesis |
| Tile utilization | 58 % | 59.5 % placed, 62.2 % routed | floorplan check, tile sign-off |
| Top utilization | 53 % | 53.0 % placed | floorplan check |
| Top aspect ratio | about 3:2 | 1.49 (401.38 x 270.0 um die) | floorplan check |
| Channels | at most 10 um | 8.10 um | floorplan check |
| SLVT share | at most 35 % | 0.4 % of tile cells, 0.8 % of top cells (first pass) | place and grt stages |
| Static IR drop, tile | 1.0 % | 0.27 % | tile sign-off |
| Static IR drop, top | 2.0 % | 1.81 % VDD, 1.95 % VSS | top sign-off |
| Idle power ratio | at most 15 % | 2.78 % (first pass) | power-ratio script |
| Four-tile power ratio | at most 45 % | 38.38 % (first pass) | power-ratio script |
| Power, workload | | tile 14.90 mW, top 247.88 mW with SRAMs | sign-off of each level |
| M6 nets over a tile row | about 570 of 1,383 tracks | 580, with supply pads on about 320 | sge_top-tracks, scripts/ir_mesh/m6_tracks.tcl |
| Port skew, top | 50 ps | 38.8 ps | top sign-off |
| Flat timing | 0 | setup -132.8 ps on one detoured net, hold +6.6 ps, boundary hold at least +11.3 ps | flat timing script |
| DRC and router violations | 0 | tile 0 and 0, top deck passed (258 rules), router 0 | sign-off, route logs |
| Coverage | 90 % of lines and branches | 100 % and 100 %, both levels | CI, top sign-off |

The tile's figures come from its sign-off run at commit aaea0f5 (SIGNOFF PASS, 27 checks), on a build
of commit e560069. Between the two commits the tile's RTL and flow differ only in a clock parasitics
setting that the tile does not use. The top's figures come from the second full pass
(runs/sge_top_second_pass.rst): make from the floorplan through the ECO's clock pass at commit
8d8f585 with 12 threads, the hold pass and the detour pass as committed since, both run by hand with
12 threads, and the stacks over the tiles cut from ten to eight cut rows on the routed database by
scripts/ir_mesh/variant.tcl before the finish stage, and its sign-off run (`signoff run signoff/sge_top.toml -j 12`,
build/signoff_runs/top_third). flow/sge_top/pdn.tcl now builds eight rows at the
floorplan; a top built that way was taken through global routing only (0 overflow, -2.3 ps of
setup at SS), not to GDS. The power ratios and the SLVT
share are from the first pass (build of f890571). runs/runs.rst lists the runs.

Open items are listed in signoff/pending, each with its figure and cause. The main ones are:

- The top's gate-level bench fails from random starts, because the tile's bank_reuse assertion is
  armed by the tile's rst_n, which comes from a top register that starts random. The fix is an arming
  flag that waits for the first reset; it changes the tile's synthesized netlist (ABC maps the tile
  differently once the flag is elaborated), so it needs a rebuild and new sign-off of the tile and
  then of the top, which did not fit in this pass.
- One net (net10220, a buffer to the act_data[25] pins of three tiles) was routed by the ECO up a
  channel and back, 737 um for pins 179 um apart, and routed again the same way by the detour pass.
  Its 1.56 ns of slew at u_tile_11 gives -132.8 ps in flat timing; the top's own timing passes it
  through the tile's timing view.
- The top's static drop on VSS is 1.95 % against 2.0 %, with 0.3 mV to spare.
- The top's scan shift passed on its final netlist (9 chains at 100 MHz) once the simulation gives the
  registers' outputs 100 ps; with the models' zero delay, chain 6 had lost a bit in a delta-cycle race.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with
read_slang), Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts read in place
from `$FLOW_HOME/platforms/asap7`.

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
| `make sge_tile-views` | tile from synthesis to GDS and its views (LEF, Liberty by corner, netlist, SPEF) |
| `make sge_top-cts` | top through scan and clock tree, on the routed tile's views |
| `make build/sge_top/final.gds` | top through global route, detailed route and the ECO's three passes to GDS |
| `make sge_top-tracks` | M6 nets over each tile row, from the top's global route |
| `make flat-timing` | flat timing of the top with the tiles' netlists and parasitics |
| `make scan-shift` | scan shift through every chain of the tile and of the top |
| `make power-ratios` | the idle and four-tile power ratios from gate-level activity of both levels |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make signoff` | both levels to GDS, the sign-off command on each, hand-off views and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels under build/handoff |

build/ may be a link to a folder elsewhere. Each stage saves a database under build/LEVEL/.
