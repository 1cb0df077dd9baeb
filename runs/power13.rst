Release 1.3 power recovery
--------------------------

Release 1.3 stops each SRAM port's clock when the port is idle and gates the
bank wrappers' registers, to bring the sign-off workload power under the
85 mW goal. Release 1.2 was measured first, on its own layout, before the RTL
changed.

Release 1.2 measured
~~~~~~~~~~~~~~~~~~~~

Release 1.2 was rebuilt from f834d16 in a folder of its own by the release
run of ``RELEASE=1 make signoff`` (run record "Release 1.2"), and its
``ctd_eco`` sign-off folder was read by ``scripts/power_table.py``. Sign-off
gives 111.55 mW on the workload run at ss (4,640,588 ns). The cells add up
to 79.55 mW, and the stated 4 mW of each macro makes the rest.

==========================  ======  ========  =======
part                         cells  total mW  share %
==========================  ======  ========  =======
SRAM macros (Liberty)            8     34.71    31.1
stated macro power (8 x 4)             32.00    28.7
clock tree                    4512     21.16    19.0
repair and port buffers      20859      7.88     7.1
``u_engine``                  3183      4.99     4.5
logic without hierarchy      48051      4.39     3.9
eight bank wrappers            740      1.85     1.7
every other unit              7070      4.57     4.1
==========================  ======  ========  =======

Every one of the 16 SRAM clock pins toggled in every cycle (362,546 rising
edges each), and the Liberty gives each macro 4.33 to 4.35 mW, about
2.17 mW a clock pin whatever its chip select. By class, clock power was
21.45 mW, sequential 11.12 mW, combinational 12.27 mW and macro 66.71 mW.

Steady state was measured by the same power check over three whole block
periods (819.2 us each) from the first search start, the ``clk_core`` edge at
1,671,264 ns that raises the sequencer's busy output. A fourth period would
end after the run. ``signoff/ctd_steady.toml`` holds the window. On release
1.2 it gave 117.52 mW (clock 22.03, sequential 12.96, combinational 15.80,
macro 66.73 mW), with 192,000 edges on every SRAM clock pin in the window.
The steady figure lies above the workload figure because the two priming
blocks before the first search hold the engine idle.

``make load-counts`` counted, over the workload run of release 1.2's RTL
with the counter clear (f354b60), the cycles in which each SRAM port samples
an active select and in which each register bank takes a new value. The
banks were taken from release 1.2's placed layout (``LOAD_DB``), which holds
the same register names: 656 banks and 11,433 bits.

============================  ==================  ==================
wrappers                      port 0 writes       port 1 reads
============================  ==================  ==================
``u_bbank0`` to ``u_bbank3``  2,512 to 2,768      4,048 (1.1%)
                              (0.7 to 0.8%)
``u_xbank0`` to ``u_xbank3``  133,120 (36.7%)     131,080 (36.2%)
============================  ==================  ==================

The buffer banks are written once a sample and read during the forward
transforms and the cancellation. The working banks are busy through every
transform, 36 to 37% of the cycles, and idle the rest. The wrappers' address
and data registers loaded a new value in 3.6% (buffer banks' write group) to
39% of the cycles, and their read-data registers in 1.1% (buffer banks) and
38.6% (working banks), so each group idles most of the run.

Of the 2,462 register bits on a free clock, most belong to the pass-through
ranks (160 bits, loading every cycle), the synchronizers, the handshake and
port registers and the wrappers. The idle ones outside those are small
banks in the register file, the decoder and the picker (for example
``u_dec.track_first``, 128 bits loaded in 0.001% of the cycles), which
together hold under 1,000 bits. They are candidates for further gates under
the rule of the design review (R20), after the SRAM and wrapper gates.

The read pins and their capture registers were measured on release 1.2's
routed layout by the clock report at ss. Six of the eight read pins
(``clk1``) arrived after some of their capture registers, and the lags ran
from -0.286 to +0.439 ns (``u_xbank3``). The largest, 0.439 ns, is the bound
that release 1.3 keeps.

Release 1.3 changes and first trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM port's clock now passes its own clock gate in the bank wrapper,
and the wrapper's write group, read address and read data stand behind gates
of their own. The first trial, with port 0 enabled by ``wr_en_q`` alone,
failed every bench run (``0 searches seen, 4 expected`` on the workload). The
testbench's SRAM model registers the chip select only at a rising edge, so a
write port stopped after its last write stayed selected, and a later read of
that word came back unknown as a collision. Port 0 now takes one closing edge
after each burst (enable ``wr_en_q | wr_en_qq``). The partial power run of
that first layout failed for the same reason on the final netlist
(``SCORE MISMATCH``). With the closing edge every bench run passes, each
unit's transactions equal f354b60's over all twelve runs
(``make compare-transactions``), and the gate assertions hold in every run
(``make gate-assertions``: 13,812,606 accesses, 486,685 closing edges, no
failure).

The tree builder hung each macro gate beside the registers, a gate delay
early for the pin. The tree script moves the gate's clock pin up its tap's
tree, and the read-data capture groups were then aligned after their read
pins. Placement estimates put the lags 0.07 to 0.21 ns below the extracted
ones, and the first routed layout read +0.087 to +0.499 ns, over the 0.439 ns
bound. With the window lowered at the tree, the next one read -0.044 to
+0.410 ns. The global routes came within -0.01 to +0.13 ns of extraction, so
the route stage aligns the groups again there, and a clock ECO on the
extracted routed layout (``flow/clock_eco.tcl``) mends what is left. The ECO
also took care of a reset synchronizer stage that one tree had left at
3.758 ns (two levels up, 3.161 ns expected).

With these, the layout placed at 45.01% at repair and detailed placement,
643 um2 over the bar, because synthesis of the new RTL at medium effort had
grown by 5,155 um2 against release 1.2's, most of it in logic that the
change did not touch. Three trial syntheses of the same RTL gave, with the
macros, 2,845,984 um2 with area as the goal, 2,850,574 um2 with another seed
and 2,835,590 um2 at high effort (2,849,001 um2 before). Synthesis now runs
at high effort, and the layout places at 44.81%.

Release 1.3 closing run
~~~~~~~~~~~~~~~~~~~~~~~

``RECORD=1 make signoff`` in the working area at ee76332, with high
effort synthesis, passed its 17 steps (commit 436aedb records it) and ended
with ``SIGNOFF PASS ctd: 30 passed`` (record not applicable, as it wrote
``runs/signoff.csv``), after 77 min of sign-off.

==========================================  ==================  ==================
figure                                      release 1.2         release 1.3
==========================================  ==================  ==================
workload power, sign-off (estimate)         111.55 mW           81.18 mW
  SRAM macros, Liberty and stated           66.71 mW            38.86 mW
  clock                                     21.45 mW            20.35 mW
  sequential                                11.12 mW            9.86 mW
  combinational                             12.27 mW            12.11 mW
steady state, three block periods           117.52 mW           90.03 mW
setup func at ss, tt, ff                    +0.732, +4.227,     +0.486, +4.650,
                                            +4.690 ns           +4.958 ns
setup shift at ss, tt, ff                   +0.675, +2.538,     +0.439, +2.404,
                                            +3.267 ns           +3.195 ns
hold func at ss, tt, ff                     +0.321, +0.146,     +0.315, +0.143,
                                            +0.074 ns           +0.074 ns
hold shift at ss, tt, ff                    +0.329, +0.155,     +0.320, +0.145,
                                            +0.074 ns           +0.074 ns
latest SRAM clock pin at ss (estimate)      3.395 ns            3.243 ns
read pins' capture lag at ss                -0.286 to +0.439    +0.049 to +0.416
placed utilization (repair and detail)      44.95%, 3,297 um2   44.81%, 12,785 um2
                                            inside 45%          inside 45%
static IR drop (estimate)                   0.072%              0.043%
mean clk_core insertion at ss               3.291 ns            3.221 ns
synthesized cells                           59,243 and 67       56,584
bench time (``rtl_simulation_s``)           64.2 s              81.2 s
==========================================  ==================  ==================

The SRAM clock pins now toggle only with their accesses, as the workload's
load counts gave them: 3,044 to 3,563 write edges and 4,048 read edges on
each buffer bank, 141,800 write edges (133,120 writes and 8,680 closing
edges) and about 131,080 read edges on each working bank, against 362,546
on every pin before. Each buffer bank's macro fell from 4.33 to 0.06 mW by
its Liberty, and each working bank's to 1.65 mW. The eight wrappers'
registers fell from 1.85 to 0.72 mW. The clock gates and delay cells of the
whole block draw 6.96 mW, most of it the 2,840 gate copies that release 1.2
already had. Every SRAM figure rests on the typical-only Liberty and the
stated 4 mW, and is an estimate.

The three margins of release 1.2's review moved as follows: hold at ff
+0.074 to +0.074 ns, the latest SRAM clock pin 0.105 to 0.257 ns inside the
3.5 ns cap (estimate), and the placed area 3,297 to 12,785 um2 inside 45%.
After the first tree build every SRAM pin came by 3.236 ns at ss, within
3.45 ns, with the read pins' lags at -0.002 to +0.158 ns by the placement
estimate. At the first global placement the layout stood at 44.85%. Hold at
ff on the SRAM inputs is +0.088 ns (``make macro-hold``, estimate). The
clock ECO of the closing layout moved four clock pins up the tree and put
one delay cell in, and routed 4 nets again with no router violation.

Release 1.3
~~~~~~~~~~~

Release 1.3 is 436aedb. A clean clone with an empty build folder ran
``RELEASE=1 make signoff``: 17 of 17 steps passed in 99.6 min, and the
sign-off ended with ``SIGNOFF PASS ctd: 31 passed`` as a release run, with
nothing not run, the lock, the rebuilt views (5 of 5) and the record (17 of
17) passing. The rebuilt layout's clock, utilization and SRAM hold figures
and its LEF equal the closing run's, and every sign-off figure equals the
closing run's but the bench time, 79.1 s. CI (``.ci/run``) on clean clones
of 8f23a1e and cd8b6ed with an empty ``HOME`` gave 19 passed, 0 failed, in
24.4 and 21.9 min, each beside a sign-off run. The sign-off lines of the release run:

::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  bench        17 of 17 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  grid         7 of 7 items passed, 281 s
    PASS  crossings    10 of 10 items passed, 346 s
    PASS  macros       7 of 7 items passed, 366 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  placement    4 of 4 items passed, 433 s
    PASS  antenna      1 of 1 items passed, 615 s
    PASS  parasitics   3 of 3 items passed, 996 s
    PASS  electrical   19 of 19 items passed, 996 s
    PASS  slack        45 of 45 items passed, 1014 s
    PASS  corners      12 of 12 items passed, 1048 s
    PASS  exceptions   3 of 3 items passed, 1416 s
    PASS  constrained  19 of 19 items passed, 1416 s
    PASS  clocks       22 of 22 items passed, 1416 s
    PASS  sdc          22 of 22 items passed, 1417 s
    PASS  routing      5 of 5 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 2080 s
    PASS  gatesim      24 of 24 items passed, 2257 s
    PASS  rtl          7 of 7 items passed, 2377 s
    PASS  power        5 of 5 items passed, 2464 s
    PASS  ir           2 of 2 items passed, 2675 s
    PASS  lvs          10 of 10 items passed, 3048 s
    PASS  drc          3 of 3 items passed, 4757 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

Release 1.3 open points
~~~~~~~~~~~~~~~~~~~~~~~

* The bench took 81.2 s in the closing run and 79.1 s in the release run,
  over the 40 s that sign-off asks for. The run shared the machine with the steady-state power run and
  CI, and the bench itself is release 1.2's.
* Setup at ss fell to +0.486 ns (func) and +0.439 ns (shift), against
  +0.732 and +0.675 ns, with the high-effort netlist.
* A core reset in the middle of a write burst leaves the model's write port
  selected until the next write to that bank. The bench passes through it
  in ``+test=reset_core`` (four banks), and the gate assertions count it.
* The scan-mode exemptions of the gate assertions are not exercised, since
  the bench holds ``scan_en`` low. Scan shift of the final netlist passed
  through all eight chains.
* No further register bank was gated (design review, R20). The load counts
  name idle banks of the decoder, picker and register file that hold under
  1,000 bits, and the goal was met without them.
* The sign-off mutant ``issue_slots[1]`` stuck at 1 survived again. Its
  from-reset proof and unit testbench (``make lane-schedule-test``) answer
  it outside the locked bench, and sign-off does not read them.
