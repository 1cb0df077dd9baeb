=================================================
Chirp-tag correlation detector release notes
=================================================

Release 1.7
===========

Release 1.7 mends two faults of the RTL that every release from 1.0 to 1.6
had, and is a new layout in the outline, pins and rails of releases 1.0 to
1.6.

* The canceller regenerated each detected chirp from sine index 0, while a
  chirp's spectrum carries a constant phase that the replica's quadratic
  phase cannot hold. For every time-bandwidth product but 1 modulo 8 the
  canceller subtracted a turned copy and left up to four times the chirp's
  energy, so a weaker chirp under it was never found. Each replica now has a
  start phase ``PHASE`` (``REPLICA`` word 7, bits 9:0), and the reciprocal
  comes from the magnitude of the matched gain (*Chirp-tag correlation
  detector specification*, sections Replica oscillator and taper,
  Cancellation, and Scales and programmed constants).
* An APB access that the register file refused ended OKAY, not with
  ``apb_pslverr``, when ``rst_core_n`` was asserted between the core's answer
  and the bridge taking it, because the core reset cleared the response
  error. The error is now held through a core reset, like the read data.

What changed
------------

* ``REPLICA`` word 7 is written, read back and locked like the other replica
  words, and has no reset. Software must write it with the rest of each
  entry; the value for the chirps of releases 1.0 to 1.6's cases is 0.
* A refused access cut by a core reset after the core's answer ends with
  pslverr and read data 0.
* The lost-record flag of release 1.5 is part of the RTL, and the locked
  testbench runs with the patches of releases 1.5, 1.6 and 1.7
  (``bench/tb.patch``: the test ``refused_reset``, ``PHASE`` in the register
  tests). The new case ``cancel_tb253`` has a strong chirp of time-bandwidth
  product 253 over a weak one.
* New layout: every base layer and metal layer, the GDS, netlist, SPEF,
  Liberty and SDC are new; the LEF abstract's outline, pins and met5 rails
  equal releases 1.0 to 1.6's, and only the pins' antenna figures change.
  The block holds 28 spare groups (560 cells) in place of 40, since forty do
  not fit beside the phase registers within 45% utilization, and none stands
  over the engine lanes.
* The specification and interface also give the bounds that were missing:
  records are specified up to 1,024 samples written during one search, a
  sample reaches the ring within 10 ``clk_core`` cycles, an APB access has at
  most 7 wait states, and the decoder's last records come at most 18 core
  cycles after ``STATUS.busy`` falls.

What was checked
----------------

The closing run (``signoff run signoff/ctd.toml --record``, run record
"Release 1.7 closing run") ended with ``SIGNOFF PASS ctd: 30 passed``.
``make bench-faults`` shows the case ``cancel_tb253`` and the test
``refused_reset`` passing on release 1.7's RTL and failing on release
1.6's, the random-start test passes 224 of 224 starts, and the final netlist
passes from three two-state random starts. The release run of e7d13a9 on a clean checkout with an empty build folder
(``RELEASE=1 make signoff``, 52 minutes) passed all 23 of the project's
steps and ended with ``SIGNOFF PASS ctd: 31 passed`` as a release run, with
the closing run's figures and a final DEF and netlist equal to it byte for
byte.

================================================  =========================================
Figure (closing run)                              Value
================================================  =========================================
setup slack, func at ss, tt, ff                   +0.869, +4.552, +4.889 ns
setup slack, shift at ss, tt, ff                  +0.079, +2.239, +3.091 ns
hold slack, func and shift at ss, tt, ff          +0.236, +0.081, +0.019 ns
latest SRAM clock pin                             3.426 ns, 0.074 ns to the cap (estimate)
read pins' capture lag at ss                      +0.017 to +0.342 ns, within 0 and 0.439 ns
power on the workload, goal at most 85 mW         81.59 mW, estimate
static IR drop                                    0.043%, estimate
search and re-search of one block                 39,196 cycles
placed utilization, first global and detailed     45.00%, 44.83%
spare groups                                      28 (560 cells)
================================================  =========================================

Release 1.6
===========

Release 1.6 is release 1.5's layout unchanged. A run of the testbench from a
random start of every register had shown a first search starting about 82 us
early. The cause lies in the testbench's power-up and the simulator, not in
the design: the reset is held low from time zero, the core reset
synchronizer's output can start low as well, and the simulator then never
applies the asynchronous reset to registers behind clock gates that stay
closed, while the cells take the reset as a level (run record "Power-up
state fault"). Release 1.6 therefore changes the testbench and the
specification, and no mask.

What changed
------------

* The testbench of ``ctd_eco16`` (``eco16/tb.patch`` on release 1.5's)
  gives every reset a falling edge through ``test_mode`` before the first
  power-up, and fails any read of a macro word that the design has not
  written since the core reset. The ``backpressure`` and
  ``passthrough,counters,lost`` runs start from seed 5's random state.
* ``make random-starts`` runs every bench run from 8 random starts and the
  four tests that had failed from 32. It passes 224 of 224 on release 1.6's
  sources and fails on release 1.5's.
* The specification lists what each reset sets and how the block starts
  (*Chirp-tag correlation detector specification*, sections What each reset
  sets and Start-up), and the integration notes say how a two-state chip
  simulation must drive the resets.
* The project's equivalence check of the ECO netlist maps the spare gate and
  flop that carry ``STATUS.lost`` to the RTL's instances, and now passes.
* GDS, netlist, SPEF, LEF, Liberty and SDC are release 1.5's. The views in
  ``views/release_1_5/`` serve release 1.6 too.

What was checked
----------------

The closing run (``signoff run signoff/ctd_eco16.toml --record`` on release
1.5's rebuilt layout) ended with ``SIGNOFF PASS ctd_eco16: 30 passed``, with
``frozen`` not applicable because nothing changed. Setup, hold, power, IR and
the search are release 1.5's figures, and the run record "Release 1.6
power-up state fix" has the table. The release run of 0794f2d on a clean
checkout had not ended when these notes were written: every project step had
passed, ``ctd`` had ended with ``SIGNOFF PASS ctd: 31 passed`` as a release
run, and ``ctd_eco16``'s DRC was still running.

Release 1.5
===========

Release 1.5 (a6c4609) is release 1.4's final layout with one status bit
added in metal alone. ``STATUS[2]`` (``lost``) is set by every record
dropped at the full detection FIFO and cleared by writing 1 to it, so that
software that polls ``STATUS`` for ``busy`` also learns whether records were
lost since it last looked. Nothing at the ports changes.

What changed
------------

* ``STATUS.lost``: set in the core cycle of each drop, also while
  ``DROPPED`` holds 65,535 and in the cycle of a write to ``DROPPED``;
  cleared by a write to ``STATUS`` with bit 2 at 1, never locked; a drop
  and a clearing write in one cycle leave it set; the core reset clears it
  (*Chirp-tag correlation detector interface*, sections Registers and Where
  requests meet).
* The RTL, model and testbench changes are patches in ``eco/``. The locked
  testbench's exact ``STATUS`` checks no longer hold on release 1.5, so
  ``ctd_eco`` runs the patched testbench, with the new test ``lost`` in its
  last run, and ``ctd`` keeps the locked one on release 1.4.
* The layout change rewires 32 spare cells of five groups and routes 60 nets
  with every other net held. The flag's flop joins scan chain 3, which now
  holds 1,848 flops, and 79 spare flops remain set aside.
* Masks that differ from release 1.4's: li1, mcon, met1, via, met2, via2,
  met3, via3 and met4. Every base layer, via4 and met5 are unchanged, and so
  are the cells, fill, pins, outline and clock tree. The LEF abstract equals
  release 1.4's and release 1.1's; the Liberty and SDC views are new
  (``views/release_1_5/``).

What was checked
----------------

The closing run (``signoff run signoff/ctd_eco.toml --record`` on the ECO
layout) ended with ``SIGNOFF PASS ctd_eco: 31 passed``, with the patched
testbench, and its run record is "Release 1.5 lost-record flag ECO". The
release run of a6c4609 on a clean checkout with an empty build folder
(``RELEASE=1 make signoff``, 208 minutes) built release 1.4's layout and
the ECO on it and ended with ``SIGNOFF PASS ctd: 31 passed`` (release 1.4
rebuilt, with the locked bench) and ``SIGNOFF PASS ctd_eco: 32 passed``
(release 1.5, with the patched bench), both marked as release runs with
nothing not run, with the same figures as the closing runs but bench times
of 77 s (``ctd``) and 100 s (``ctd_eco``). Of the project's own checks
in that run one failed: the equivalence of the ECO netlist with the patched
RTL ends without an answer, since the checker does not pair the spare clock
gate and flop with the RTL's; sign-off's ``equiv`` and ``rtl`` checks of
``ctd_eco`` pass and stand for it.

================================================  =========================================
Figure (closing and release runs)                 Value
================================================  =========================================
cells added, removed, moved, resized              0, 0, 0, 0
nets rerouted, goal at most 120                   60
setup slack, func at ss, tt, ff                   +0.368, +4.590, +4.933 ns
setup slack, shift at ss, tt, ff                  +0.368, +2.395, +3.185 ns
hold slack, func and shift at ss, tt, ff          +0.326, +0.142, +0.078 ns
latest SRAM clock pin                             3.418 ns, 0.082 ns to the cap (estimate)
read pins' capture lag at ss                      +0.017 to +0.415 ns, within 0 and 0.439 ns
power on the workload, goal at most 85 mW         81.30 mW, estimate
scan chains                                       1,847 flops in chains 0, 1, 4, 5; 1,848 in 2 and 3
================================================  =========================================

Release 1.4
===========

Release 1.4 is a new layout of release 1.3's RTL and constraints, unchanged,
with 40 groups of spare cells through the standard-cell area, so that the
next change of function can be made in met1 to met4 and their vias alone.
Nothing at the ports changes.

What changed
------------

* 40 spare groups of 20 cells each (two scan flops, a clock gate, inverters,
  gates, buffers and a tie cell, 176.4 um2), every input tied, no output
  used. Eight stand in the north channel over bbank1 and bbank2, four in the
  south channel and 28 in the middle band by unit (*Chirp-tag correlation
  detector specification*, section Spare cells; *Chirp-tag correlation
  detector integration notes*, section Spare cells, with the map).
* The layout scripts create the groups right after the first global
  placement, fix them and check after every later stage that each kept its
  master, place and ties. The scan stitch, the floorplan check and the check
  of unclocked registers set aside the spares, and only those.
* The spare report of the routed layout (``make spare-report``) gives each
  group's free tracks, its nearest net of each clock with the stub's effect
  on slew and insertion, and the reach from the control units' registers.
* The scan-mode exemptions of the SRAM clock gate assertions are exercised
  by a bank testbench (``make gate-assertion-scan``), and CI runs in two
  lanes side by side.
* Outline, pins, met5 rails, macro placement, clock trunk, port placement,
  clocks, modes, constraints, port budgets and the cell list are release
  1.3's. The LEF's outline, pins and rails equal release 1.1's, and every
  timing arc is new.

What was checked
----------------

The closing run (``signoff run signoff/ctd.toml --record`` on the final
layout) ended with ``SIGNOFF PASS ctd: 30 passed``, with the figures below,
and its run record is "Release 1.4 spare cells". The release run of 74778df
on a clean checkout (``RELEASE=1 make signoff``) ended with
``SIGNOFF PASS ctd: 31 passed``, with the same figures but a bench time of
84 s.

================================================  =========================================
Figure (closing run)                              Value
================================================  =========================================
spare groups, cells, area                         40, 800, 7,056.8 um2
power on the workload, goal at most 85 mW         81.30 mW, estimate (release 1.3 81.18 mW)
setup slack, func at ss, tt, ff                   +0.849, +4.590, +4.933 ns
setup slack, shift at ss, tt, ff                  +0.401, +2.395, +3.185 ns
hold slack, func at ss, tt, ff                    +0.326, +0.142, +0.078 ns
hold slack, shift at ss, tt, ff                   +0.326, +0.142, +0.078 ns
latest SRAM clock pin                             3.417 ns, 0.083 ns to the cap (estimate)
read pins' capture lag at ss                      +0.019 to +0.415 ns, within 0 and 0.439 ns
placed utilization, first global placement        44.96%, 2,503 um2 inside 45%
placed utilization, detailed placement            44.92%, 5,339 um2 inside 45%
farthest control register from a spare flop       287.1 um (peak picker), Manhattan
coverage, lines and branches                      98.948%, 97.833%
mutants caught, design and control                28 of 30, 20 of 20
sign-off bench time                               90 s
static IR drop, worst supply                      0.043% (0.686 mV), estimate
DRC, router violations, LVS                       0, 0, pass
================================================  =========================================

Release 1.3
===========

Release 1.3 is a new layout of the three-lane block for the same place in
the chip, with release 1.2's counter clear in the RTL and about a quarter of
the workload power taken out. Nothing at the ports changes, and every unit's
transactions are those of release 1.2.

What changed
------------

* Each SRAM port's clock passes a clock gate of its own, so the macro sees an
  edge only when it samples an active select, and the write port one more
  to close each burst. The wrapper's write group, read address and read data
  stand behind gates of their own (*Chirp-tag correlation detector
  specification*, section Clocks).
* The clock tree script moves each SRAM gate up its tap's tree so that the
  pin keeps its insertion, and keeps every read pin ahead of its capture
  registers by at most release 1.2's largest lag. A clock ECO on the
  extracted routed layout mends what the placement estimates hid.
* Synthesis runs at high effort, for 13,400 um2 less than at medium on the
  same RTL.
* Outline, pins, met5 rails, macro placement, clocks, modes, constraints,
  port budgets and the cell list are those of release 1.2. The LEF's
  outline, pins and rails equal release 1.1's, and every timing arc is new
  (*Chirp-tag correlation detector integration notes*, section Changes from
  release 1.2).

What was checked
----------------

The closing run (``RECORD=1 make signoff``) ended with
``SIGNOFF PASS ctd: 30 passed``, with the figures below, and its run record
is "Release 1.3 power recovery". The release run of 436aedb on a clean
checkout (``RELEASE=1 make signoff``) ended with
``SIGNOFF PASS ctd: 31 passed``, with the same figures but a bench time of
79.1 s.

================================================  =========================================
Figure (closing run)                              Value
================================================  =========================================
power on the workload, goal at most 85 mW         81.18 mW, estimate (release 1.2 111.55 mW)
power over three block periods of steady state    90.03 mW, estimate (release 1.2 117.52 mW)
setup slack, func at ss, tt, ff                   +0.486, +4.650, +4.958 ns
setup slack, shift at ss, tt, ff                  +0.439, +2.404, +3.195 ns
hold slack, func at ss, tt, ff                    +0.315, +0.143, +0.074 ns
hold slack, shift at ss, tt, ff                   +0.320, +0.145, +0.074 ns
latest SRAM clock pin                             3.243 ns, 0.257 ns to the cap (estimate)
read pins' capture lag at ss                      +0.049 to +0.416 ns, within 0 and 0.439 ns
placed utilization                                44.81%, 12,785 um2 inside 45%
coverage, lines and branches                      98.948%, 97.833%
mutants caught, design and control                28 of 30, 20 of 20
sign-off bench time (``rtl_simulation_s``)        81.2 s
static IR drop, worst supply                      0.043% (0.69 mV), estimate
DRC, router violations, LVS                       0, 0, pass
================================================  =========================================

The bench took longer than the 40 s that sign-off asks for, and setup at ss
has less margin than in release 1.2. Both are listed in the run record with
what else was not checked.

Release 1.2
===========

Release 1.2 is release 1.1 with one change for monitoring software: a write
of any value to ``SKIPPED``, ``DROPPED`` or ``DEC_FAIL`` clears that counter
and ends with OKAY, also while the detector is enabled or searching. Before,
only a core reset cleared them, and it also cleared the ID table's valid bits
and the ring's priming. The change was made as an ECO on release 1.1's
routed layout.

What changed
------------

* The register file clears a counter in the core cycle in which it executes
  the write. An event of the same counter in that cycle is not counted. The
  outcomes where a clear meets an event, saturation or either reset are in
  *Chirp-tag correlation detector interface*, section Where requests meet.
* The layout gained 67 cells of the restricted list (546 um2) and no
  register: a gate before each of the 48 counter flops, a decode beside the
  APB bridge, and three buffers on each clear's 1.2 to 1.4 mm way to the
  register file. No cell of release 1.1 moved, went or changed size, and the
  router rerouted 157 nets.
* Pins, outline, met5 rails, clock trees and scan chains are those of
  release 1.1, and the LEF abstract is the same file. The Liberty models
  moved by at most 0.017 ns on ``clk_apb`` arcs, and the hand-off SDC names
  another APB reference register (*Chirp-tag correlation detector
  integration notes*, section Changes from release 1.1).
* The RTL, constraints and scripts of release 1.1 are unchanged. The RTL,
  model and testbench changes are patches in ``eco/``, and ``make eco``
  makes the release 1.2 layout from the rebuilt release 1.1 layout.

What was checked
----------------

The ECO closing run (``signoff run signoff/ctd_eco.toml --record``) ended
with ``SIGNOFF PASS ctd_eco: 31 passed``, with the figures below, and its
run record is "Release 1.2 counter clear ECO".

================================================  =========================================
Figure (ECO closing run)                          Value
================================================  =========================================
cells added, removed, moved, resized              67, 0, 0, 0
nets routed again                                 157
setup slack, func at ss, tt, ff                   +0.732, +4.227, +4.690 ns
setup slack, shift at ss, tt, ff                  +0.675, +2.538, +3.267 ns
hold slack, func at ss, tt, ff                    +0.321, +0.146, +0.074 ns
hold slack, shift at ss, tt, ff                   +0.329, +0.155, +0.074 ns
latest SRAM clock pin                             3.395 ns, 0.105 ns to the cap (estimate)
placed utilization with the ECO's cells           44.95%, 3,297 um2 inside 45%
coverage, lines and branches                      98.946%, 97.833%
mutants caught, design and control                29 of 30, 20 of 20
targeted mutants of the patch                     20 of 20
sign-off bench time (``rtl_simulation_s``)        64.2 s
static IR drop, VGND                              0.072% (1.15 mV), estimate
power on the workload                             111.55 mW, estimate
DRC, router violations, LVS                       0, 0, pass
================================================  =========================================

The release run (``RELEASE=1 make signoff`` on a clean clone of f834d16)
gave ``SIGNOFF PASS ctd: 31 passed`` and ``SIGNOFF PASS ctd_eco: 32
passed`` as release runs, with the same figures but a bench time of 58.6 s
(run record "Release 1.2").

The locked testbench passed every run on the patched RTL with each unit's
transactions equal to release 1.1's, and the new tests failed on release
1.1's RTL. The ECO netlist was proved equal to the patched RTL. The
project's own checks on the ECO layout (insertion, pass-through segments,
hold share, utilization, withdrawn cells, scan shift, read-in test, LEF
against release 1.1) passed.

What is open
------------

Nothing is open against the specification. These stand beside the release:

* The sign-off bench took 64.2 s in the ECO closing run and 58.6 s in the
  release run, over the 40 s that sign-off asks for. The ``counters`` test
  adds about 3.5 s of it; release 1.1's own bench took 63.6 s on the same
  machine in the same run.
* The functional setup slack at ss fell from +0.785 to +0.732 ns on the read
  multiplexer's APB crossing, which the new address buffer loads.
* A clear and an event in one cycle, and a saturated counter, are tested on
  the register file alone. A clearing write cut short by ``rst_apb_n`` is not
  tested.
* Everything listed as open for release 1.1 below still stands.

Release 1.1
===========

Release 1.1 is commit f8b601b. It is the three-lane grade of ``ctd``
(``LANES`` = 3), in the outline, pins, rails, macro placement, clocks, modes,
constraints, port budgets and cell list of release 1.0. The closing run of
release 1.1 (``RECORD=1 make signoff`` on a clean clone of 79323d7, which has
the RTL and flow of the release) gives the figures below, and its run record
is "Release 1.1 closing run".

What changed
------------

* The engine has three complex multiply lanes, so a forward transform takes
  1,337 cycles instead of 1,849, and the longest search of the workload
  39,196 instead of 56,538. The search goal of 41,000 cycles is met.
* To fit the third lane into the release 1.0 outline, area was recovered in
  four units, each with a run record:

  .. list-table::
     :header-rows: 1
     :widths: 22 58 20

     * - unit
       - change
       - synthesis, um2
     * - buffer writer
       - one squarer for I and Q, the window energy summed one segment a
         cycle
       - 51,036 to 39,793
     * - peak picker
       - candidate values read back from the working array, ranks kept
         between list slots, narrower first-search copies
       - 120,528 to 102,201
     * - canceller
       - one funnel shifter, rounding on the magnitude, a narrower
         subtraction
       - 50,581 to 45,676
     * - transform engine
       - the bank word chosen before the read rotation
       - 237,844 to 234,715

* The picker's read-back adds ``k + 4`` cycles to each first-search inverse
  that added ``k`` list entries, at most 96 cycles a search.
  ``SEARCH_CYCLES`` includes it and ``TRANSFORM_CYCLES`` does not.
* The bench plays a new case, ``four_chirps``, with four 512-sample chirps
  cancelled over their full length. Its longest search, 39,227 cycles, is the
  longest of the bench.
* New checks stand beside the sign-off run: ``make compare-transactions``
  compares the units' transactions with the release 1.0 RTL over every bench
  run, ``make unit-equivalence`` proves a unit equal to its RTL at a
  reference commit, ``make assertions`` binds the read-back spacing, window
  sum and window peak assertions into every bench run, and ``make
  compare-lef`` compares the abstract with release 1.0's.
* The hand-off views are those of the new layout. The outline, pins and met5
  rails of the LEF abstract equal release 1.0's, and the antenna figures of
  the pins, the timing models, the clock insertion and the scan chain lengths
  changed (*Chirp-tag correlation detector integration notes*, section
  Changes from release 1.0).

What was checked
----------------

The closing run ended with ``SIGNOFF PASS ctd: 30 passed; not applicable:
frozen, levels, faults, record``. The record check wrote ``runs/signoff.csv``
of the clone instead of comparing it (``RECORD=1``).

================================================  =========================================
Figure (closing run)                              Value
================================================  =========================================
setup slack, func at ss, tt, ff                   +0.785, +4.227, +4.690 ns
setup slack, shift at ss, tt, ff                  +0.675, +2.538, +3.267 ns
hold slack, func at ss, tt, ff                    +0.321, +0.145, +0.074 ns
hold slack, shift at ss, tt, ff                   +0.331, +0.156, +0.074 ns
``clk_core`` insertion at ss, mean                3.291 ns, 0.209 ns inside the 3.5 ns cap
latest port register, latest SRAM clock pin       3.337 ns, 3.395 ns (estimate)
port register farthest from the mean              0.274 ns (0.250 ns in sign-off), limit 0.5 ns
pass-through setup at ss: in, middle, out         +3.88, +6.35, +4.58 ns
pass-through hold at ff: in, middle, out          +0.28, +1.08, +0.18 ns
placed utilization, limit 45%                     44.9% (46.2% in the sign-off count)
hold-fixing cells                                 0.29% of cell area
``bench_search_cycles``, goal 41,000              39,196 (39,227 with ``four_chirps``)
``bench_transform_cycles``                        1,337
sign-off bench time (``rtl_simulation_s``)        36.3 s
coverage, lines and branches                      98.731%, 97.609%
mutants caught, design and control                28 of 30, 20 of 20
static IR drop, VGND and VPWR                     0.072% (1.15 mV), 0.063% (1.01 mV), estimate
power on the workload                             111.54 mW, of which SRAMs 66.7 mW, estimate
DRC, router violations, LVS                       0, 0, pass
synthesized cells                                 59,243
read-in test at ss and ff                         0 failed at each corner
================================================  =========================================

Every figure through an SRAM rests on its typical-only Liberty and is an
estimate. The project's own checks (insertion, pass-through segments,
hold-buffer share, utilization, withdrawn cells, scan shift, the final
netlist against the RTL, the read-in test and its bad inputs) passed in the
same run. ``make compare-lef`` and ``make compare-lef-fault`` pass on the
committed abstract.

What is open
------------

Nothing is open against the specification. These stand beside the release:

* The block has 59,243 cells after synthesis, 56% over the planned 38,000.
  The bar of the grade is the placed utilization, 44.9%, which leaves
  3,843 um2 of cells and taps inside 45%. Synthesis meets 12.8 ns by its own
  estimate with 0.02 ns to spare, on a path from ``u_canc.state[1]`` to
  ``u_picker.u_queue1.count[1]``.
* The writer and picker changes move cycle timing and are not proved equal to
  release 1.0. They rest on the transaction comparison, which does not log
  the engine's writes into the transform banks and takes the window energy at
  two points of each inverse pass. The unit proofs of the canceller and the
  engine free the registers instead of pairing them.
* The read-back's use of port 1 and its spacing after the pass-4 writes are
  checked by bound assertions over the bench runs, in the event-driven
  simulator only, and not proved. No bench run completes a block during a
  search, so the skipped-block path was tried only on a fault run at a 30 ns
  core clock.
* Two design mutants in the peak picker survived the closing run's bench.
  The one at line 85 (``take_guard``) is the equivalent survivor of release
  1.0. The other (``g_slot[3].w_e_q[3]`` stuck at 1) showed that no case put
  a candidate with exponent bit 3 at 0 into list slot 3. The case
  ``low_exponent``, added after the closing run, does, and a mutants run on
  it listed only the survivor at line 85. The release runs give the figure
  that stands.
* The sign-off RTL check covers 591 of 34,926 compare points only with random
  cycles.
* The sign-off goal reads the workload's search only. The four-chirp figure,
  39,227 cycles, comes from the log of its own bench run.
* The canceller's saving in synthesis did not carry into placement, and the
  cause was not looked into.
* The latest SRAM clock pin has 0.105 ns left to the insertion cap, against
  0.154 ns in release 1.0, and it is an estimate.
* The twelve sign-off bench runs took 36.3 s, within the 40 s of the sign-off
  bench and over the 30 s aimed at.
* As in release 1.0, the met5 rails' pitch, width and offset await the chip's
  rail plan, figures through the SRAMs are estimates, shift mode is not held
  in the Liberty models, the typical corner has no model, and the read-in
  test does not run DRC or LVS on its test top.

Release 1.0
===========

Release 1.0 is c0d4809, built from a clean
checkout with an empty build folder by ``make signoff`` and then run through
``signoff run signoff/ctd.toml --release``. The run record "Release 1.0"
gives the verdict and the figures of that run.

What is in the release
----------------------

* The RTL of ``ctd`` (``rtl/``), two search lanes, frozen at the outline of
  3,218.16 by 2,165.12 µm, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
  macros and eight scan chains.
* The functional and shift constraints (``constraints/``).
* The layout flow from synthesis to GDS (``flow/``, ``tools/``), which
  rebuilds the released layout from the committed files.
* The hand-off views: LEF abstract, Liberty at ``ss_100C_1v60`` and
  ``ff_n40C_1v95`` in the functional mode, and the SDC of each mode, committed
  in ``views/``. GDS, netlist and SPEF at each corner are built by
  ``make handoff`` and are not committed.
* The cell-list script (``scripts/cell_list.py``), which applies the fab's
  restricted cell list in the chip's own flow.
* The specification, interface, integration notes and design review in
  ``doc/``, and the reference model, cases and testbench.

What was checked
----------------

* The whole sign-off run on the released layout, every mode (functional and
  shift) at ss, tt and ff: setup, hold, electrical rules, clocks, parasitics,
  equivalence, RTL and gate-level simulation, mutants, IR drop, LVS and DRC.
* The project's own checks on the same layout: insertion delay at the port
  registers and SRAM clock pins, pass-through segments, hold-buffer share,
  utilization, withdrawn cells in netlist and GDS, scan shift through all
  eight chains, the final netlist against the RTL, and the read-in test of
  the hand-off views at ss and ff.

What is open
------------

Nothing is open against the specification. These stand beside the release:

* The block has 57,416 cells after synthesis, 51% over the planned 38,000.
* The met5 rails' pitch, width and offset are the block's own until the chip's
  rail plan confirms them.
* Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
* Shift mode is not held in the Liberty models.
* The sign-off RTL check covers 417 of 36,204 compare points only with random
  cycles.
* The twelve sign-off bench runs took 23.7 to 39.9 s together in the closing
  and release runs, within the sign-off bench's 40 s but over the 30 s aimed
  at, as the load of the other checks varied.
* The typical corner has no model, and the read-in test does not run DRC or
  LVS on its test top.
