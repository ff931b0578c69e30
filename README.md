# Manaslu-SGE

Manaslu-SGE is a checksum-verified 2:4 structured-sparse INT8 matrix engine for ASAP7 at 1.0 GHz. A
128-bit activation slice enters on the west edge every cycle and is broadcast to twelve hardened tiles
(sge_tile), each holding a double-buffered weight set for four output columns. Each tile gathers the
nonzero operands, computes four exact partial sums and a dense checksum, and raises a fault flag when
they disagree. The top (sge_top) holds the APB registers and fault status, the sequencer, the 64-bit
weight-fill port and eight fakeram_256x64 SRAMs, and drives 48 lanes of 20-bit partial sums on the east
edge. Full load is 384 multiply-accumulates per cycle with a fixed latency of 8 core cycles.

![sge_top placed](runs/sge_top_place.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the
design review is doc/design_review.rst.

## Status

The tile is routed to GDS and its full sign-off run gives SIGNOFF PASS (27 checks passed). The top is placed, scan-stitched and clock-tree
built, but it is not routed: global routing of the top is the open work, so the design is not signed
off. RTL freeze has not been declared.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns | setup slack +16.5 ps, hold +6.6 ps (FF), SIGNOFF PASS | tile sign-off |
| Core clock at SS, top | 1.0 ns | +13.6 ps setup, +7.9 ps hold after the clock tree, not routed | top cts stage |
| Latency | at most 13 cycles | 8 cycles, asserted for every slice | bench |
| Throughput | 384 MAC per cycle | 384 | bench, workload run |
| Tile cells | about 27,000 | 27,289 synthesized, 30,703 placed | trial synthesis, tile sign-off |
| Top cells | about 12,000 | 8,818 synthesized | trial synthesis |
| Tile utilization | 58 % | 59.5 % placed, 62.2 % routed | floorplan check, tile sign-off |
| Top utilization | 53 % | 53.0 % placed | floorplan check |
| Top aspect ratio | about 3:2 | 1.49 | floorplan check |
| Channels | at most 10 um | 8.10 um | floorplan check |
| SLVT share | at most 35 % | 0.4 % of tile cells after placement | tile place stage |
| Static IR drop, tile | 1.0 % | 0.27 % | tile sign-off |
| Static IR drop, top | 2.0 % | not run | |
| Idle power ratio | at most 15 % | not run | |
| Four-tile power ratio | at most 45 % | not run | |
| Tile power, workload | | 14.90 mW | tile sign-off |
| Tile clock skew and latency | | 39.4 ps, 219 ps at SS | tile sign-off |
| Tile DRC and router violations | 0 | 0 and 0 | tile sign-off |
| Coverage | 90 % of lines and branches | 100 % and 100 %, both levels | CI |

The figures come from builds of commit e560069 on the build folder of one machine: the tile from
`make sge_tile-views` and `signoff run signoff/sge_tile.toml`, the top from `make sge_top-cts`, and
the placement figures from `make check-floorplan`. runs/runs.rst lists the runs, and runs/signoff.csv
holds the tile's recorded sign-off figures.

Open items are listed in signoff/pending. The main ones are:

- The top is not routed. FastRoute did not clear its overflow over the third tile column, and the CUGR
  router, which did, leaves net trees that repair_design cannot rebuild (RSZ-0074), so the top's
  global-route stage stops (runs/sge_top_global_route.rst).
- Without a routed top there is no top GDS, top sign-off, flat timing, top scan shift or power ratio
  yet. scripts/flat_timing.sh, scripts/power_ratios.sh and the top part of scripts/scan_shift.sh are
  written but have not been run on final netlists of both levels.
- The top's scan stage unhooks scan_out[0] from a tie-low net that also drives prdata[19] to
  prdata[31], but the kept net still carries the name scan_out[0], so the written netlist drives that
  port from the tie cell and from chain 0. Icarus rejects the netlist and flat timing finds 14 partly
  annotated drivers. The kept net must be renamed in flow/sge_top/scan.tcl.
- Flat timing on a stand-in top (clock-tree database, estimated parasitics) read -1.9 ps setup at SS and
  -28.0 ps hold at FF. These figures do not predict the routed top. The top scan shift passed on a
  stand-in with the scan_out[0] short mended by hand in the copy, and failed with one SI pin tied low.
- The power-ratio script leaves the activity of logic between registers to the analysis tool, which
  put tile 0's workload power at 51.3 mW against 15.0 mW from a gate-level replay of the same window
  and 14.90 mW from the tile's sign-off. That inflates full load and lowers both ratios, so the method
  must change before its ratios count.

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
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make signoff` | both levels to GDS, the sign-off command on each, hand-off views and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels under build/handoff |

build/ may be a link to a folder elsewhere. Each stage saves a database under build/LEVEL/.
