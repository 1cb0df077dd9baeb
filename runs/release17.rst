Canceller start phase
---------------------

The canceller regenerates each detected chirp with the time-mode oscillator
and subtracts ``c(tau) * 2^e * R_r * g(n)`` from the buffer. Up to release
1.6 the oscillator started every chirp at sine index 0, while the replica
spectrum has no constant phase term, so ``c(tau)`` carries the chirp's
constant spectral phase ``psi = -beta^2/(4 alpha) +- 1/8`` turns and a real
``R_r`` subtracts a copy turned by ``psi``. The replica generator hid this by
pulling each start frequency so that ``psi`` was a whole turn, at a
time-bandwidth product of 257, which is 1 modulo 8.

The reference model, with a lone chirp of replica 0 at amplitude 6,000 and no
noise, gives the energy left after cancellation as a share of the chirp's
energy:

.. list-table::
   :header-rows: 1

   * - Time-bandwidth product
     - ``PHASE``
     - Left with ``PHASE``
     - Left with ``PHASE`` at 0
   * - 220
     - 386
     - 5.8e-6
     - 3.43
   * - 250
     - 130
     - 3.3e-6
     - 0.603
   * - 253
     - 514
     - 3.1e-6
     - 4.00
   * - 257
     - 2
     - 3.3e-6
     - 1.4e-4

Without ``PHASE`` the figure follows ``4 sin^2(pi PHASE / 1024)`` to within
0.1%. With noise of sigma 40 the energy left with ``PHASE`` is 1.9e-4 of the
chirp's, the noise's own energy.

The fix gives each replica a 10-bit ``PHASE`` in word 7, loaded into the top
of the time-mode accumulator when a chirp starts, and derives it from the
matched gain, ``PHASE = round(-1024 arg(M0) / 2 pi) mod 1024``, with
``R_r = 2^30 / |M_P|``. The closed form from ``alpha`` and ``beta`` agreed
with the gain for 2,743 of 3,000 random chirps and was one step apart for
the other 257.

The new case ``cancel_tb253`` has replica 0 at lag 100 and amplitude 8,000
over replica 8 at lag 300 and amplitude 800, at a time-bandwidth product of
253 with no pull:

.. list-table::
   :header-rows: 1

   * - Table
     - ``E_w`` before
     - ``E_w`` after
     - Re-search
   * - 253 with ``PHASE``
     - 3.152e10
     - 3.181e8
     - replica 8, lag 300
   * - 253 with word 7 at 0
     - 3.152e10
     - 1.251e11
     - nothing
   * - 257, release 1.6's table
     - 3.180e10
     - 3.217e8
     - replica 8, lag 300

In the testbench (``make bench-faults``) the case passes on ``rtl/`` and
fails on release 1.6's RTL with ``record 1 missing, expected det t=300
slope=1 dil=2``. The 18 earlier cases keep their table and ``PHASE`` 0 and
regenerate byte for byte. The closed form's 0.85 step for the chirp's ends
is fitted, not derived.

Refused access at a core reset
------------------------------

A refused APB access (a locked write, or an address outside the map) ends
with ``apb_pslverr``. When ``rst_core_n`` was asserted after the register
file had answered and toggled its acknowledge, but before the bridge took the
toggle, the core reset cleared ``rsp_err`` while ``core_alive`` still showed
the core running, and the access ended OKAY. ``rsp_rdata`` has no reset,
which is why reads in the same window returned the right data.

The test ``refused_reset`` sweeps the reset over 48 offsets from 150.02 to
326.27 ns after the setup cycle, in steps of 3.75 ns, for a locked write of
``REPLICA`` 2 word 3, a write to 0x300 and a read of 0x2C0:

.. list-table::
   :header-rows: 1

   * - Access
     - ``rtl/``
     - Release 1.6
   * - write 0x14C, enabled
     - 6 pslverr before the reset, 42 in it
     - 6 before, 15 in, 27 OKAY in the reset
   * - write 0x300
     - 7 before, 41 in
     - 7 before, 14 in, 27 OKAY
   * - read 0x2C0
     - 7 before, 41 in
     - 7 before, 14 in, 27 OKAY

The OKAY endings on release 1.6 cover resets from 161 to 278 ns after the
setup edge, every offset from 161 to 221 ns and every other one after that.
``rsp_err`` now has no reset, like ``rsp_rdata``. The other
words that cross the bridge were read for the same fault: the request words
are held by the bridge, and both toggles are covered by the alive
synchronizers, which run one stage ahead of them, so ``rsp_err`` was the only
one.

Release 1.7 layout
------------------

Release 1.7 is a new layout of the new RTL. Release 1.6's layout had 79
spare flops set aside, and the phase registers alone need 120 flops with 12
clock gates and two 12-to-1 multiplexers of 10 bits, so the spares could not
carry the change. Synthesis grew by about 4,100 um2.

The runs that decided the layout, in order (figures by the layout tool and
the project's utilization script):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Next step
   * - 40 spare groups
     - 45.02% at the first global placement, 1,424 um2 over
     - fewer groups, engine lanes and south channel first
   * - 30 groups
     - 45.00%, 97 um2 over
     - two more groups out
   * - 28 groups
     - 44.97%, 2,394 um2 inside; the scan reorder stopped: chains 0 and 1
       had a hop clocked 0.269 and 0.272 ns after its launch at ff
     - the register file's tap was still 0.523 ns late after its first
       level came out (a fourth level over the new registers), so a late
       tap loses its second level too
   * - second level out
     - every chain within 0.2 ns (worst 0.131 ns); routed, setup +0.738 ns,
       hold +0.075 ns; detailed placement at 45.23%, 16,082 um2 over
     - the setup repair had sized 12,069 cells up for 0.6% more area on
       top of the placement's buffers
   * - ``PHASE`` with a reset
     - 45.09% at the first global placement, 6,351 um2 over
     - ``PHASE`` without a reset, like the other replica words
   * - one reset flag for each replica's ``PHASE``
     - 45.06%, 3,961 um2 over
     - dropped
   * - placement buffers removed, failing paths alone
     - detailed placement 44.50%; routed, setup +0.640 ns, hold +0.085 ns;
       clock report passes; spare report fails ``spare_g19``
     - the decoder's group stood 45 um from the net that bbank2's read clock
       gate had moved up to, 3.566 ns at its SRAM pin with the derate
   * - one decoder group, three on the sequencer
     - detailed placement 45.16% (the repair's finish sized 17,514 cells)
     - finish held under 44.9%
   * - keep-outs around the 16 SRAM clock gates, then the 8 read gates
     - spare report fails three groups each time and no group serves
       ``clk_smp``
     - dropped
   * - one decoder group, held finish
     - detailed placement 44.82%; spare report fails ``spare_g02``
     - dropped
   * - three decoder groups, two picker groups, held finish
     - 45.00% at the first global placement (80 um2 inside), 44.83% at
       detailed placement; spare report and clock report pass; sign-off's
       electrical check fails (taps band_7_0 and west_south at 0.82 and
       0.66 ns after their second level came out)
     - a level comes out only while the tap's edge stays under 0.5 ns
   * - levels kept where the tap would slow
     - the scan reorder ended chain 3 on two xbank0 read-data registers,
       which the route stage clocks after the read pin (3.519 ns), and the
       clock ECO stopped on their gate (STA-0132)
     - read-data registers never end a chain; the clock ECO leaves a
       register behind a gate
   * - read-data registers off the chain ends
     - sign-off: setup +0.079 ns, hold +0.019 ns, electrical fails at tap
       west_north (0.65 ns), where bbank0's write gate had climbed onto the
       tap's net from 760 um
     - no clock pin climbs onto a tap's net from over 400 um
   * - no climb from over 400 um
     - sign-off: setup and hold met, one o21ai_0 net at 0.62 ns; the layout
       tool reads 0.63 ns
     - the routed-layout ECO stage upsizes such drivers
   * - slew ECO
     - o21ai_0 to o21ai_1, 7 nets routed again, router violations 0; the
       layout tool reads setup +0.654 ns and no net over the limit
     - kept

The last row is the release layout (f6518a8). Its first global placement
leaves 80 um2 under the 45% bar, so any change of RTL needs area found
first, and it places at 44.83% at detailed placement. The clock report gives
a mean insertion delay of 3.240 ns, the latest SRAM clock pin at 3.426 ns
(estimate, 0.074 ns inside the cap, bbank0's write pin, which stays a level
below its tap), the read pins' lag from +0.017 to +0.342 ns and the port
registers 0.327 ns from the mean. Every spare group passes the spare report.
The project's equivalence check of the final netlist first stopped at
``u_picker.g_slot[1].u_w_gate.u_gate_copy10``, whose enable the setup repair
had rebuilt in a second ``nand2_1`` with the same inputs; the check now
joins such copies and passes (178 s).

Release 1.7 closing run
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ctd.toml --record`` in the working area at 4c1c530
(the layout of f6518a8's flow), 45 minutes::

    PASS  bench        17 of 17 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 316 s
    PASS  slack        45 of 45 items passed, 323 s
    PASS  power        5 of 5 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 1370 s
            note: survivor 24 (all): rtl/ctd_peak_picker.sv:85: ... in the logic of u_picker.take_guard
    PASS  rtl          7 of 7 items passed, 1407 s
    PASS  gatesim      24 of 24 items passed, 1441 s
    PASS  drc          3 of 3 items passed, 2479 s
    SIGNOFF PASS ctd: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (closing run)
     - Release 1.7 (closing run)
   * - setup, func at ss, tt, ff
     - +0.368, +4.590, +4.933 ns
     - +0.869, +4.552, +4.889 ns
   * - setup, shift at ss, tt, ff
     - +0.368, +2.395, +3.185 ns
     - +0.079, +2.239, +3.091 ns
   * - hold at ss, tt, ff
     - +0.326, +0.142, +0.078 ns
     - +0.236, +0.081, +0.019 ns
   * - workload power (estimate)
     - 81.30 mW
     - 81.59 mW
   * - static IR drop (estimate)
     - 0.043%
     - 0.043% (0.69 mV)
   * - search and re-search
     - 39,196 cycles
     - 39,196 cycles
   * - coverage, lines and branches
     - 98.951%, 97.946%
     - 98.950%, 97.939%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - bench runs
     - 79 s
     - 32 s
   * - cells in sign-off's synthesis
     - 56,728
     - 56,709

The worst setup is in shift mode, from ``smp_valid`` into a sample FIFO
word gate's enable, against the 45 ns input budget of the 50 ns shift
period; in the functional mode the worst is a lane's complex multiplier
(``operand_im_q`` to ``real_part_q``), +0.869 ns. The worst hold is at ff, +0.019 ns. The layout
tool's own final figure for hold is -0.014 ns on ``scan_in[2]`` into its
chain's first flop in the functional mode, which sign-off, with its own
extraction and derates, finds met.

The project's own checks on the same layout: random starts 224 of 224,
netlist starts 3 of 3 (40 to 42 s), the unwritten-read check fires on the
early writer, the gate assertions' faults each fire, read-in 0 failed at ss
and ff (worst -0.0068 and -0.0017 ns), scan shift 8 of 8, withdrawn cells 0,
equivalence of the final netlist EQUIVALENT (178 s), LEF equal to release
1.1's and 1.0's, read-in and spare faults rejected as they must be.

Release 1.7
~~~~~~~~~~~

A clean clone of e7d13a9 with an empty build folder ran ``RELEASE=1 make
signoff`` in 52 minutes::

    signoff_all: sign-off verdict of ctd: SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults
    signoff_all: 0 of 23 steps failed

The report is marked as a release run with nothing not run. Its final DEF
and netlist equal the closing run's byte for byte, and its figures equal the
closing run's; the record check passed 17 of 17. The bench's runs took 41 s
beside a CI run, against 32 s in the closing run.

What stays open: the thin margins above and the 80 um2 left at the first
global placement.

