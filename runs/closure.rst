Electrical closure after the tree
---------------------------------

The first whole sign-off failed the electrical, parasitics and clocks checks
on the freeze-outline layout. Trial runs on a copy of that layout found the
causes below. Only those three sign-off checks were run on the result.

The timer gives no slew to a net held by case analysis, so repair never saw
``scan_en``, and the tree stage later copied every clock gate to its flops
and tied each copy's SCE pin to it. Repair now releases ``scan_en`` and
``test_mode``, repairs with the allowed cells and reads the constraints
again, once after the tree and twice at global route. The scan reorder had
stitched each chain to the ``scan_in`` port net ahead of its buffer, and the
first cells on the SRAM outputs drifted up to 300 um from their pins during
later repairs. Chains now start behind the port buffers, and the first cell
on each SRAM output is placed beside its pin and fixed (232 cells).

The 31 trunk nets without parasitics were named like their driving cells, so
the parasitics reader took ``clock_trunk_to_north:31`` for a pin of a cell.
With the nets renamed, the root net read a 0.614 ns slew, so the root now
drives the trunk splits through a pair of ``clkinv_8``. The reorder now
starts and ends each chain on flops within half a step of the clock's mean
arrival, and the tree aims at 0.2 ns of slew instead of 0.25 ns.

===================================  =========================  =======================
Figure                               Freeze outline             After
===================================  =========================  =======================
pins over the slew limit at ss       3,489, worst SCE 6.32 ns   0, worst SCE 0.548 ns
pins over their load limit           23                         0
``scan_in[0]`` load                  458 fF                     15 fF
worst SRAM output load at ff         35.7 fF                    19.5 fF (limit 27.6)
nets without parasitics              31                         0
latest port register                 3.553 ns                   3.384 ns
port registers from the mean         0.537 ns                   0.264 ns
clock slew at the typical corner     162 ps                     130.5 ps
setup WNS, slow corner               +1.165 ns                  +1.112 ns
hold WNS, fast corner                +0.093 ns                  +0.068 ns
hold-fixing cells                    0.20%                      0.24%
===================================  =========================  =======================

The final equivalence proof then failed on the scan reorder, which moved a
repeater that also fed functional logic onto the new last flop of a chain.
The walk now stops at any net with more than one load.
