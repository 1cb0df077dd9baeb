Buffer writer area at three lanes
---------------------------------

The release writer was built for a sample in every core cycle. It had a
squarer each for I and Q, and it rebuilt the window energy from four 40-bit
8:1 segment selectors and three adders with 124 registers behind them. The
sample FIFO delivers a sample every 7.8 core cycles at most, so most of that
logic waited. Commit cae7209 holds each sample for four cycles. One squarer
takes I in the second cycle and Q in the third, and the segment update comes
in the fourth as before, so ``block_done`` keeps its cycle. The window energy
is summed one segment a cycle on the writer's own segment selector and 42-bit
adder, with an 84-register accumulate-and-hold. The sum pauses in a cycle in
which a sample update needs the adder. The sample count also serves as the
ring index, ``block_time`` and ``block_seg`` are derived from it, and the
value registers run on gated clocks.

Area
~~~~

Both columns come from ``make breakdown LANES=3``, before on the release RTL
(a59f8f2) and after on f60b799, which carries all four area changes of the
grade. The design rows therefore show the whole recovery, and the flat rows
come from ``make synth`` on the same two RTL versions. Cells and area of the
design rows include the eight SRAM macros (2,276,308 um2).

=============================  ======  ======  =========  =========  ======  ======
Module                         Cells   Cells   um2        um2        Flops   Flops
                               before  after   before     after      before  after
=============================  ======  ======  =========  =========  ======  ======
ctd_buffer_writer, own logic   5,781   4,544   50,876     39,533     912     706
clock gates                    8       13      160        260        0       0
ctd_buffer_writer              5,789   4,557   51,036     39,793     912     706
ctd_sample_fifo                561     562     8,097      8,114      300     300
ctd, hierarchical synthesis    64,481  60,424  2,890,533  2,852,383  12,366  11,465
ctd, flat synthesis            63,651  59,251  2,883,456  2,843,846  12,334  11,433
=============================  ======  ======  =========  =========  ======  ======

The writer gives up 11,243 um2 and 206 flops in this run. On cae7209 alone
its own logic went from 50,876 to 37,508 um2, and the flat synthesis from
2,883,456 to 2,869,726 um2 (63,651 to 61,946 cells), with the spare time of
the clock falling from 0.24 to 0.08 ns. The writer's RTL has not changed since
then, so the 2,025 um2 between 37,508 and 39,533 is how differently synthesis
builds the same module when the rest of the design changes. A synthesis of the
writer alone, without constraints, gave 49,724 and 36,638 um2 with 912 and 706
registers.

The writer and the picker were placed together. ``make utilization`` on the
detailed placement went from 45.6% (875,994 um2 of cells and taps) on the
release RTL to 45.1% (836,855 um2) with both changes.

Cycle timing
~~~~~~~~~~~~

The change moves three of the writer's outputs, so it cannot be proven equal
to the release writer:

* ``in_ready`` is low for the three cycles after each accepted sample. The
  FIFO holds 8 samples and brings one every 7.8 cycles, so no sample waits.
* ``win_energy`` shows a change of ``win_seg`` or of a window segment within
  11 cycles, where the release pipeline took 2. The picker reloads its
  threshold for 31 cycles after the start of each search and of the
  re-search, and uses it only on valid lags.
* ``block_time`` and ``block_seg`` change 3 cycles later, at the energy update
  of the block's last sample. They hold from ``block_done`` to the next
  block's last sample, which covers the cycle in which the sequencer reads
  them. After reset they read 0xFFFFFC00 and 6 instead of unknown.

The bank writes, ``wr_ready``, ``block_done``, ``primed``, ``blocks``,
``win_peak`` and every segment energy and peak keep their cycles.
``win_peak`` stays combinational, because the engine latches it at the start
of the forward transform, one cycle after ``win_seg`` can change. The bench
search at three lanes stays at 39,146 cycles.

Checks
~~~~~~

===================================================  ==========================================
Check                                                Result
===================================================  ==========================================
locked bench, three lanes                            12 runs pass, search 39,146, transform 1,337
locked bench, two lanes                              pass, search 56,538, transform 1,849
``make xcheck``, sign-off coverage and mutants       pass
``make writer-compare``, seeds 1, 2, 3, 4, 5, 7, 11  pass, and fails on each of six planted bugs
``make compare-transactions`` with the picker        12 passed, 0 failed (31 s)
``make compare-transactions`` on f60b799             12 passed, 0 failed (51 s)
===================================================  ==========================================

``make writer-compare`` (33d8279, b0ff0df) runs the writer beside the release
writer in the simulator. It compares every port in each cycle while samples
come at least four cycles apart, ``win_energy`` once the window has stood
still for 11 cycles, and the segment sums at rest. A second phase queues
samples back to back and compares the order of the bank writes and the sums
after the drain. Seed 1 on f60b799 ended with::

    writer compare: 28483 samples, 54 blocks, 54195 window energies compared, 0 samples held back
    writer compare: PASS

Weak points
~~~~~~~~~~~

A writer with bit 3 of a sample's energy inverted passes all twelve locked
bench runs, because the error is too small to change a record. The
transaction comparison catches it in ``writer.window_energy`` (run record
"Checks for the area work and four 512-sample chirps"). That comparison takes
the window energy at two points of each inverse pass, and the writer
comparison only once the window has settled, so a wrong value between those
points would go unseen. Sharing adders between the writer's and the
canceller's segment updates was not tried, because the canceller can update
every cycle and ``upd_*`` has no stall. The placement figures were not made
again for this record.
