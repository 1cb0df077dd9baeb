Final layout and whole sign-off
-------------------------------

``make signoff`` rebuilt every stage from a clean build folder (flow of
be5ca21, RTL of 8da534f, two lanes) and ran the project's own checks and the
whole sign-off run, which took 39 minutes. The layout reached GDS in under two
minutes after a synthesis of 10 s.

Lines of the sign-off report::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF FAIL ctd (not signed off): 26 passed; failed: structure, crossings; open: goals

The structure check wanted the two ignored address bits ``apb_paddr[1:0]``
listed, and the crossings check wanted the crossings of the design listed by
scheme. The configuration now lists both, and a run of those two checks alone
on the same layout passed (structure 7 of 7, crossings 10 of 10). A second
whole run on the same layout and configuration took 38 minutes and wrote
``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF OPEN ctd (not signed off): 28 passed; open: goals

The one open item is the search-cycle goal of 41,000 cycles, which the
requirements state for three lanes (56,538 cycles at two lanes). The figures
below are the same in both runs.

==============================================  ===========
Figure (sign-off run)                           Value
==============================================  ===========
setup slack, func at ss, tt, ff                 +1.115, +4.100, +4.607 ns
setup slack, shift at ss, tt, ff                +0.831, +2.659, +3.365 ns
hold slack, func and shift at ss, tt, ff        +0.306, +0.149, +0.072 ns
clock_core mean latency, skew                   3.408 ns, 0.959 ns
registers at ports from the mean                0.469 ns
static IR drop                                  0.07% (1.15 mV), estimate
power on the workload                           113.4 mW, of which SRAMs 66.7 mW, estimate
router violations                               0
cell area, utilization with taps and tree       0.833 mm2, 46.1%
synthesized cells                               57,416
==============================================  ===========

==============================================  ===========
Figure (project's own checks on the layout)     Value
==============================================  ===========
clock_core insertion at ss: mean                3.172 ns
latest port register, cap 3.5 ns                3.595 ns (open)
pass-through ranks, latest                      3.243 ns
hold-fixing cells                               0.38% of cell area
placed utilization                              44.8%
pass-through segments in, middle, out           +2.96, +10.30, +3.68 ns
withdrawn cells in netlist, DEF and GDS         0
scan shift, final netlist                       8 of 8 chains
final netlist against the RTL                   proved, scan held off
global-route overflow                           28 tracks, all with free tracks
==============================================  ===========

The latest port register is ``u_det_fifo.out_data[22]``, a detection-port
output register on a late leaf of the tree. The pass-through ranks, for which
the requirements set the cap, arrive at 3.243 ns at the latest. The figure
stands open in ``signoff/pending``.
