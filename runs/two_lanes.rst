Two lanes on the three-lane RTL
-------------------------------

``LANES`` stays a parameter, so the RTL of the three-lane grade was built
and run once more with two lanes. A clean clone of 16a4961, whose RTL is that of the closing run
(last RTL change f60b799), had the
default of ``rtl/ctd.sv`` set to 2 for the run and not committed. The sign-off
bench check and synthesis then ran in that clone::

    signoff run signoff/ctd.toml --only design,bench --out build/signoff/bench2
    make synth LANES=2 SYNTH_THREADS=2

The bench passed every run, and synthesis met the clock by its estimate::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 52 s
    figures: bench_search_cycles=56588 bench_transform_cycles=1849

=======================================  ============  ============
Figure                                   Three lanes   Two lanes
=======================================  ============  ============
cells after synthesis                    59,251        53,335
registers                                11,433        10,958
standard-cell area in synthesis (um2)    567,538       522,821
spare time at 12.8 ns, estimate          0.02 ns       0.11 ns
forward transform (cycles)               1,337         1,849
longest search, workload (cycles)        39,196        56,588
longest search, ``four_chirps``          39,227        56,619
=======================================  ============  ============

The two-lane search is 50 cycles longer than release 1.0's 56,538 on the
workload, which is the read-back of candidate values. The three-lane figures
are those of the same RTL. The two-lane build was not laid out, and the
equivalence proofs and transaction comparisons of the area work ran at three
lanes only.
