Release 1.0
-----------

Release 1.0 is c0d4809. A clean clone of it in the project's working area,
with an empty build folder, ran ``make signoff`` (40 minutes 25 seconds at
eight threads) and then ``signoff run signoff/ctd.toml --release`` on the
same build, with a results folder of its own (43 minutes 21 seconds).

Verdicts::

    make signoff:      SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults
    --release:         SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

The report of the ``--release`` run marks itself as a release run and lists
no check as not run. ``make signoff`` ran all fourteen of its steps without a
failure. In the
sign-off run, the lock check passed (the checkout's limits equal the locked
ones), the rebuilt check found the committed views in ``views/`` equal to
the ones just built, and the record check found every recorded figure equal
to ``runs/signoff.csv`` of the closing run. ``frozen``, ``levels`` and
``faults`` have nothing to judge in this design. ``signoff/pending`` is
empty.

Lines of the sign-off report of ``make signoff``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

================================================  =========================================
Figure (sign-off run of ``make signoff``)         Value
================================================  =========================================
setup slack, func at ss, tt, ff                   +1.040, +4.430, +4.826 ns
setup slack, shift at ss, tt, ff                  +0.915, +2.682, +3.381 ns
hold slack, func at ss, tt, ff                    +0.304, +0.134, +0.077 ns
hold slack, shift at ss, tt, ff                   +0.356, +0.173, +0.082 ns
``clk_core`` mean arrival at ss, tt, ff           3.230, 1.769, 1.165 ns
port registers, farthest from the mean at ss      0.327 ns (``u_pt.rank1_q[35]`` at 2.903 ns)
clock slew, worst                                 126 ps (at most 150)
static IR drop, VGND and VPWR                     0.072% (1.15 mV), 0.063% (1.01 mV), estimate
power on the workload                             115.7 mW, estimate
DRC, router violations, LVS                       0, 0, pass
coverage, lines and branches                      98.885%, 97.433%
mutants caught, design and control                29 of 30 (1 proved equivalent), 20 of 20
sign-off bench time (``rtl_simulation_s``)        32.8 s
``bench_search_cycles``, goal 61,500              56,538
die area, limit 6,968,000 um2                     6,967,700 um2
synthesized cells                                 57,416
================================================  =========================================

The hold figures of the functional mode are the reset removal checks of
``u_bridge.pready_q``; the smallest data hold is +0.082 ns at ff, from
``apb_pwdata[18]``. The bench time was 23.7 s in the closing run, 32.8 s here,
with a CI run of the project's bench and early sign-off sharing the machine,
and 39.9 s in the ``--release`` run, where only the sign-off command's own
checks ran beside it. Every run stayed within the 40 s that the sign-off
bench asks for, and two were over the 30 s aimed at: the time follows the
load that the other checks put on the machine's 15 cores, which was not
measured run by run. Every figure through an SRAM rests on its typical-only Liberty and is
an estimate.

================================================  =========================================
Figure (project's checks, ``make signoff``)       Value
================================================  =========================================
``clk_core`` insertion at ss: mean                3.231 ns, 0.269 ns to spare
latest pass-through rank                          3.057 ns, 0.443 ns to spare
latest detection port register                    3.104 ns, 0.396 ns to spare
latest other port register                        3.339 ns, 0.161 ns to spare
latest SRAM clock pin                             3.346 ns, 0.154 ns to spare, estimate
port register farthest from the mean              0.328 ns, 0.172 ns to spare
pass-through setup at ss: in, middle, out         +4.96, +6.59, +4.11 ns
pass-through hold at ff: in, middle, out          +0.07, +0.99, +0.20 ns
hold-fixing cells                                 0.24% of cell area
placed utilization                                44.8%
withdrawn cells in netlist, DEF and GDS           0
scan shift, final netlist                         8 of 8 chains
final netlist against the RTL                     equivalent, scan held off, 101 s
read-in test at ss                                0 failed; setup +7.149 ns, hold +0.830 ns
read-in test at ff                                0 failed; setup +10.779 ns, hold +0.226 ns
model against flat block, tolerance 0.02 ns       -0.0061 ns (ss, ``det_data[55]``), -0.0020 ns (ff, ``pt_out[79]``)
read-in bad inputs                                renamed pin and rail pitch both caught
================================================  =========================================

Every figure equals the closing run's, except the bench time. The
``--release`` run gave the same slack, clock, IR, power, coverage, mutant,
DRC and LVS figures as the sign-off run of ``make signoff``.

Open
~~~~

Nothing is open against the specification. The weaknesses listed in the
README and in *Chirp-tag correlation detector release notes* stand beside the
release.
