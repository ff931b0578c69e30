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
is routed with CUGR, repaired by a two-pass ECO and run through sign-off, which fails: one open net
left by the ECO, a setup miss of 2.1 ps on one input path, clock-pin slews of 74 ps at five registers,
six slews over the Liberty limit, a static IR drop of 3.9 % against 2.0 %, and the gate-level bench
from random starts. The design is therefore not signed off. The RTL is frozen at commit f509320.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.0 ns | setup +16.5 ps, hold +6.6 ps (FF), SIGNOFF PASS | tile sign-off |
| Core clock at SS, top | 1.0 ns | setup -2.1 ps (one input path), hold +0.8 ps (FF) | top sign-off |
| Latency | at most 13 cycles | 8 cycles, asserted for every slice | bench |
| Throughput | 384 MAC per cycle | 384 | bench, workload run, both levels |
| Tile cells | about 27,000 | 27,289 synthesized, 30,703 placed | trial synthesis, tile sign-off |
| Top cells | about 12,000 | 8,818 synthesized | trial synthesis |
| Tile utilization | 58 % | 59.5 % placed, 62.2 % routed | floorplan check, tile sign-off |
| Top utilization | 53 % | 53.0 % placed | floorplan check |
| Top aspect ratio | about 3:2 | 1.49 (401.38 x 270.0 um die) | floorplan check |
| Channels | at most 10 um | 8.10 um | floorplan check |
| SLVT share | at most 35 % | 0.4 % of tile cells, 0.8 % of top cells | place and grt stages |
| Static IR drop, tile | 1.0 % | 0.27 % | tile sign-off |
| Static IR drop, top | 2.0 % | 3.93 % VDD, 3.46 % VSS | top sign-off |
| Idle power ratio | at most 15 % | 2.78 % | power-ratio script |
| Four-tile power ratio | at most 45 % | 38.38 % | power-ratio script |
| Power, workload | | tile 14.90 mW, top 246.87 mW with SRAMs | sign-off of each level |
| M6 nets over a tile row | about 570 of 1,383 tracks | 584 | sge_top-tracks |
| Port skew, top | 50 ps | within 50 ps | top sign-off |
| Flat timing | 0 | setup -2.0 ps (same input path), hold +0.8 ps, boundary paths at least +7.8 ps | flat timing script |
| DRC and router violations | 0 | tile 0 and 0, top 0 on the clock pass's GDS and router 0 | sign-off, route logs |
| Coverage | 90 % of lines and branches | 100 % and 100 %, both levels | CI, top sign-off |

The tile's figures come from its sign-off run at commit aaea0f5 (SIGNOFF PASS, 27 checks), on a build
of commit e560069. Between the two commits the tile's RTL and flow differ only in a
clock parasitics setting that the tile does not use. The top's figures come from a build of commit f890571 (make through
build/sge_top/final.gds, the ECO's hold pass run by hand with 10 threads) and its sign-off run
(runs/sge_top_first_pass.rst). The power ratios are from `make power-ratios` on the final netlists of
both levels with their extracted parasitics, at the same commit. runs/runs.rst lists the runs.

Open items are listed in signoff/pending, each with its figure and cause. The main ones are:

- One net (net233) is open after the ECO's clock pass. repair_design resized a cell on it, and the ECO
  routes again only nets whose connections changed. The ECO must also route the nets of resized cells.
- The static IR drop at the top is 3.93 % on VDD at a tile's supply pin and 3.46 % on VSS at an SRAM,
  against 2.0 %, with an average of 0.85 %. The path from the bump pads to the macros' pins has not
  been analysed.
- The top's gate-level bench fails from random starts, because the tile's bank_reuse assertion is
  armed by the tile's rst_n, which comes from a top register that starts random. The RTL is frozen, so
  the assertion was left as it is.
- The top's scan shift failed on chain 6 (an off-by-one shift) on the first ECO's netlist, and the
  final netlist was not simulated. The tile's scan shift passed on its final netlist.
- There is no clock-path slew limit in the SDC, so the project has no own slew measurement; sign-off's
  clock-pin slew check at TT stands.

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
| `make build/sge_top/final.gds` | top through global route, detailed route and both ECO passes to GDS |
| `make sge_top-tracks` | M6 nets over each tile row, from the top's global route |
| `make flat-timing` | flat timing of the top with the tiles' netlists and parasitics |
| `make scan-shift` | scan shift through every chain of the tile and of the top |
| `make power-ratios` | the idle and four-tile power ratios from gate-level activity of both levels |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make signoff` | both levels to GDS, the sign-off command on each, hand-off views and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels under build/handoff |

build/ may be a link to a folder elsewhere. Each stage saves a database under build/LEVEL/.
