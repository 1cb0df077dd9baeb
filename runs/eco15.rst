Release 1.5 lost-record flag ECO
--------------------------------

Release 1.5 adds ``STATUS[2]`` (``lost``) to release 1.4 in metal alone. The
RTL, model and testbench changes are patches in ``eco/``, applied by ``make
eco-sources`` to ``build/eco/src``. ``make eco`` rewires spare cells of the
rebuilt release 1.4 final layout (``eco/netlist.tcl``), routes only the
changed nets in a scratch session (``eco/route.tcl``), splices their wiring
into the patched DEF (``eco/splice_def.py``) and reads the final layout from
it (``eco/finish.tcl``), then runs the flow's own GDS and hand-off rules on
``build/eco/flow``. The start is release 1.4's final layout as the locked
scripts build it: in the working area, make found every release 1.4 stage
up to date by content, and ``signoff lock`` passed.

Where the layout led the change away from the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan put the change into two neighbouring groups near the register file.
In release 1.4's layout the register file's APB side (the synchronizers,
``ack_q``, ``rsp_rdata``) sits in the north channel beside the bridge, while
every ``REPLICA`` and ``IDTAB`` gate stands in the middle band, 600 um away
across the row of buffer-bank macros, and ``drop_inc`` is a register of the
detection FIFO at x = 2,559 um. The first netlist change, with all 15
literals wired from the bridge's registers to the two north groups 215 and
351 um away, broke the 0.6 ns slew limit on 15 pins (0.61 to 0.96 ns), since
the bridge's ``sdfxtp_1`` registers drive about 40 fF within it. Three steps
fixed it, each judged on the layout tool's own extraction:

* The bridge's literals are taken from the ``inv_4`` that each register
  already drives towards the register file, so the decode reads them
  inverted.
* exec is taken from the register file's own gate (``alive`` ANDed with the
  request synchronizer against ``ack_q``), found by query on those three
  registers, through the ``inv_2`` beside the decode; R26 had assumed that
  no such net exists. Where synthesis keeps no such gate, the script builds
  exec from the two spare cells instead.
* The weak outputs that cross from one north group to the other pass a
  ``buf_4``.

The flag's flop and gate stand in the band beside an ``IDTAB`` gate's clock
net, so that the gate's clock stub is 22 um, and a ``buf_4`` carries the
clear and the flag each way across the macro row, one in a north group and
one in a band group, since one ``buf_4`` drives about 600 um within the slew
limit. The change therefore takes 32 cells of five groups where the plan
had two.

The OR of the flag into ``rsp_rdata[2]`` first used ``or2_1``, which took
0.87 ns into the wire back to the flop on the read path from the bridge's
address; at sign-off's extraction that path kept +0.140 ns of its 12.8 ns
(a partial sign-off run of that layout). An ``o21ai_1`` with an ``inv_2``
took it to +0.48 ns at the layout tool's extraction.

Groups and cells
~~~~~~~~~~~~~~~~

``eco/netlist.tcl`` reads the spare record (``build/flow/spares.tsv``) and
the spare report's fullest global-route cell of each group, and chooses:

==================  ==============================================  ===================================================
group               chosen as                                       cells used
==================  ==============================================  ===================================================
``spare_g00``       nearest to the literals' registers (215 um)     2 ``nand2``, 2 ``nor2``, ``a21oi``, ``mux2``,
                                                                    2 ``buf_4`` (decode); ``o21ai``, ``inv_2`` (OR
                                                                    into ``rsp_rdata[2]``)
``spare_g01``       second nearest (351 um)                         2 ``nand2``, 2 ``nor2``, ``and2``, ``or2``,
                                                                    ``a21oi``, ``o21ai``, ``mux2``, 3 ``inv_2``,
                                                                    2 ``buf_4`` (write decode, clear, read term)
``spare_g03``       north group straight above the flag group       2 ``buf_4`` (clear south, flag north)
``spare_g16``       band group on the shortest way across           2 ``buf_4`` (clear south, flag north)
``spare_g17``       most free tracks in its fullest global-route    ``sdfrtp_1`` (the flag), ``sdlclkp_4``, ``or2``
                    cell (3/1/1/2 on met1 to met4) of the groups    (its enable), ``buf_4`` (the flag's driver)
                    within 60 um of a ``REPLICA`` or ``IDTAB``
                    gate on a clock net with no bank gate
==================  ==============================================  ===================================================

The eco spare check in the final stage listed the 32 used cells by name and
role and found the other 768 spares with their master, place, fixed status,
don't-touch mark and ties.

Nets, routing and masks
~~~~~~~~~~~~~~~~~~~~~~~

The change gives 60 nets new pins: 32 new nets and 28 of release 1.4 (12
inverted literal copies, exec, the drop, the core reset, the gates' test
enable, the scan enable, the ``IDTAB`` clock net, the read data's next value,
the scan link that the flop splits, and 8 tie nets). ``eco/route.tcl`` reads
the patched DEF in a scratch session, turns every other net (86,027) into a
special net with its shapes, adds obstructions 2 um wider than each wire of
the 32 clock nets between the trunk and the SRAM read pins, routes the 60
nets (global and detailed, met1 to met4), and writes their wiring, which
``eco/splice_def.py`` puts into the patched DEF.

The obstructions came from the clock report of the first routed version:
its new wires passed the net that feeds ``u_bbank1``'s read-pin gate, and
that read pin, the latest SRAM clock pin, moved from 3.417 to 3.423 ns at
ss, its capture lag from +0.019 to +0.012 ns. With them it is 3.418 ns and
+0.017 ns.

A trial of sign-off's ``frozen`` check on an earlier version of the change
(58 changed nets), with every routing layer listed, found changes on li1,
mcon, met1, via, met2, via2, met3, via3 and met4 (the pin access and the new
wiring) and none on via4 and met5, so ``ctd_eco`` keeps those two. The goal
on ``nets_rerouted`` was set at 120, about twice the change's count, before
the first sign-off run of ``ctd_eco``. The closing run counted 60 nets
rerouted, equal to the nets that the change routes, so no neighbour moved,
and 0 cells added, removed, moved or resized.

Scan
~~~~

The flag flop is stitched into chain 3 between ``u_regs.g_id[9].code_q[14]``
and ``code_q[13]`` (flops 1,539 and 1,540 of 1,847), both on ``IDTAB`` entry
9's gated clock. ``make eco-chain-check`` traced the chains of the final
layout: chains 0, 1, 4 and 5 hold 1,847 flops, chains 2 and 3 1,848, chain 6
280 and chain 7 86, 79 spare flops are set aside and every other scan flop is
stitched; the check wrote the chain record that the scan shift simulation
reads. ``make eco-chain-fault`` moves the flag flop to the end of its chain
in a session of its own, and the check then fails with "the flag flop is at
an end of chain 3". The scan shift simulation of the ECO netlist (``make
eco-check-scan-shift-final``) passed all 8 chains.

Clock
~~~~~

The spare gate joins ``clknet_leaf_2_clock_trunk_net_tap_band_4_2``, the net
of the ``IDTAB`` gates of entries 12 to 14, with no bank gate behind it, 22 um
from the gate. Its test enable joins those gates' test-enable net, and the
flag flop's reset is the register file's core reset net at 34 um.

The clock report ran on the netlist change before routing, with release
1.4's extracted parasitics, so that the new pins count and the new wires do
not (``make eco-clock-whatif``), and on the routed ECO layout with its own
extraction (``make eco-check-clock-report``), both at ss:

==========================================  ===========  ===========  ===========
figure                                      release 1.4  what-if      ECO layout
==========================================  ===========  ===========  ===========
mean ``clk_core`` insertion                 3.235 ns     3.235 ns     3.235 ns
latest SRAM clock pin (``u_bbank1`` clk1)   3.417 ns     3.417 ns     3.418 ns
latest other port register                  3.358 ns     3.358 ns     3.359 ns
latest detection port register              3.119 ns     3.119 ns     3.119 ns
latest pass-through rank                    2.941 ns     2.941 ns     2.941 ns
read pins' capture lag                      +0.019 to    +0.019 to    +0.017 to
                                            +0.415 ns    +0.415 ns    +0.415 ns
port registers from the mean                0.348 ns     0.348 ns     0.348 ns
==========================================  ===========  ===========  ===========

The SRAM pin keeps 0.082 ns to the 3.5 ns cap (release 1.4: 0.083 ns), and
the clock ECO's threshold of 3.42 ns stays as locked. These figures rest on
the SRAM's typical-only Liberty and are estimates.

Timing and the thinnest margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's slack at each mode and corner, release 1.4's closing run against
release 1.5's (``signoff run signoff/ctd_eco.toml --record``):

=============================  ==================  ==================
figure                         release 1.4         release 1.5
=============================  ==================  ==================
setup, func at ss, tt, ff      +0.849, +4.590,     +0.368, +4.590,
                               +4.933 ns           +4.933 ns
setup, shift at ss, tt, ff     +0.401, +2.395,     +0.368, +2.395,
                               +3.185 ns           +3.185 ns
hold, func at ss, tt, ff       +0.326, +0.142,     +0.326, +0.142,
                               +0.078 ns           +0.078 ns
hold, shift at ss, tt, ff      +0.326, +0.142,     +0.326, +0.142,
                               +0.078 ns           +0.078 ns
latest SRAM clock pin at ss    3.417 ns (0.083 ns  3.418 ns (0.082 ns
                               to the cap)         to the cap)
smallest read-pin lag at ss    +0.019 ns           +0.017 ns
SRAM input hold at ff          +0.088 ns           +0.088 ns
power on the workload          81.30 mW            81.30 mW
=============================  ==================  ==================

The setup figure at ss is now the read path from the bridge's address
(``req_addr_q[4]``) to ``rsp_rdata[2]``, a 12.8 ns bound across the APB
crossing, which the flag's OR lengthens by a detour of about 300 um to the
north group and back::

    _091421_/X (sky130_fd_sc_hd__a22o_1)          11.266
    spare_g00_or/X (sky130_fd_sc_hd__or2_1)       12.134   (first version, +0.140 ns)
    data required time                            12.276

The ``o21ai_1`` and ``inv_2`` of the final version leave +0.368 ns. The SRAM
figures rest on the SRAM's typical-only Liberty and are estimates.

Sign-off
~~~~~~~~

The closing run, on the final ECO layout in the working area, took 110
minutes, most of it in the DRC deck::

    PASS  frozen       9 of 9 items passed
    PASS  bench        17 of 17 items passed      (the runs took 86 s in all)
    PASS  gatesim      24 of 24 items passed      (the patched bench on the ECO netlist, 4 starts)
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed      (574568 instances, 87238 nets, 366 ports)
    PASS  goals        8 of 8 items passed        (nets_rerouted 60, at most 120)
    SIGNOFF PASS ctd_eco: 31 passed; not applicable: levels, faults, record

It wrote the ``ctd_eco`` rows of ``runs/signoff.csv``. Coverage was
98.951% of lines and 97.838% of branches of the patched RTL, sign-off's
mutants 28 of 30 (the two survivors of release 1.4, ``issue_slots[1]`` and
the equivalent one in the picker) and 20 of 20, the static drop 0.043%, and
the RTL check left 632 of 34,993 compare points to random cycles.

The project's own checks on the ECO layout, run by make on the same
layout: scan shift 8 of 8 chains; read-in 0 failed at ss and ff (worst model
difference -0.0061 and -0.0025 ns); pass-through setup +5.03, +6.43, +3.92 ns
and hold +0.09, +0.92, +0.16 ns; SRAM input hold +0.088 ns at ff (estimate);
hold cells 0.17% of cell area; no withdrawn cell in the netlist, DEF and GDS;
the LEF equal to release 1.4's and release 1.1's. The patched bench's test
``lost`` passed on the ECO netlist (``make eco-netlist-bench``, 952 s on a
loaded machine) and fails on release 1.4's final netlist. ``ctd`` (release
1.4 rebuilt with the locked bench) was started on the same commit and stopped
after 15 minutes, so that the ``ctd_eco`` run could have the machine; its
inputs are release 1.4's, which ``signoff lock`` and the rebuild confirm.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The project's own equivalence of the ECO netlist with the patched RTL
  (``make eco-check-equivalence-final``) ends without an answer: the checker
  did not pair the spare clock gate and flop with the RTL's
  (``tools/README.rst`` has the lines). Sign-off's ``equiv`` and ``rtl``
  checks of ``ctd_eco`` pass and stand for it.
* The drop and a clearing write meeting in one core cycle, and a drop while
  ``DROPPED`` holds 65,535, are tested on the register file's unit testbench
  only. The whole-block bench brings a clear within about 1.5 core cycles of
  a drop, and never while the detector is busy. In the release run's netlist
  run of ``lost`` the drops of the third search fell into one of its 93
  rounds of clearing writes.
* The gate-level run of ``lost`` is one two-state start; sign-off's gatesim
  ran the patched bench's twelve runs on the ECO netlist from four starts.
* The ECO takes 32 cells of five groups where the plan had two: the
  register file's APB side and its ``REPLICA`` and ``IDTAB`` gates stand on
  the two sides of the macro row.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a6c4609. A clean clone of it, with an empty build folder,
ran ``RELEASE=1 make signoff`` in 208 minutes: the synthesis and layout of
release 1.4, its hand-off and checks, the ECO on its final layout with the
ECO's checks, the unit and model tests, and the sign-off of both
configurations as release runs. 39 of 40 steps passed; the one
that failed is the project's own equivalence of the ECO netlist, which ended
without an answer after 7 minutes 41 seconds, as before::

    equivalence: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Release 1.4's own equivalence of its final netlist with its RTL passed in
the same run. The sign-off of ``ctd`` (release 1.4 rebuilt, locked bench)::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        17 of 17 items passed, 192 s
            note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 4599 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

and of ``ctd_eco`` (release 1.5, patched bench)::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  lock         2 of 2 items passed, 5 s
    PASS  bench        17 of 17 items passed, 359 s
            note: the runs took 100 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       9 of 9 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 2550 s
    PASS  drc          3 of 3 items passed, 5145 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctd_eco: 32 passed; not applicable: levels, faults

Both reports are marked as release runs with nothing not run. ``ctd``
took 77 minutes and ``ctd_eco`` 86 minutes. The sign-off figures of
both equal those of their closing runs (``runs/signoff.csv``), and so do
the project's report figures: release 1.4's clock report (3.417 ns,
+0.019 ns), the ECO's (3.418 ns, +0.017 ns) and its what-if before routing
(3.417 ns), pass-through, SRAM input hold, hold share, utilization and
read-in at ss and ff (-0.0061 and -0.0025 ns). Release 1.4's final DEF and
netlist and the ECO's are byte for byte those of the closing runs, and
their GDS files differ from them only in the date fields of the library and
structure records (compared by a short script outside the project, which
zeroed those fields). The test ``lost`` passed on the ECO netlist in 323 s,
``make eco-bench`` ran the patched bench's twelve runs in 37 s, and
``make eco-unit``, ``eco-unit-release``, ``eco-mutants`` (26 of 26) and
``eco-model`` (19) passed.
