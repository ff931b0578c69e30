Detoured nets of the top
========================

The last pass of the top's ECO routes again the nets that scripts/detours.py lists as far out of their way.
In the third full pass it listed two write-data nets of u_sram_2, net9915 (88.2 um of wire) and net9965
(81.6 um), against pin spans of 23.2 and 20.7 um, and both stayed at that length after the pass. These nets
were read again on the third pass's databases (/var/cache build of commit f74a077), from their pins, their
global-route guides and their detailed routes.

Cause
-----

The nets are not far out of their way. scripts/detours.py measures a net's span between the placement
origins in the DEF, and an SRAM's origin lies about 34 um from its write-data pins. Measured between pin
centres, both nets span about 73 um:

.. list-table:: Wire length in um
   :header-rows: 1

   * - Net
     - Pins
     - Pin span
     - Guide after global route
     - Detailed route
     - After the detour pass
   * - net9915
     - place9921/Y (22.47, 72.77) to u_sram_2 wd_in[51] (45.85, 122.75)
     - 73.4
     - 88.4
     - 89.1
     - 88.3
   * - net9965
     - place9971/Y (21.97, 75.65) to u_sram_2 wd_in[61] (45.85, 125.63)
     - 73.7
     - 84.4
     - 84.1
     - 81.6

Their excess of 15.7 and 10.4 um comes from global routing, which detailed routing follows to within
0.8 um, and ranks them 294th and 558th of the routed nets by excess over span. For net9915 the VDD M5 strap
at x 45.79 to 45.91 and the VSS strap at 45.60 to 45.72 lie over the east SRAM column's pins, in their global
routing cell, which keeps 3 of 9 M5 tracks. Its guide leaves the pin on M4 for 7.4 um east, rises, and runs
back west on M6. With that strap pair taken out of a trial global route the net went straight up the pin
column (73.5 um); moving every M5 strap by 4.1 um did the same, but sent eight other loader nets round the
die edge, so the strap pitch was left alone. net9965 moves by a few microns with any change elsewhere.

The check missed a real detour. With spans measured from pins, the final database holds one net over twice
its span plus 40 um: load_row_data[565], 284.7 um for a span of 109.3 um, which global routing sent down the
east strip and along the die's south edge. The ECO's fresh global route gives it a direct guide, but its old
wire is never taken out, since the detour pass is not asked to route it. It gives 289 ps of slew at
place11456/A, against the 320 ps limit (the sign-off's worst is 297.8 ps elsewhere).

Fix
---

flow/sge_top/detour.tcl writes the centre of each instance pin and top-level pin next to the DEF, and
scripts/detours.py takes each net's span between those pins. The script fails on a DEF without nets, a pin
list that names no net of the DEF, and a malformed pin line. Run on the third pass's eco_hold database, the
changed check listed load_row_data[565] alone.

Fourth full pass
----------------

In the fourth full pass (sge_top_fourth_pass.rst) the top was routed on new tile views, so its nets differ from the
third pass's. The detour pass listed three nets, and routed them again from scratch. Their lengths, read
from the eco_hold and final databases with scripts/detours.py's measure (pins included):

.. list-table:: Wire length in um
   :header-rows: 1

   * - Net
     - Pin span
     - Before the detour pass
     - Final
   * - net11963
     - 103.7
     - 300.8
     - 104.5
   * - act_row_data[149]
     - 99.5
     - 282.4
     - 100.9
   * - act_row_data[135]
     - 90.9
     - 274.6
     - 91.3

The final database has no net over twice its span plus 40 um.
