Checks for the area work and four 512-sample chirps
---------------------------------------------------

The area work of the three-lane grade changes the buffer writer, the
canceller and the peak picker. A change that keeps a unit's cycle timing is
proven with ``make unit-equivalence`` (the runs are in ``tools/README.rst``).
A change that moves it needs a check of what the units hand each other, in
value and order, whatever the cycle. ``make compare-transactions`` gives that
check, and a new case gives the bench its longest cancellation.

Transaction comparison
~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_transactions.py`` takes ``rtl/`` of the commit ``BASE``
(a59f8f2) from git and runs every run of the bench in ``design.json`` on it
and on the current RTL, both at ``COMPARE_LANES`` (3, forced on ``ctd_tb.dut``
by a defparam). The logger ``tests/transactions/ctd_transaction_log.sv`` is
bound into ``ctd`` and reads only signals of ``rtl/ctd.sv``, so the units'
own ports may change. It writes one line for each transaction, and the
script compares each stream apart from its cycle times. A core reset starts a
new epoch. Where that reset met a running search in either version, only the
common part of the epoch is compared, because a faster unit legitimately gets
further before the reset.

=========================  ==============================================  ============================================
Stream                     Transaction                                     Taken when
=========================  ==============================================  ============================================
``writer.sample_write``    bank, address, data                             a bank write not matched to the canceller
``writer.cancel_write``    bank, address, data                             a bank write of an accepted canceller write
``writer.block``           segment, time                                   ``block_done``
``writer.window_peak``     window segment, peak                            ``seq_fwd_start``, where the engine takes it
``writer.window_energy``   window segment, energy                          first lag of each inverse pass and
                                                                           ``pick_done``
``canceller.write``        bank, address, data                             ``canc_wr_valid`` and ``canc_wr_ready``
``canceller.update``       segment, subtrahend, addend, peak               ``upd_valid``
``canceller.chirp_start``  replica, alpha, beta                            ``chirp_start``
``picker.candidate``       index, replica, lag, I, Q, exponent             last cycle that the canceller selects it
``picker.done``            candidate count                                 ``pick_done``
``picker.detection``       time, slope, dilation, search, score            ``cand_valid`` and ``cand_ready``
``engine.lag``             lag, exponent, two or three lags (I, Q)         ``lag_valid``
``engine.chirp``           I, Q                                            ``chirp_valid`` and ``chirp_ready``
``sequencer.command``      forward, inverse, clear, research, cancel or    each command pulse
                           hand, with its fields
``ctd.record``             record                                          ``det_valid`` and ``det_ready``
=========================  ==============================================  ============================================

The engine's writes into the transform banks are not logged. The picker's
new design has the inverse's last pass write its results there, so these
writes change by design, and they are about 60,000 a search.

The script fails on any difference, a missing or unfinished log, a simulator
exit other than 0, a time-out (``--timeout``, 900 s a run), a run without
BENCH PASS, and a case of ``tests/cases/index.txt`` that no run loads. It
ends with a line such as ``12 passed, 0 failed``, counted in bench runs.

All four comparisons below ran the twelve bench runs on both versions at
three lanes, two simulations at a time on two cores. The edited RTL lay in
``build/``.

=========================================  =====================  ==================================  =====
RTL under test                             Comparison             Locked bench                        Time
=========================================  =====================  ==================================  =====
release RTL                                12 passed, 0 failed    12 runs pass                        44 s
canceller with 4 more cycles a candidate   12 passed, 0 failed    12 runs pass                        37 s
writer with bit 3 of a sample's energy     1 passed, 11 failed    12 runs pass                        46 s
inverted
picker that hands the list over in         3 passed, 9 failed     9 runs fail                         40 s
reverse order
=========================================  =====================  ==================================  =====

The slower canceller moved the searches (four_chirps from 39,174 to 39,190
cycles) and every stream still matched, so a change of timing alone passes.
The wrong energy bit is too small to change a record, so the locked bench
passes it. The comparison finds it in the first window of every run that
searches::

    compare: run 3 (+test=cases +cases=r6_c,four_chirps): FAIL
        writer.window_energy: 0 matched, first difference epoch 1 #0: base 'first 0 001ea761029' at 168826 ns, current 'first 0 001ea761439' at 168826 ns

The reversed hand-over shows in the picker's own stream before the records::

    compare: run 0 (+test=workload): FAIL
        current: no BENCH PASS
        ctd.record: 0 matched, first difference epoch 1 #0: base '422587f200000028' at 2171885 ns, current '4824b172000001a8' at 2171885 ns
        picker.detection: 0 matched, first difference epoch 1 #0: base '00000028 0 1 0 25 87f2' at 2171744 ns, current '000001a8 0 4 0 24 b172' at 2171744 ns

Four 512-sample chirps
~~~~~~~~~~~~~~~~~~~~~~

The longest cancellation runs over 512 samples for each of the four
candidates that a search list holds, which needs a replica length L of 512
and lags no greater than 512, so that min(L, 1024 - tau) = 512. No replica
of the table is that long (490 to 510 samples). The generated case
``four_chirps`` lengthens the entries of dilation 5 (replicas 5 and 11) to
512 samples at the same bandwidth and places four chirps at lags 20, 160, 300
and 440 of the first window, two of each slope. The model gives all four as
candidates of the first search and four detections, with nothing left for
the re-search. The case is played after r6_c in the run
``+test=cases +cases=r6_c,four_chirps``. The model tests pass (56 passed).

The bench was run on the release RTL with
``signoff run signoff/ctd.toml --only lock,design,bench``, with the default
of ``LANES`` in ``rtl/ctd.sv`` changed for the run and not committed:

=====================================  =============  ===========
Figure                                 Three lanes    Two lanes
=====================================  =============  ===========
four_chirps, first search (cycles)     39,174         56,566
workload, longest search (cycles)      39,146         56,538
limit (cycles)                         41,000         61,500
bench runs                             12 of 12 pass  12 of 12 pass
simulation time of the twelve runs     27.9 s         33.7 s
=====================================  =============  ===========

The four-chirp search is 28 cycles longer than the workload's, and 1,826
cycles inside the three-lane limit. The simulation time varied with the load
of the machine: the two-lane bench before the case was added took 42.4 s in
one run, more than after it. The cost of the case itself was therefore not
measured.

Not checked
~~~~~~~~~~~

The comparison has only been run against the release RTL and the edited
copies above. The three units under change had no commits when it was
written. The window energy is taken at two points of each inverse pass, not
at every refresh of the picker's threshold. A value that changed only
between those points would go unseen. The logger runs in the four-state
simulator only, and has not been tried in Verilator.
