Power-up state fault
--------------------

The locked testbench on ``rtl/`` (release 1.4's RTL), built as sign-off
builds it, fails one start of four:

.. code-block:: text

   +test=backpressure +verilator+rand+reset+2 +verilator+seed+5   BENCH FAIL: 12 errors
   +test=backpressure +verilator+rand+reset+0 +verilator+seed+5   BENCH PASS
   +test=backpressure +verilator+rand+reset+1 +verilator+seed+5   BENCH PASS
   +test=backpressure +verilator+rand+reset+2 +verilator+seed+1   BENCH PASS

In the failing run the first search ends at 529,148 ns after 36,984 cycles
instead of 639,348 ns after 39,142, so it began about 82 us early, before
1,024 samples had been written since the core reset.

Where the starts diverge
~~~~~~~~~~~~~~~~~~~~~~~~

The trace followed the reset-controlled signals, not the first differing
bit, because datapath registers and the macros differ from time 0 between
any two starts. A copy of the testbench with monitors on the writer (kept in
the build folder, not in the repository) printed, for seed 5 from a random
start and from a zero start with the same stimulus:

.. list-table::
   :header-rows: 1

   * - Signal
     - Zero start
     - Random start, seed 5
   * - ``u_writer.sample_count_q`` at the core reset's release (646 ns)
     - 0
     - 3,350,796,596
   * - ``u_writer.blocks_q`` at the release
     - 0
     - 53,902
   * - ``u_writer.primed_q`` rises (``STATUS.primed``)
     - 136,710 ns, count 1,023
     - 34,413 ns
   * - ``u_rst_core.stage_q`` just after time 0
     - 00
     - 00

``primed`` is the first reset-controlled signal to diverge, and the
register behind it is the writer's sample count. ``primed_q`` itself was
reset, but it is set again by the first sample, because the count already
exceeds 1,023.

Cause
~~~~~

``sample_count_q`` has an asynchronous reset, and it is clocked through
``u_count_gate``, whose enable (``s4_valid_q``) is reset to 0 at the first
core clock edge. The simulator runs ``always_ff @(posedge clk or negedge
rst_n)`` only at those two edges. The testbench holds ``rst_core_n`` low
from time zero, and in seed 5's start the core reset synchronizer's output
(``u_rst_core.stage_q[1]``, the writer's ``rst_n``) also starts at 0. That
reset net therefore never falls during the power-up. Registers on the free
core clock are still reset at their first clock edge, but a register behind
a gate that is closed throughout the reset sees no edge at all and keeps its
start value. The same holds for ``blocks_q``, the window-sum sweep state,
the picker's threshold flags and the ``IDTAB`` valid bits.

The cells take the reset as a level: ``sdfrtp`` holds Q at 0 while
``RESET_B`` is low, whatever the clock does. The fault is therefore one of
the testbench's power-up in this simulator, not of the design, and no
register lacks a reset. Sweeps of the locked testbench confirm the
mechanism:

* ``backpressure`` failed from seeds 5, 12, 24 and 32 of 1 to 32, and each
  failing start showed a nonzero sample count at the release.
* ``workload`` failed from seeds 5, 12, 24, 26 and 32. Seed 26 has a zero
  sample count but reads ``BLOCKS`` as 35,995 against 5, from ``blocks_q``.
* ``counters`` alone failed from seeds 5, 12, 24 and 32, while the
  sign-off run ``passthrough,counters`` passed from all 32, because its
  first test ends with a core reset that falls before ``counters`` starts.

Why the reset tests did not see it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset after the power-up rises first and so falls with an edge. Only
the first power-up of a run can miss registers, and only from a start in
which both the pin and the synchronizer's output begin low. The two runs that start from a random state (``reset_all`` and
``reset_cross`` with ``+verilator+rand+reset+2``) give no seed, and in this
simulator build that start equals seed 1's, whose core reset falls at time
zero. Every other run starts from zero, where the registers that the reset
misses already hold 0.

Reads of words not written since the reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the macro model that marks each word written since the last core
reset and reports any read of another word found none after the reset in
all twelve runs from seeds 5, 7, 12 and 24 (48 runs, release 1.6's
power-up). The only unwritten reads it saw were at time 0, before the
testbench drives any reset. Release 1.6's testbench keeps this check (see
below).

Fix
~~~

The fix is in the testbench, as a patch for the next configuration
(``eco16/tb.patch``). Before the first power-up it sets ``test_mode``, which
passes each reset pin straight through its synchronizer, raises all three
resets for 1 ns, lowers them for 1 ns and clears ``test_mode``. Every reset
net then falls once with no clock edge in between, so the simulator applies
every asynchronous reset as the cells would. Every later event keeps its
time: the workload run's log equals release 1.5's apart from the 2 ns start
line, and its first search start stays at 1,671,264 ns.

The locked testbench keeps the weakness. It passes sign-off with the runs
that the lock names, and a run of it from a random start can fail as above.

The specification now states that the resets are level-sensitive, what each
one sets including the registers behind clock gates, and how a two-state
simulation must drive the power-up.

Random-start test
~~~~~~~~~~~~~~~~~

``make random-starts`` builds the testbench of ``RANDOM_BENCH`` on
``RANDOM_RTL`` and runs every bench run of ``eco16/design.json`` from
random starts 1 to 8, and ``backpressure``, ``counters``, ``workload`` and
``lost`` alone from starts 1 to 32 (224 runs), printing each failing seed
and run. ``make random-starts-short`` runs the four tests from seed 5 and
is part of CI.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
     - Failing seeds
   * - Release 1.6 (release 1.5's RTL, release 1.6's testbench)
     - 224 passed, 0 failed (305 s, 8 at a time)
     - none
   * - Release 1.5 (``make random-starts-release15``, expected to fail)
     - 198 passed, 26 failed
     - 5, 12, 24, 26 and 32 (``workload``), 5, 12, 24 and 32
       (``backpressure``, ``counters``, ``lost``), and 5 in the three cases
       runs, ``reset_core``, ``reset_smp``, ``reset_apb`` and ``apb``

The check of reads of words not written since the core reset was seen to
fire on a copy of the RTL whose writer counts itself primed after 512
samples (``make unwritten-read-fault``): the workload run reports port 1 of
``u_bbank2`` and ``u_bbank3`` reading word 256 at 852,134 ns.

Release 1.6 power-up state fix
------------------------------

Release 1.6 is release 1.5's layout as it is, signed off with the testbench
of ``eco16/tb.patch`` and the specification's new reset sections. Since no
register lacks a reset, the fix needs no cell, and none of the plan's
metal-only steps had anything to do.

.. list-table::
   :header-rows: 1

   * - Item of the metal-only plan
     - Release 1.6
   * - Spare cells used
     - none; release 1.5's 32 stay as they are, 768 spare cells (79 flops)
       remain
   * - Nets changed and rerouted
     - none
   * - Masks that differ from release 1.5's
     - none; the final DEF and netlist are release 1.5's, rebuilt by the
       same rules
   * - Scan chains
     - unchanged: 1,847 flops in chains 0, 1, 4 and 5, 1,848 in chains 2
       and 3
   * - Clock what-if and measured figures
     - not needed; the clock figures are release 1.5's
   * - Sign-off's ``frozen`` check
     - not run; the sign-off command refuses a start that is the final
       layout itself (``frozen.start is the final layout itself`` in a
       trial), so ``ctd_eco16`` has no ``[frozen]`` table and no
       change-size goal

The equivalence check of the ECO netlist now ends with an answer. It had
none because the checker pairs clock gates by name and the spare gate and
flop that carry the flag kept their spare names. ``eco16/equivalence_map.tsv``
names the instances that they stand for, and the check renames them in its
copy of the netlist: ``make eco-check-equivalence-final`` ends
``EQUIVALENT (exit 0)`` in 225 s, with the same assumptions as release
1.4's final check. It fails on a map that points the flop at another
register and on a copy of the netlist with the flag's D pin moved.
``tools/README.rst`` lists the three attempts that led there.

The closing run ``signoff run signoff/ctd_eco16.toml --record`` took 71
minutes and ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 2038 s
   PASS  drc          3 of 3 items passed, 4261 s
   SIGNOFF PASS ctd_eco16: 30 passed; not applicable: frozen, levels, faults, record

Both runs with seed 5's random start (``backpressure`` and
``passthrough,counters,lost``) pass in the bench and, from sign-off's own
three random starts and the all-ones start, on the synthesized and final
netlists. The patched testbench's twelve runs took 79 s in that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (release run)
     - Release 1.6 (closing run)
   * - Setup slack at ss, func and shift
     - +0.368 ns
     - +0.368 ns
   * - Hold slack at ff
     - +0.078 ns
     - +0.078 ns
   * - Latest SRAM clock pin (estimate)
     - 3.418 ns, 0.082 ns inside the cap
     - the same layout and clock tree, not measured again
   * - Smallest read-pin lag
     - +0.017 ns
     - the same layout, not measured again
   * - Power on the workload (estimate)
     - 81.30 mW
     - 81.30 mW
   * - Steady-state power (estimate)
     - not run
     - 90.15 mW, as release 1.4
   * - IR drop (estimate)
     - 0.043%
     - 0.043%
   * - Search of the workload
     - 39,196 cycles
     - 39,196 cycles
   * - Line and branch coverage
     - 98.951%, 97.838%
     - 98.951%, 97.946%
   * - Mutants (all, control)
     - 28 of 30, 20 of 20
     - 29 of 30 (one proved equivalent), 20 of 20
   * - Testbench time
     - 100 s
     - 79 s
   * - Random-start test
     - 26 of 224 fail
     - 224 of 224 pass

In the mutant draw of this run, sign-off proved ``issue_slots[1]`` stuck at
1 equivalent and drew another mutant, which was caught. The survivor is the
picker's ``take_guard`` mutant, the equivalent one of release 1.0.

``signoff run signoff/ctd_eco16_steady.toml --only power`` on the same
layout gave 90.15 mW over the three block periods from the first search
(clock 21.11, sequential 11.77, combinational 15.62, macros 41.65 mW,
estimates), the figure of release 1.4's layout.

``make eco16-netlist-starts`` ran ``backpressure`` with release 1.6's
testbench on the ECO's final netlist from two-state random starts 1, 2 and 3
side by side, and all three passed (172, 329 and 334 s).

What went unchecked: the project's layout checks (clock report, read-in,
pass-through, SRAM input hold, hold share, scan shift, chain check, cell
check) were not run again on the unchanged layout in the working area; their
figures are those of release 1.5's release run on the same DEF and netlist.
The locked testbench still fails from random starts, as listed.

Release run
~~~~~~~~~~~

A clean checkout of 0794f2d with an empty build folder started ``RELEASE=1
make signoff`` at 09:27. It rebuilt release 1.4's layout and release 1.5's
ECO, whose DEF and netlist files are byte for byte those of release 1.5's
release run, and all 43 of the project's steps passed, among them:

.. code-block:: text

   random-starts: 224 passed, 0 failed (301 s)
   eco16-netlist-starts: 3 passed, 0 failed
   equivalence: PASS build/eco/flow/6_final.v equals the RTL
   PASS latest SRAM clock pin 3.418 ns is within 3.5 ns, 0.082 ns to spare
   PASS read pins: capture lag +0.017 to +0.415 ns, within 0 and 0.439 ns
   readin ss_100C_1v60: 0 failed
   readin ff_n40C_1v95: 0 failed
   scan shift: 8 passed, 0 failed
   SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

``ctd_eco16``'s release run had passed every check up to LVS, 28 in all,
with its bench at 422 s, and its DRC was still running when this
record was written, so it has no verdict here.

