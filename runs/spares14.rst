Release 1.4 spare cells
-----------------------

Release 1.4 is a new layout of release 1.3's RTL and constraints, unchanged,
with 40 groups of spare cells through the standard-cell area, so that the
next change of function can be made in met1 to met4 and their vias alone
(*Chirp-tag correlation detector specification*, section Spare cells). The
flow creates the groups right after the first global placement
(``flow/spares.tcl``), checks them after every later stage
(``flow/spares_check.tcl``), and the spare report reads the routed layout
(``make spare-report``). Every figure below names the run that gave it.

Trial with two groups
~~~~~~~~~~~~~~~~~~~~~

Before the whole layout, the global placement stage ran with the first two
planned groups only (``SPARE_GROUPS=2``, build folder ``build/trial2``), then
the checks after global placement and detailed placement. The check of
unclocked registers set aside the four spare flops' clock pins and nothing
else, the scan stitch set aside 4 spare flops of 2 groups, and the spare
check after detailed placement passed (repair's tie fan-out split leaves the
don't-touch tie nets alone). Sign-off's structure and equivalence checks on
that placed layout (``signoff run signoff/ctd.toml --only structure,equiv
--out build/signoff/trial2 -D flow=build/trial2``)::

    PASS  structure    7 of 7 items passed, 39 s
            pass constant_output: 0 unlisted constant outputs
            pass unread_input: 0 unlisted unread inputs
            pass undriven: 0 unlisted undriven nets and pins
    PASS  equiv        6 of 6 items passed, 61 s
            pass registers: 11465 of 11465 registers' next states proved equal to the synthesised netlist
            pass clocks: 11449 of 11449 registers' clocks and edges proved equal to the synthesised netlist
            pass resets: 11449 of 11449 registers' resets and sets proved equal to the synthesised netlist

Sign-off asked for no exception, so none was written. The project's own
equivalence check (``make equivalence`` on the trial's placed netlist) also
passed.

First layout
~~~~~~~~~~~~

The first whole layout (the scripts of bcecfe3) placed
two groups over each buffer bank and one under each transform bank. Its spare
report failed on five groups whose nearest ``clk_core`` net that drives gate
copies was far away, so that joining the spare gate would break the 0.6 ns
slew limit::

    spare_g00 (north, over bbank0)  stub 365.7 um  slew 0.064 -> 0.601 ns  SRAM pin 3.342 -> 3.940 ns
    spare_g01 (north, over bbank0)  stub 338.6 um  slew 0.167 -> 0.720 ns
    spare_g06 (north, over bbank3)  stub 367.4 um  slew 0.059 -> 0.610 ns  SRAM pin 3.362 -> 3.966 ns
    spare_g07 (north, over bbank3)  stub 588.2 um  slew 0.059 -> 0.959 ns  SRAM pin 3.362 -> 4.300 ns
    spare_g11 (south, under xbank3) stub 482.5 um  slew 0.059 -> 0.790 ns  SRAM pin 3.234 -> 4.011 ns

These groups moved (953abd5): the north channel now holds four groups over
bbank1 and four over bbank2, beside the register file and the channel's clock
taps, and the south channel one under xbank0, one under xbank1 and two under
xbank2. That first report is also the report's failing input. The first
layout placed at 44.98% at the first global placement and 44.97% at detailed
placement.

Final layout
~~~~~~~~~~~~

Commit 2e29fef (views) built by ``make gds handoff`` in the working area,
eight threads:

========================================  =====================================================
figure                                    value
========================================  =====================================================
spare groups, cells, area                 40 groups, 800 cells, 7,056.8 um2 (``make utilization``)
placed utilization, first global          44.96%, 2,503 um2 inside 45% (release 1.3: 44.85%, 10,615 um2)
placement
placed utilization, detailed placement    44.92%, 5,339 um2 inside 45% (release 1.3: 44.81%, 12,785 um2)
spare check after each stage              40 groups, 800 spares kept their master, place and ties, after
                                          detailed placement, tree, global route and repairs, detailed
                                          route, clock ECO and fill
scan stitch                               80 spare flops of 40 groups set aside
stage timing (layout tool, after fill)    setup WNS +0.749 ns, hold WNS +0.077 ns
router violations                         0
nearest clock trunk buffer to a spare     70.7 um (spare_g20)
========================================  =====================================================

The spare report (``make spare-report`` on the final layout with the
hand-off SPEF at ss) passed: every group has free tracks on met2 to met4 over
it, every group's stub to its nearest ``clk_core`` net keeps that net within
0.6 ns and every capped pin behind it within 3.5 ns (the worst new slew
0.374 ns, spare_g07), ``clk_smp`` is served by 8 groups and ``clk_apb`` by 9.
``clk_apb`` has no clock gates, so its nearest register clock net stands in.
The reach from each register of the control units to the nearest spare flop:

================  =========  ==========  =======  ===============
unit              registers  largest um  mean um  farthest to
================  =========  ==========  =======  ===============
register file          2634       226.6     99.1  spare_g00
ID decoder              460       195.8     76.0  spare_g25
APB bridge               84       262.2    204.9  spare_g00
peak picker            1740       287.1    109.1  spare_g37
canceller               849       257.5    126.3  spare_g31
sequencer               119       239.1     58.9  spare_g31
================  =========  ==========  =======  ===============

The fullest global-route cells over a group have no free track on some
layers (spare_g13 and spare_g14 over the register file, 0/0/0/0 at their
fullest cell), while the group's cells together still have 16 to 41 free
tracks a layer. A change there routes round its fullest cell.

Clock report at ss on the final layout (``make clock-report``): mean
3.235 ns, ranks 2.941 ns, latest detection port register 3.119 ns, latest
other port register 3.358 ns, latest SRAM clock pin 3.417 ns
(``u_bbank1.u_macro/clk1``, estimate), registers at ports within 0.348 ns of
the mean, read pins' capture lag +0.019 to +0.415 ns (bound 0.439 ns). The
latest SRAM pin was 3.228 ns after the first tree build and came to 3.417 ns
on the extracted layout, just under the clock ECO's 3.42 ns threshold, so the
ECO left it; its margin to the 3.5 ns cap fell from release 1.3's 0.257 ns to
0.083 ns.

Own checks on the final layout, run beside the closing sign-off run at eight
threads on the other cores: read-in at ss and ff with no failure (model
within -0.0025 ns at ff), read-in faults rejected.

Bench time
~~~~~~~~~~

The sign-off bench (``signoff run signoff/ctd.toml --only bench``) ran twice
at the start of this work: 81 s of run time with synthesis beside it, and
95 s on the machine alone (load about 1.3). The twelve runs go in parallel
after about 105 s of compilation; the five long runs (three ``cases`` runs,
``workload`` and ``apb``) take 8 to 16 s each and 60 s together, the seven
short ones 3.3 to 6.4 s each. The simulator's speed fell from 420 to 620
simulated us a second in release 1.2's runs to 260 to 490 in release 1.3's,
since the 40 SRAM clock gates of the eight banks give the simulator 40 gated
clocks to schedule. The bench stays over the 40 s that sign-off asks for; its
cause is the locked bench's length with release 1.3's gated clocks, and it
stays listed.

CI
~~

``.ci/run`` now runs two lanes side by side. On a clean clone of b2e44fe with
an empty ``HOME``, beside this layout's runs on eight other cores: 21 passed,
0 failed, 16.3 minutes (both lanes 965 s; the sign-off function checks
508 s, the early sign-off 351 s, synthesis and global placement 116 s). On a
clean clone of 87294b8, with the bank scan testbench added and beside the
release run's sign-off and a steady-state power run: 22 passed, 0 failed,
27.2 minutes (function checks 892 s, early sign-off 662 s). On a clean clone
of b7213ec, which records the release, with the machine to itself: 22 passed,
0 failed, 15.3 minutes (both lanes 904 s).

Steady state
~~~~~~~~~~~~

``signoff run signoff/ctd_steady.toml --only power`` on the final layout gave
90.15 mW over the three block periods (clock 21.11, sequential 11.77,
combinational 15.62, macros 41.65 mW, estimates), against release 1.3's
90.03 mW.

Release 1.4 closing run
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ctd.toml --record`` on the final layout in the working
area (85 minutes, DRC 85 of them, beside the project's own checks on other
cores) ended with ``SIGNOFF PASS ctd: 30 passed; not applicable: frozen,
levels, faults, record`` and wrote ``runs/signoff.csv`` (74778df)::

    PASS  structure    7 of 7 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 1966 s
    PASS  power        5 of 5 items passed, 2525 s
    PASS  lvs          10 of 10 items passed, 2694 s
    PASS  drc          3 of 3 items passed, 5106 s
    SIGNOFF PASS ctd: 30 passed; not applicable: frozen, levels, faults, record

Sign-off asked for no exception for the spares: the structure check found no
unlisted constant output or unread input, and the equivalence check proved
every register of the synthesised netlist with the spare flops in the final
one.

===============================  =========================  =========================
figure                           release 1.3 (closing run)  release 1.4 (closing run)
===============================  =========================  =========================
setup, func at ss, tt, ff        +0.486, +4.650, +4.958 ns  +0.849, +4.590, +4.933 ns
setup, shift at ss, tt, ff       +0.439, +2.404, +3.195 ns  +0.401, +2.395, +3.185 ns
hold, func at ss, tt, ff         +0.315, +0.143, +0.074 ns  +0.326, +0.142, +0.078 ns
hold, shift at ss, tt, ff        +0.320, +0.145, +0.074 ns  +0.326, +0.142, +0.078 ns
power on the workload (goal 85)  81.18 mW                   81.30 mW (estimate)
  clock, sequential, comb.       20.35, 9.86, 12.11 mW      20.45, 9.84, 12.15 mW
  macros                         38.86 mW                   38.86 mW
  spare cells                    none                       0.004 mW, leakage only
cell area                        834,666 um2                844,510 um2
static IR drop, worst supply     0.043%                     0.043% (0.686 mV, estimate)
coverage, lines and branches     98.948%, 97.833%           98.948%, 97.833%
mutants, design and control      28 of 30, 20 of 20         28 of 30, 20 of 20
bench run time                   81.2 s                     90 s
===============================  =========================  =========================

The worst shift setup path is ``smp_valid`` to a sample FIFO clock gate's
enable at ss, 38 ps less than in release 1.3. The two design mutants that
survive are release 1.3's (``issue_slots[1]`` in the lane schedule, answered
by ``make lane-schedule-test``, and the equivalent one in the peak picker).
The RTL check rests on random cycles for 633 of 34,990 compare points (616
in release 1.3).

Margins of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ====================  =======================
margin                                 release 1.3           release 1.4
=====================================  ====================  =======================
hold at ff (sign-off)                  +0.074 ns             +0.078 ns
latest SRAM clock pin to the 3.5 ns    0.257 ns (3.243 ns)   0.083 ns (3.417 ns),
cap (estimate)                                               ``u_bbank1.u_macro/clk1``
placed utilization to 45%, first       10,615 um2 (44.85%)   2,503 um2 (44.96%)
global placement
placed utilization to 45%, detailed    12,785 um2 (44.81%)   5,339 um2 (44.92%)
placement
=====================================  ====================  =======================

Project checks on the final layout (``make`` targets, working area):
pass-through setup at ss +5.03, +6.43, +3.92 ns and hold at ff +0.09, +0.92,
+0.16 ns; SRAM input hold at ff +0.088 ns (estimate); hold cells 0.17% of
cell area; no withdrawn cell in netlist, DEF and GDS (574,560 cells of 178
kinds, fill included); scan shift 8 of 8 chains; the final netlist proved
equal to the RTL; LEF outline, pins and met5 rails equal to release 1.1's;
read-in with no failure at ss and ff; ``make spare-faults`` rejecting all
four faults.

What went unchecked or stays weak: the latest SRAM pin's margin fell to
0.083 ns on the new layout's tree, since the clock ECO acts only above
3.42 ns and its scripts were kept as release 1.3's; the stub figures rest on a placement-estimate what-if
added to the extracted figures; the reach is Manhattan distance from each
register's clock pin to the nearest spare flop, not a routed change; two
groups over the register file have their fullest global-route cell with no
free track.

Release 1.4
~~~~~~~~~~~

Release 1.4 is 74778df. A clean clone of it, with an empty build folder,
ran ``RELEASE=1 make signoff`` in 125 minutes: 19 of 19 steps passed, and the
sign-off ran as a release run::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  lock         3 of 3 items passed, 5 s
    PASS  bench        17 of 17 items passed, 260 s
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

The report is marked as a release run with nothing not run. The 36 figures
of the project's reports (clock, spare, utilization, pass-through, SRAM hold
and hold-share) equal the closing run's, as do the sign-off figures, and
the read-in test gave the same worst differences (-0.0061 ns at ss,
-0.0025 ns at ff).
