RTL freeze and the outline
--------------------------

The RTL was frozen at 5854a27 (two lanes). On the planned core of
6.265 mm2 the placed design held 0.811 mm2 of cells and taps and 2.276 mm2
of macros, 49.3% utilization. The outline that gives 45% keeps the plan's
structure and widens its spaces: gaps between macros from 85 to 125 um, end
gaps from 45 to 55 um, outer channels from 130 to 150 um and the middle band
from 960 to 1,030 um. The die is 3,218.16 by 2,165.12 um (1.49 to 1).

==================================  ============  ===============================
Figure                              Planned core  Freeze outline
==================================  ============  ===============================
placed utilization                  49.3%         44.7%
setup WNS, slow corner              not routed    +1.165 ns
hold WNS, fast corner               not routed    +0.093 ns
clock_core mean insertion           not routed    3.419 ns
clock_core skew                     not routed    0.931 ns
port registers from the mean        not routed    0.537 ns
hold-fixing cells                   not routed    0.20%
pass-through in, middle, out        not routed    +2.39, +10.46, +3.47 ns
global-route overflow               not routed    73 tracks, all with free tracks
router violations                   not routed    0
withdrawn cells in netlist and GDS  not routed    0
==================================  ============  ===============================

The register file's replica table, a 12-to-1 selection of 224 bits, is the
tightest area at global route (114% of what detailed routing can fill on 1%
of the die). The spread of 0.537 ns between port registers is over the
sign-off's 0.5 ns allowance for designs with macros.
