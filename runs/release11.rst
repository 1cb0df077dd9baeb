Release 1.1
-----------

Release 1.1 is f8b601b, the three-lane grade. A clean clone of f8b601b in
the project's working area, with an empty build folder, ran ``make signoff``
and then the release run with its own folder::

    make signoff
    signoff run signoff/ctd.toml --release --out build/signoff/release -D flow=build/flow -D synth=build/synth

``make signoff`` passed all 14 steps in 50 min 54 s, and its sign-off run
ended::

    SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

The lock check passed, the five committed views equalled the rebuilt ones
(``rebuilt``, 5 of 5) and every recorded figure lay within 2% of
``runs/signoff.csv`` (``record``, 17 of 17). The release run ended::

    SIGNOFF PASS ctd: 31 passed; not applicable: frozen, levels, faults

Every figure of both runs equals the release 1.1 closing run's (run record
"Release 1.1 closing run") but these:

=====================================  =============  ==============  ============
figure                                 closing run    make signoff    release run
=====================================  =============  ==============  ============
sign-off bench time                    36.3 s         28.6 s          43.1 s
mutants caught, design                 28 of 30       29 of 30        29 of 30
RTL check on random cycles only        591 points     531 points      531 points
=====================================  =============  ==============  ============

The one design mutant that survives in the release runs is the equivalent
one of release 1.0 (``rtl/ctd_peak_picker.sv`` line 85). The case
``low_exponent``, added after the closing run, catches the other. The bench
time moves with the load of the sign-off command's other checks, and the
43.1 s of the release run is over the 40 s that the sign-off command asks
for all runs together. It is listed as a weakness.

CI (``.ci/run`` on a clean clone of f8b601b with an empty HOME) ended
``14 passed, 0 failed`` in about 10 minutes.
