==========================================
Chirp-tag correlation detector interface
==========================================

``ctd`` takes complex samples in ``clk_smp``, sends detection records and
carries the pass-through bus in ``clk_core``, and is configured over APB in
``clk_apb``. The three clocks are asynchronous. The function behind the ports
is specified in *Chirp-tag correlation detector specification*.


Ports
=====

The ports are listed in the order of the module header and of the LEF
abstract. ``ctd`` has one parameter, ``LANES``, the number of complex multiply
lanes. Release 1.1 is built and handed off with 3 lanes, the default, and
release 1.0 with 2. Releases 1.2 to 1.7 keep the ports and the 3 lanes of
release 1.1, and releases 1.3 to 1.7 change nothing at the ports. The lane
count changes only the throughput:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - core cycles, testbench
     - 3 lanes
     - 2 lanes
   * - forward transform (``TRANSFORM_CYCLES``)
     - 1,337
     - 1,849
   * - longest search, cancellation and re-search (``SEARCH_CYCLES``),
       workload run
     - 39,196
     - 56,588
   * - the same with four 512-sample chirps (case ``four_chirps``)
     - 39,227
     - 56,619

The forward transform takes the same number of cycles every time and does not
include the read-back of candidate values. The search depends on the number
and length of the candidates, and at 3 lanes it ends within 41,000 of the
64,000 core cycles between blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 78.125 MHz (12.8 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, asserted low
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 10 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample reset, asserted low
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 25 MHz
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, asserted low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - one sample in this cycle
   * - ``smp_i``
     - in
     - 16
     - ``clk_smp``
     - in-phase component, signed two's complement
   * - ``smp_q``
     - in
     - 16
     - ``clk_smp``
     - quadrature component, signed two's complement
   * - ``pt_in``
     - in
     - 80
     - ``clk_core``
     - pass-through input from the front end
   * - ``pt_out``
     - out
     - 80
     - ``clk_core``
     - pass-through output to the logging controller, ``pt_in`` delayed by two
       cycles
   * - ``det_valid``
     - out
     - 1
     - ``clk_core``
     - a record is offered on ``det_data``
   * - ``det_data``
     - out
     - 64
     - ``clk_core``
     - detection or ID record
   * - ``det_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver takes the record
   * - ``apb_psel``
     - in
     - 1
     - ``clk_apb``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``clk_apb``
     - APB enable, 1 in the access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - byte address, bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data, valid with ``apb_pready`` of an OKAY read
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - the access ends with an error and had no effect, valid with
       ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - all
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - all
     - scan chain outputs

Outputs that carry control (``det_valid``, ``apb_pready``, ``apb_pslverr``)
are never unknown after their domain's reset.


Sample port
===========

A sample is taken at each rising edge of ``clk_smp`` at which ``smp_valid``
is 1. The nominal rate is 625 kS/s, one sample in 16 cycles, and the port
accepts up to one sample a cycle. There is no back-pressure. The samples cross
into ``clk_core`` through an 8-word FIFO and are written into the ring in
order. A sample is written into the ring, and counted in ``STATUS.primed`` and
in ``BLOCKS`` when it completes a block, at most ten ``clk_core`` cycles after
the ``clk_smp`` edge that takes it. This holds at every rate that the port
accepts, because the writer can take a sample every four core cycles
(51.2 ns), which is less than one ``clk_smp`` cycle.

Records are specified while at most 1,024 samples are written during one
search. At three lanes this allows about three times the nominal rate,
sustained. At higher rates the port still takes every sample and ``SKIPPED``
counts the skipped blocks, but the records are undefined, because the writer
then overwrites the window that the canceller and the re-search still use.

A sample is dropped, and not counted, when:

* ``rst_smp_n`` is asserted, or the write side of the FIFO does not yet see
  itself and the core out of reset (section `Resets at the ports`_),
* ``rst_core_n`` is asserted,
* the FIFO is full. This happens only while the core is in reset or the writer
  is stalled, and the writer is not stalled in normal operation.

Detection times count written samples, so a dropped sample shifts every later
time by one.


Pass-through
============

``pt_out`` equals ``pt_in`` two ``clk_core`` cycles earlier. The two register
ranks have no reset and run on while any reset is asserted. After the clock
starts, ``pt_out`` is unknown for two cycles. In shift mode the ranks are part
of the scan chains and ``pt_out`` carries scan data.


Detection port
==============

The port follows a valid/ready handshake. A record is transferred at a rising
edge of ``clk_core`` at which ``det_valid`` and ``det_ready`` are both 1.
While ``det_valid`` is 1 and ``det_ready`` is 0, ``det_valid`` stays 1 and
``det_data`` holds its value. ``det_valid`` may rise whatever ``det_ready``
is, and ``det_ready`` may be held at 1.

Records wait in an 8-deep FIFO. A record that arrives in a cycle that starts
with eight records held is dropped, ``DROPPED`` counts it and ``STATUS.lost``
is set, even if ``det_valid`` and ``det_ready`` hand a record out in that
cycle. While ``rst_core_n`` is asserted ``det_valid`` is 0, and the records in
the FIFO are lost.

Record formats
--------------

Bits 63 and 62 give the kind. The values 00 and 11 are never sent. How each
field is computed is specified in *Chirp-tag correlation detector
specification*, sections ID decoding and Records.

.. list-table:: Detection record
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - content
   * - 63:62
     - kind
     - 01
   * - 61
     - re-search
     - 1 when the re-search found the candidate
   * - 60
     - slope
     - 0 up, 1 down
   * - 59:57
     - dilation
     - 0 to 5
   * - 56:55
     - reserved
     - 0
   * - 54:48
     - score exponent
     - low 7 bits of the signed score exponent
   * - 47:32
     - score mantissa
     - 16 bits
   * - 31:0
     - time
     - sample time of the chirp's start

.. list-table:: ID record
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - content
   * - 63:62
     - kind
     - 10
   * - 61:58
     - ID
     - index of the matching ``IDTAB`` entry
   * - 57:53
     - count
     - chirps in the code, 4 to 16
   * - 52:50
     - dilation
     - dilation of the track
   * - 49:48
     - reserved
     - 0
   * - 47:32
     - code
     - slope code, right aligned, 0 above the count
   * - 31:0
     - time
     - sample time of the track's first chirp

Detection records of one block leave in increasing time order. With
``CTRL.single`` = 1 the detection record of a chirp leaves ahead of the ID
record that it completes.


APB
===

The slave follows APB3. An
access is a setup cycle with ``apb_psel`` = 1 and ``apb_penable`` = 0,
followed by access cycles with both at 1 until ``apb_pready`` is 1. The
address, direction and write data must stay stable until then.
``apb_pslverr`` and ``apb_prdata`` are valid in the cycle in which
``apb_pready`` is 1. ``apb_pready`` is 0 in every other cycle.

The bridge passes the access to the register file in ``clk_core`` and back
through synchronizers, so the number of wait states is not fixed, and a master
must not depend on it. While both sides are out of reset, an access at the
clocks of section `Ports`_ has at most seven wait states. The bound holds as
long as a ``clk_apb`` cycle lasts at least 2.5 ``clk_core`` cycles (32 ns at
78.125 MHz).

An access ends with ``apb_pslverr`` = 1 in the cases below, and such an
access has no effect, except for a write interrupted by a core reset (section
`Where requests meet`_). ``apb_prdata`` is 0 whenever ``apb_pslverr`` is 1
and at the end of every write.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - read
     - write
   * - address not in the map
     - pslverr, data 0
     - pslverr, ignored
   * - locked register while ``CTRL.enable`` or ``STATUS.busy`` is 1
     - OKAY, reads never lock
     - pslverr, no change
   * - the bridge does not see both sides out of reset
     - pslverr, data 0
     - pslverr, no effect
   * - the answer to an earlier access has not come back (after a reset)
     - pslverr, data 0
     - pslverr, no effect
   * - ``rst_core_n`` asserted while the access waits for the core
     - pslverr, data 0
     - pslverr

A write of any value to ``SKIPPED``, ``DROPPED`` or ``DEC_FAIL`` clears that
counter to 0 and ends with OKAY. A write to ``STATUS`` with bit 2 at 1 clears
``STATUS.lost``, and one with bit 2 at 0 leaves it. The other bits of
``STATUS`` are read-only, and the write ends with OKAY. These writes are never
locked. A write to any other read-only register is ignored and ends with OKAY.


Registers
=========

Every register is 32 bits wide. Bits that no field uses read 0, and writes to
them are ignored. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 10 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable, [1] single: send a detection record for every detection
   * - 0x004
     - STATUS
     - RO, [2] write 1 clears
     - 0
     - [0] busy: a search, its cancellation, re-search or hand-over runs,
       [1] primed: 1,024 samples written since the core reset, [2] lost: a
       record was dropped at the full detection FIFO since the flag was last
       cleared
   * - 0x008
     - THRESH
     - RW, locked
     - 0
     - [15:0] mantissa, [23:16] exponent (signed)
   * - 0x00C
     - DEC_INTERVAL
     - RW, locked
     - 0
     - [19:0] chirp interval in samples
   * - 0x010
     - DEC_CFG
     - RW, locked
     - 0
     - [4:0] count ``N``, used as 16 when outside 4 to 16, [15:8] tolerance
       in samples
   * - 0x014
     - SKIPPED
     - RO, write clears
     - 0
     - [15:0] blocks skipped because a search was running, saturating
   * - 0x018
     - DROPPED
     - RO, write clears
     - 0
     - [15:0] records dropped at a full detection FIFO, saturating
   * - 0x01C
     - DEC_FAIL
     - RO, write clears
     - 0
     - [15:0] completed tracks with no ``IDTAB`` match, saturating
   * - 0x020
     - SEARCH_CYCLES
     - RO
     - 0
     - [15:0] core cycles with ``STATUS.busy`` at 1 in the last complete
       search, saturating
   * - 0x024
     - TRANSFORM_CYCLES
     - RO
     - 0
     - [15:0] core cycles of the last forward transform of either search,
       from the cycle in which it starts through the cycle in which it ends,
       saturating
   * - 0x028
     - BLOCKS
     - RO
     - 0
     - [15:0] blocks completed since the core reset, wrapping
   * - 0x100 + 32r + 4w
     - REPLICA r, word w
     - RW, locked
     - none
     - replica ``r`` = 0 to 11, word ``w`` = 0 to 7 (table below)
   * - 0x400 + 4i
     - IDTAB i
     - RW, locked
     - valid 0
     - entry ``i`` = 0 to 15: [15:0] code, [31] valid

Locked registers can be written only while ``CTRL.enable`` and
``STATUS.busy`` are both 0. ``CTRL`` can always be written, and so can the
three event counters, which a write clears, and ``STATUS``, where a 1 in bit 2
clears ``lost``. The core reset clears the counters and ``lost`` too.
``REPLICA`` and the ``IDTAB`` codes have no reset value and keep their
contents through a core reset, while the core reset clears every ``IDTAB``
valid bit. Software therefore writes all eight words of every replica entry
after power-up, ``PHASE`` included, and the ID table after every core reset,
before it sets ``CTRL.enable``.

``STATUS.lost`` is set in the core cycle of every drop at the full detection
FIFO, also while ``DROPPED`` holds 65,535 or in the cycle of a write to
``DROPPED``. Software that polls ``STATUS`` for ``busy`` thus sees in the same
read whether records were lost since it last cleared the flag, and
``DROPPED`` counts them. A write to ``DROPPED`` clears the counter and
leaves the flag.

A write to ``DEC_INTERVAL`` or ``DEC_CFG`` that ends with OKAY frees every
track of the ID decoder. A tag that was part way through its code when you
changed the settings is decoded from its next chirp on.

Each replica entry has eight words with the fields below. Words 0 to 3 store
all 32 bits, and words 4 to 7 store their fields only.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - word
     - fields
     - use
   * - 0
     - [31:0] ``a`` (signed)
     - quadratic coefficient of the spectrum phase, turns x 2^32 per bin²
   * - 1
     - [31:0] ``b``
     - linear coefficient of the spectrum phase, turns x 2^32 per bin
   * - 2
     - [31:0] ``alpha`` (signed)
     - quadratic coefficient of the chirp phase in time, turns x 2^32 per
       sample²
   * - 3
     - [31:0] ``beta``
     - linear coefficient of the chirp phase in time, turns x 2^32 per sample
   * - 4
     - [9:0] ``lo``, [25:16] ``hi`` (signed bins)
     - band edges of the taper
   * - 5
     - [9:0] ``L``
     - chirp length in samples, at most 512
   * - 6
     - [15:0] mantissa, [23:16] exponent (signed)
     - reciprocal ``R_r`` of the replica, ``2^30 / |M_P|``, from the
       magnitude of the matched gain ``M_P`` with ``PHASE`` applied
   * - 7
     - [9:0] ``PHASE``
     - start phase of the regenerated chirp in steps of 1/1,024 turn,
       ``round(-1024 * arg(M_0) / (2*pi)) mod 1024`` from the matched gain
       ``M_0`` with ``PHASE`` at 0, which makes ``M_P`` real and positive

Replicas 0 to 5 are the up chirps and 6 to 11 the down chirps, each at
dilations 0 to 5. The matched gain, and ``PHASE`` in closed form from
``alpha`` and ``beta``, are derived in *Chirp-tag correlation detector
specification*, section Scales and programmed constants.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - writer and canceller on port 0 of one buffer bank in one cycle
     - The writer goes first and the canceller waits a cycle. Their addresses
       never meet within the sample rate of section `Sample port`_. Only
       ``SEARCH_CYCLES`` shows the wait.
   * - write to a locked register while a search runs or ``CTRL.enable``
       is 1
     - pslverr, no change. ``CTRL`` is always writable.
   * - ``CTRL.enable`` cleared while a search runs
     - The search finishes with its cancellation, re-search and hand-over on
       the tables that it started with. Its records are sent. ``STATUS.busy``
       falls at the end, and the locked registers are writable from then.
       The carried guards are cleared then if ``CTRL.enable`` is still 0.
   * - ``CTRL.enable`` written in the core cycle in which a block completes
     - The order is free. The block may or may not start a search.
   * - a block completes while a search runs
     - The block is skipped and ``SKIPPED`` counts it. The carried guards are
       cleared when the running search ends. The next search starts at the
       next block completion.
   * - a block completes in the core cycle in which a search ends
     - The order is free. The block is skipped and counted in ``SKIPPED``, or
       it starts the next search.
   * - ``CTRL.single`` written while a search runs
     - The decoder reads ``CTRL.single`` once for each detection, eight core
       cycles after it takes the detection from the hand-over. The write
       applies to every detection that reaches that point after it.
   * - a record meets a full detection FIFO
     - The record is dropped, ``DROPPED`` counts it and ``STATUS.lost`` is
       set.
   * - a record arrives in the cycle in which a full FIFO hands one out
     - The record is dropped, ``DROPPED`` counts it and ``STATUS.lost`` is
       set.
   * - a sample meets a full sample FIFO
     - The sample is dropped and not counted. This happens only while the
       core is in reset or the writer is stalled.
   * - APB read of a counter or ``STATUS`` in the cycle in which it changes
     - The order is free. The read returns the old or the new value.
   * - APB read of ``STATUS`` in the core cycle in which a drop sets ``lost``
     - The order is free. The read returns ``lost`` at 0 or at 1.
   * - write to ``SKIPPED``, ``DROPPED`` or ``DEC_FAIL`` while a search runs
       or ``CTRL.enable`` is 1
     - The counter is cleared and the write ends with OKAY. These writes are
       never locked.
   * - write to ``SKIPPED``, ``DROPPED`` or ``DEC_FAIL`` in the core cycle in
       which that counter's event occurs
     - The write wins. The counter holds 0 after that cycle and the event is
       not counted. Events from the next core cycle on are counted. A drop
       in the cycle of a write to ``DROPPED`` still sets ``STATUS.lost``.
   * - write to ``SKIPPED``, ``DROPPED`` or ``DEC_FAIL`` while the counter
       holds 65,535
     - The counter is cleared, counts again from 0 and saturates again at
       65,535.
   * - write to a counter in the core cycle in which another counter's event
       occurs
     - The written counter is cleared, and the other counts its event.
   * - write to ``STATUS`` with bit 2 at 1 in the core cycle in which a record
       is dropped
     - The drop wins. ``lost`` is 1 after that cycle, so no drop goes unseen.
       The write ends with OKAY.
   * - core reset and the first search
     - No search starts before 1,024 samples have been written since the
       reset (``STATUS.primed``). The first search starts at the second block
       completion, so the first records after a core reset come from samples
       written after it.
   * - APB access in flight and ``rst_apb_n`` asserted
     - The access is abandoned. A write has taken effect once if the register
       file had received it, and otherwise never. It never takes effect after
       the release. For a write to a counter this means that the counter was
       cleared once, or not at all.
   * - APB access waiting for the core and ``rst_core_n`` asserted
     - The access ends with pslverr, or with the core's answer if the core had
       answered before the reset. A write that ends with pslverr here may have
       taken effect before the reset. The reset then clears it in every register
       but ``REPLICA`` and the ``IDTAB`` codes, where it may remain, so
       software writes it again. A counter is 0 after the reset either way.
   * - APB access while ``rst_core_n`` is asserted
     - pslverr, no effect. The access is never carried out later. The reset
       holds the counters at 0, so a write to a counter has nothing to clear.
   * - write to ``STATUS`` with bit 2 at 1 in flight and ``rst_apb_n``
       asserted
     - The write is abandoned. ``lost`` was cleared once, if the register
       file had received the write, or not at all. It is never cleared after
       the release.
   * - write to ``STATUS`` with bit 2 at 1 waiting for the core, or made
       while ``rst_core_n`` is asserted
     - The write ends with pslverr, or with OKAY if the core had answered
       before the reset. It is never carried out after the reset, and
       ``lost`` is 0 after the reset either way.
   * - a record is dropped in the core cycle in which ``rst_core_n`` is
       asserted
     - The reset wins. ``lost`` is 0 after the reset.
   * - APB access within 600 ns after either reset pin rises
     - The access is carried out, or it ends with pslverr and no effect while
       the bridge does not yet see both sides out of reset.


Resets at the ports
===================

Each reset is asserted asynchronously and must stay asserted for at least
600 ns with all three clocks running. The derivation is in *Chirp-tag
correlation detector specification*, section Minimum reset length. No port
accepts a transfer while the logic behind it is in reset. The pass-through has
no such logic and runs on.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - sample port
     - APB
     - detection port
   * - ``rst_core_n``
     - Samples are dropped, and the FIFO is emptied.
     - Accesses end with pslverr. A waiting access ends with pslverr, or with
       the core's answer if already answered.
     - ``det_valid`` is 0 and the FIFO is emptied.
   * - ``rst_smp_n``
     - Samples are dropped, and the FIFO is emptied.
     - Works normally.
     - Works normally. Times after the reset lag by the samples lost.
   * - ``rst_apb_n``
     - Works normally.
     - ``apb_pready`` is 0. An access in flight is abandoned.
     - Works normally.

After a reset pin rises, a sample can be dropped and an APB access can end
with pslverr and no effect for up to 600 ns, while the reset synchronizers
release and each side sees the other out of reset. From 600 ns after the last
reset pin rises every port works normally.

Each reset acts as a level, so a reset held from power-up sets the same state
as one asserted later. The registers that each reset sets are listed in
*Chirp-tag correlation detector specification*, section What each reset sets.
At power-up, assert all three resets until the clocks run and hold them for
the 600 ns above. In a two-state simulation from random register values, give
the resets a falling edge through ``test_mode`` as that specification's
section Start-up describes, since a simulator applies an asynchronous reset
at its edge.


Test ports
==========

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1 and every clock runs at 20 MHz (50 ns). ``test_mode`` = 1 makes every
reset synchronizer pass its reset pin through, so the reset pins control the
flops directly. ``scan_en`` = 1 enables every clock gate and holds the SRAM
chip selects off, so the memories keep their contents while you shift.

There are eight chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 5 are clocked by ``clk_core``, chain 6 by
``clk_smp`` and chain 7 by ``clk_apb``. In the RTL the chains do not exist yet,
``scan_in`` is not read and ``scan_out`` is 0. The chains are stitched in the
layout, and their lengths and order are in the run records.


Integration notes
=================

Pins
----

Pins are met3 on the west and east edges and met2 on the north edge. The south
edge has no pins. The block routes signals on met1 to met4 only.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - pins
   * - west
     - ``pt_in`` in the pass-through corridor at mid-height of the block,
       ``smp_valid``, ``smp_i``, ``smp_q``, ``clk_smp`` and ``rst_smp_n``
       within the middle band
   * - east
     - ``pt_out``, each bit at the height of its ``pt_in`` bit
   * - north
     - APB pins with ``clk_apb`` and ``rst_apb_n`` over the gap between the
       first and second macro from the west, ``clk_core``, ``rst_core_n`` and
       the test pins at the centre, detection pins over the gap between the
       third and fourth macro

Port timing
-----------

The budgets hold at the slow corner in both modes. They are counted from the
mean clock arrival at the port registers, and the minimum delays are 0. The
timing assumes that a ``sky130_fd_sc_hd__buf_4`` drives each input and that
each output sees 20 fF. Shift mode keeps the functional budgets and gives the
scan chain ports their own. ``scan_en`` and ``test_mode`` are constant in
each mode and have no budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - ``clk_smp``
     - 45 ns
     -
   * - ``pt_in``, ``pt_out``
     - ``clk_core``
     - 5.8 ns
     - 6.4 ns
   * - ``det_ready``, ``det_valid``, ``det_data``
     - ``clk_core``
     - 4.5 ns
     - 4.5 ns
   * - APB inputs and outputs
     - ``clk_apb``
     - 16 ns
     - 18 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - clock of the chain
     - 1 ns
     - 1 ns
   * - ``scan_in``, ``scan_out``, shift mode
     - clock of the chain
     - 10 ns
     - 10 ns

The pass-through has a latency of exactly two ``clk_core`` cycles, which the
neighbours have budgeted. Within the block, its segments have 6.0, 10.9 and
5.1 ns for the wire, as derived in *Chirp-tag correlation detector
specification*, section Pass-through segments.

What the chip must provide
--------------------------

* ``clk_core`` at the north centre pin. The block's insertion delay from that
  pin to its port registers, the pass-through ranks among them, must be at
  most 3.5 ns at the slow corner. The block meets it (*Chirp-tag correlation
  detector specification*, section Clock insertion).
  The block's timing models give the figures, and *Chirp-tag correlation
  detector integration notes*, section Clocks, lists them.
  Balance the chip's tree to the pin so that the block's port registers and
  the neighbours' flops see the clock at the same mean time.
* ``clk_smp`` and ``clk_apb`` at their pins, asynchronous to each other and to
  ``clk_core``.
* Reset pulses of at least 600 ns on each reset pin, with all clocks running.
* Inputs and loads within the port timing above.
* Met5 power rails that land on the block's met5 rails. The block's rails are
  its supply pins (``VPWR`` and ``VGND``). They run horizontally, 3.2 µm wide
  at a pitch of 54.4 µm for each net, centred 17.44 µm (``VPWR``) and
  44.64 µm (``VGND``) above the block's south edge. These figures are open
  until they are confirmed against the chip's rail plan.
* A static drop along the chip's rails of at most 8 mV (0.5% of 1.60 V) on
  each rail, up to the block's met5 rails. The drops add, and the block takes
  the other 2.5% of the 3% limit, 40 mV from these rails down, with 4 mW for
  each macro.
* Scan control: ``scan_en``, ``test_mode`` and the eight chains at 20 MHz.

Hand-off views
--------------

The block is handed off as GDS, a LEF abstract with the pins in the order of
the port table, Liberty timing models at the slow and fast corners, the
netlist, SPEF, the SDC of each mode, and the script that applies the
restricted cell list. Timing through the SRAM macros in these views rests on
the macros' typical-only Liberty and is an estimate.
