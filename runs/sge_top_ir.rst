Top supply mesh: static drop comparison
=======================================

The first full pass read a static drop of 3.93 % on VDD (at u_tile_9) and 3.46 % on VSS (at
u_sram_5) against the top's share of 2.0 %. Its mesh had 1.6 um straps on M8 and M9 with a strap of
each net every 10.8 um, and the M5 to M8 stacks were cut to four cut rows everywhere.

Method
------

``scripts/ir_mesh/variant.sh`` rebuilt the mesh on that run's routed top database (build of
f890571) for each variant, wrote the feed points at the assumed bump pads for the new straps with
``scripts/bump_sources.tcl``, and ran ``signoff run --only ir`` on a copy of the sign-off
configuration that names the variant's database. Signal wires were left as they were, so the
databases served only this comparison; power per instance is the sign-off's own (full load, each
SRAM at 3 mW). Worst drops below are read from the check's voltage files. "M6 tracks" counts the M6
tracks of a tile row that a supply shape covers (scripts/ir_mesh/m6_tracks.tcl), out of 1,384.

.. list-table::
   :header-rows: 1

   * - Variant
     - M8 and M9 straps (width / pitch per net, um)
     - Stack cut rows (strips / tiles)
     - Worst VDD (mV, %)
     - Worst VSS (mV, %)
     - M6 tracks
   * - first pass (v0)
     - 1.6 / 10.8
     - 4 / 4
     - 27.5, 3.93
     - 24.2, 3.46
     - 88
   * - v1
     - 2.0 / 10.8
     - 4 / 4
     - 25.3, 3.62
     - 22.3, 3.18
     - --
   * - v4
     - 1.6 / 10.8
     - no limit
     - 23.3, 3.33
     - 19.6, 2.80
     - --
   * - v7
     - 2.0 / 10.8 on M8, 5.4 on M9
     - no limit
     - 17.1, 2.44
     - 14.3, 2.05
     - --
   * - v3s
     - 2.0 / 5.4
     - 4 / 4
     - 13.7, 1.96
     - 14.4, 2.06
     - 187
   * - v10
     - 2.0 / 5.4
     - 4 / 6
     - 12.3, 1.76
     - 13.2, 1.89
     - --
   * - v8
     - 2.0 / 5.4
     - 4 / 8
     - 11.8, 1.69
     - 12.7, 1.81
     - 340
   * - v9
     - 2.0 / 5.4
     - 4 / 10
     - 10.9, 1.56
     - 11.8, 1.69
     - --
   * - v5
     - 2.0 / 5.4
     - no limit
     - 8.7, 1.24
     - 9.7, 1.39
     - --
   * - v11
     - 1.7 / 5.4
     - 4 / 8
     - 12.4, 1.77
     - 13.5, 1.93
     - --
   * - v12
     - 2.0 / 6.0
     - 4 / 8
     - 14.0, 2.00
     - 14.3, 2.05
     - --
   * - v13
     - 1.9 / 5.8
     - 4 / 10
     - 11.7, 1.67
     - 12.7, 1.81
     - 390

Findings
--------

- The mesh's density decides most of it: two straps of each net per 10.8 um instead of one took the
  worst drop from 3.6 % to about 2 %. The standard cells' worst drop fell from 16.9 to 9.8 mV on VDD
  and from 22.4 to 8.6 mV on VSS (v0 to v3s).
- The tiles and SRAMs then read the worst figures. The solver feeds each tile's current in at its M5
  straps, so the stacks over the tiles count: four cut rows left VSS at 2.06 %, ten rows 1.69 %.
- The stacks over the tiles cost M6 tracks across the tile rows, where the top's signals run on M6
  alone: 88 tracks with the first mesh, about 390 with v13.
- The 2.0 um straps at 5.4 um (v3s to v10) stand 0.7 um apart. The kit's deck asks 1.0 um beside
  edges of 1 um or longer (M8.S.8, M9.S.8), read in the deck, not run: v13 keeps 1.0 um with
  1.9 um straps at 5.8 um.

v13 went into flow/sge_top/pdn.tcl, and the top was rebuilt from its floorplan with it (second full
pass, build of 8d8f585 with the ECO fixes after it). Its sign-off read 1.68 % on VDD (at u_tile_8) and
1.92 % on VSS (at a clock buffer in the west strip), but the deck failed 599 times on M6.W.2: the M6
pads of the ten-row stacks stand 0.756 um tall, and M6 may be at most 0.64 um tall. Eight rows give
0.60 um.

.. list-table::
   :header-rows: 1

   * - Variant, on the second pass's routed database
     - M8 and M9 straps
     - Stack cut rows
     - Worst VDD (mV, %)
     - Worst VSS (mV, %)
     - M6 tracks
   * - second pass as built
     - 1.9 / 5.8
     - 4 / 10
     - 11.7, 1.68
     - 13.4, 1.92
     - about 385
   * - r8 (now in pdn.tcl)
     - 1.9 / 5.8
     - 4 / 8
     - 12.6, 1.81
     - 13.7, 1.95
     - 318

r8 leaves 0.3 mV of the 14 mV on VSS. A wider margin needs more of the tile rows' M6 or a change of
the tiles' own supply straps.
