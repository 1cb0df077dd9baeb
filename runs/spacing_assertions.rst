Read-back spacing and window sum assertions
-------------------------------------------

Pass 4 of each inverse now writes its outputs into the working array, and the
peak picker reads the values of its new list entries back from there on
port 1 before it reports the inverse done. The buffer writer sums the window
energy one segment a cycle. Both changes rest on timing that the bench does
not see directly, so ``make assertions`` binds
``tests/assertions/ctd_spacing_assertions.sv`` into ``ctd`` and runs every
bench run of ``design.json`` at three lanes through the transaction
comparison's script (``--check-only``). A run passes when the simulator exits
0, the bench prints ``BENCH PASS`` and the log holds the assertion summary.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``readback_spacing``
     - a read-back read of bank X\ *b*, word *a* is presented at least 2 cycles
       after the last write presented to that bank and word
   * - ``readback_engine_read``
     - no engine read on port 1 of any transform bank in the cycle of a
       read-back read
   * - ``window_segment_held``
     - ``win_seg`` stays constant while ``STATUS.busy`` is 1
   * - ``window_energy_settled``
     - ``win_energy`` equals the sum of the four window segment registers in
       every cycle at least 11 cycles after ``win_seg`` or one of those
       registers last changed
   * - ``threshold_settled``
     - at every scored lag, the threshold register was loaded from
       ``win_energy`` as it stood at least 11 cycles after the last window
       change
   * - ``threshold_value``
     - at every scored lag, the threshold key equals that of
       ``flt(E_w) * THRESH``, computed in the testbench from the segment
       registers and the register value
   * - ``window_peak_landed``
     - no canceller segment update is in the writer or on its way there in or
       after the cycle in which the re-search's forward transform takes
       ``win_peak``

The threshold assertions follow the cycle of each ``win_energy`` sample
through the picker's two gated stages to ``thresh_key``, so they see exactly
which sum each reload took.

Results
~~~~~~~

``taskset -c 10-11 make assertions`` passed all 12 runs in 19 s. Over the
runs there were 48 searches, 46 re-searches and 239 read-back reads.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Cycles checked
     - Closest approach in any run
   * - ``readback_spacing``
     - 239
     - 8 cycles after a write (limit 2)
   * - ``readback_engine_read``
     - 239
     - no engine read
   * - ``window_segment_held``
     - 1,756,446
     - no block completes during a search
   * - ``window_energy_settled``
     - 2,129,018
     - held from 11 cycles on
   * - ``threshold_settled``
     - 284,416
     - 2,505 cycles after a window change (limit 11)
   * - ``threshold_value``
     - 284,416
     - every key equal
   * - ``window_peak_landed``
     - 37,178 updates
     - last update 9 cycles before ``win_peak`` is taken (limit 1)

``taskset -c 10-11 make assertion-faults`` writes six wrong copies of the RTL
with ``tests/assertions/make_faults.py`` and runs the assertions on each. Each
fault made its assertion fire. The count is of reports, of which each run
prints at most ten for an assertion.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs passed, failed
     - Assertion fired
   * - pass-4 writes reach the banks 7 cycles late
     - 10, 2
     - ``readback_spacing``, 5 reports (1 cycle after the write)
   * - next inverse started without the picker's done
     - 1, 11
     - ``readback_engine_read``, 41 reports
   * - window sum stepping every other cycle
     - 3, 9
     - ``window_energy_settled``, 41 reports
   * - threshold reloaded only for 4 cycles after a start
     - 1, 11
     - ``threshold_settled``, 110 reports, and ``threshold_value``
   * - canceller updates 9 cycles late
     - 1, 11
     - ``window_peak_landed``, 33 reports
   * - ``win_seg`` loaded at every completed block
     - 12, 0 (the workload at 30 ns below)
     - ``window_segment_held``, 2 reports

No bench run completes a block during a search. The fast runs hold each
block's last sample until the search ends, and at the nominal rate a block
takes about 64,000 core cycles against a search of 39,196. To try the
skipped-block case, the workload is run at a 30 ns core clock
(``+test=workload +period_ns=30``), where two blocks complete during
searches. The current RTL kept ``win_seg`` through both, and every other
assertion held. The bench itself fails that run, because it expects every
block to be searched. With ``win_seg`` loaded at every block the assertion
fired at both blocks.

Review points
~~~~~~~~~~~~~

Read-back spacing. The engine presents each pass-4 write one cycle after the
lags of the same butterfly (``lag_valid`` from ``tag_complete[9]``,
``x_wr_en`` from ``tag_complete[10]``). The picker starts the read-back only
after the last lag has passed its four score stages, the end step and the
list queues, so the closest read-back read came 8 cycles after the last write
to its word. The picker raises ``done`` only when the last read has returned,
and the sequencer starts the next inverse only after both ``eng_done`` and
``pick_done``, so the engine never reads while the picker does.

Serial window sum. The sequencer loads ``win_seg`` only in ``IDLE`` at the
start of a search, so a block that completes during the search cannot move
it. The picker loads its threshold whenever lane 2 is free and its pipeline
clock runs. This is the case for 31 cycles after a search start and after the
rising ``research``, and also in every lag cycle of an inverse without a guard
lag. The threshold in use at every scored lag was therefore taken at the
first lags of the inverse, at least 2,505 cycles after the last window change.
That includes the canceller's last energy update. The specification names
only the 31-cycle refresh. With the reloads limited to that refresh (a fault
run made by hand), the closest reload came 31 cycles after a window change,
so the refresh alone also meets the 11 cycles.

Window peak. The canceller spends 8 cycles in its tail state before it raises
``done``, and the sequencer takes two more cycles to ``seq_fwd_start``. The last segment update lands 9 cycles before the engine
takes ``win_peak`` in every re-search. Updates delayed by 6 cycles still
passed, and by 9 cycles failed.

``TRANSFORM_CYCLES``. The sequencer counts from ``fwd_start`` through the
``FWD_WAIT`` cycle with ``eng_done``, for the forward transforms only. The
read-back follows the first-search inverses, so it is not counted there,
while ``SEARCH_CYCLES`` includes it. The workload run gave
``TRANSFORM_CYCLES`` 1,337, as ``doc/interface.rst`` gives, and
``SEARCH_CYCLES`` 39,196, where ``doc/interface.rst`` still gives 39,146.

Not checked
~~~~~~~~~~~

``readback_spacing`` measures from the last write before the read, so a read
that came before the pass-4 write of its word would be measured from the
pass-3 write. The bench's record comparison would catch the wrong value, but
the assertion would not. ``threshold_value`` takes ``THRESH`` as it stands,
so a register write during a search would make it fire. The bench makes none.
The assertions read internal names of the writer and the picker
(``energy_q``, ``upd_valid_q``, ``pipe_enable``, ``d_valid``, ``d_tmode``,
``thresh_key``), and a rename stops the runs from compiling. The assertions
were run in the event-driven simulator only, at three lanes only, and not in
the Verilator bench that the sign-off command runs. No sign-off check was
run.
