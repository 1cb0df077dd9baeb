Closing run
-----------

``RECORD=1 make signoff`` ran on a clean clone of 9c326b0 with an empty build
folder. It synthesized the RTL, laid the block out to GDS, built the hand-off
views, ran the project's own checks and the read-in test, and then the whole
sign-off run, in 34 minutes 42 seconds at eight threads. The clone stood
outside the project's working area, so the sign-off run found no locked
limits beside it and marked the lock check not applicable; the lock check
passes in the working area on the same configuration, and the release run
(run record "Release 1.0") repeats it there.

The run's build folder was not kept. The figures below were copied from its
report when it ended, and ``runs/signoff.csv`` is the record file that it
wrote (``RECORD=1``).

Verdict::

    SIGNOFF PASS ctd: 29 passed; N/A: lock, frozen, levels, faults, record

All fourteen checks passed. ``frozen``, ``levels`` and ``faults`` are
marked not applicable by the sign-off command for this design, and
``record`` wrote the record file instead of comparing it. ``signoff/pending``
was empty.

==============================================  =====================================
Figure (sign-off run)                           Value
==============================================  =====================================
setup slack, func at ss, tt, ff                 +1.040, +4.430, +4.826 ns
setup slack, shift at ss, tt, ff                +0.915, +2.682, +3.381 ns
hold slack, func at ss, tt, ff                  +0.304, +0.134, +0.077 ns
hold slack, shift at ss, tt, ff                 +0.356, +0.173, +0.082 ns
``clk_core`` mean insertion at ss               3.230 ns
registers at ports, farthest from the mean      0.327 ns (``rank1_q[35]``, 2.903 ns)
``clk_core`` skew, clock slew                   0.806 ns, 126 ps
static IR drop, VGND and VPWR                   0.072% (1.15 mV), 0.063% (1.01 mV), estimate
power on the workload                           115.66 mW, of which SRAMs 66.7 mW, estimate
DRC, router violations, LVS                     0, 0, pass
coverage, lines and branches                    98.885%, 97.433%
mutants caught, design and control              29 of 30 (the survivor is equivalent), 20 of 20
sign-off bench time (``rtl_simulation_s``)      23.675 s
``bench_search_cycles``, goal 61,500            56,538
die area, limit 6,968,000 um2                   6,967,700 um2
cell area, utilization                          834,360 um2, 46.1%
synthesized cells                               57,416
==============================================  =====================================

The slowest setup path at ss is the functional mode's; shift mode's smallest
setup slack, +0.915 ns, is the one in ``runs/signoff.csv``. Hold is smallest at
ff in both modes. The survivor among the mutants is the one that run record
"Bench: every case on the RTL, run time and the last mutant" shows to be
equivalent. Every figure through an SRAM rests on its typical-only Liberty and
is an estimate.

==============================================  =====================================
Figure (project's own checks)                   Value
==============================================  =====================================
``clk_core`` insertion at ss: mean              3.231 ns
latest pass-through rank                        3.057 ns
latest detection port register                  3.104 ns
latest other port register                      3.339 ns
latest SRAM clock pin                           3.346 ns, estimate
port register farthest from the mean            0.328 ns
latest register of all                          3.673 ns (not capped)
pass-through setup at ss: in, middle, out       +4.96, +6.59, +4.11 ns
pass-through hold at ff: in, middle, out        +0.07, +0.99, +0.20 ns
hold-fixing cells                               0.24% of cell area
placed utilization                              44.8%
withdrawn cells in netlist, DEF and GDS         0
scan shift, final netlist                       8 of 8 chains
final netlist against the RTL                   equivalent, scan held off
read-in test, ss and ff                         0 failed at each corner
model against flat block, worst difference      -0.0061 ns (ss), -0.0020 ns (ff), tolerance 0.02 ns
read-in bad inputs                              renamed pin and rail pitch both caught
==============================================  =====================================

The project's clock report reads the hand-off SPEF at ss, which comes from
the same open extractor and rules as the sign-off parasitics; its mean,
3.231 ns, is 1 ps from the sign-off figure.

Nothing was left open by this run. The weaknesses that stand beside it are
listed in the README.
