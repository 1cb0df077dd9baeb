Bench: every case on the RTL, run time and the last mutant
----------------------------------------------------------

Two generated cases, ``low_snr`` and ``quiet``, were written and checked by
``model/gen_cases.py`` but played by no run of the bench, so the RTL had never
seen them. The twelve sign-off runs also took 33 to 43 s together under load,
against the 40 s that the sign-off bench asks for, and the last mutants check
left one mutant alive.

Cases
~~~~~

Every case of ``tests/cases`` is now played whole by a run of the sign-off
bench, with all its records and counters checked. The reset and APB runs
play the cases that the ``cases`` runs used to repeat, so that each case runs
once:

==============================================  ==========================================
Run                                             Cases
==============================================  ==========================================
``+test=workload``                              workload
``+test=cases +cases=r6_a,quiet``               r6_a, quiet
``+test=cases +cases=r6_b,dec_rewrite``         r6_b, dec_rewrite
``+test=cases +cases=r6_c``                     r6_c
``+test=reset_core``                            low_snr, after the core reset
``+test=reset_smp``                             r4, from a block boundary after the sample reset
``+test=reset_apb``                             review2_case4, across the APB reset
``+test=reset_all``                             review2_case1, after all resets
``+test=reset_cross``                           review2_case2, from a block boundary
``+test=apb``                                   band_edges, guard_edges, r5, lag_edges
``+test=backpressure``                          fifo_full
==============================================  ==========================================

No case failed on the RTL. ``tests/test_model.py`` now fails when a case is
played by no run or a run names an unknown case, and it was seen to fail once
for each.

Run time
~~~~~~~~

The time per clock edge is set by the design's 160 or so gated clocks, not by
the bench, so the saving came from work that was done twice. Configuration
now skips table words that already hold the right value, and a table that
loses a word across a core reset fails its case.

==========================================  ==============  ==================
Figure                                      Before          After
==========================================  ==============  ==================
``rtl_simulation_s``, sign-off bench        28.0 s, load    22.9 and 23.1 s
                                            0.4             at load 3 to 4,
                                                            27.5 s at load 9
the twelve runs back to back, own build     21.1, 21.5 s    18.7, 19.6 s
simulated time                              41.1 ms         36.8 ms
==========================================  ==============  ==================

The before figures come from a run of ``signoff --only design,bench`` on the
bench of the first full pass, and the after figures from the same run on this
bench. About 31 ms of the 36.8 ms are the 44 searches that play every case
once. The first two blocks of the workload at the nominal sample rate were
kept, because that run also gives the power figure of the sign-off run.

The last mutant
~~~~~~~~~~~~~~~

The mutants check of the first full pass caught 29 of 30 mutants. The
survivor forced bit 1 of ``{1'b0, diff[5:0]} + {2'b00, width}`` high in the
comparison ``>= 7'd64`` of ``u_picker`` (``rtl/ctd_peak_picker.sv``,
line 82). The mutant is equivalent, so no test can kill it. Where the term is
used, the sum is at most 94 and never wraps, so ``>= 64`` is exactly bit 6 of
the sum. Setting bit 1 can only add 2, and only when bit 1 was 0, which never
carries into bit 6. A SAT proof of the term, an equivalence proof of the
whole ``ctd_peak_picker`` against the mutated copy (5,221 points) and the
twelve bench runs on a mutated copy, with logs equal to those of the real
RTL, agree. A later mutants check on this bench caught 29 of 30 (the same
survivor) and 20 of 20 control mutants.

One control mutant (106, the clock gate of ring segment 6 in
``rtl/ctd_buffer_writer.sv``) survived a trial that moved case r4 out of the
sample-reset run. With r4 back in ``+test=reset_smp`` it fails that run.
Coverage stayed at 98.9% of lines and 97.4% of branches.
