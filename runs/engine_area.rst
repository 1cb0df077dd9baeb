Engine read path at three lanes
-------------------------------

The engine's read path rotated the 128 read bits of the buffer banks
(``b_rd_data``) and those of the transform banks (``x_rd_data``) separately,
and then chose one of the two with ``buffer_pass``. Commit f60b799 chooses
one word per bank first (``read_data``) and rotates once. The change is
combinational only, so the registers and the cycle timing at every port stay
as they were.

Area
~~~~

Both columns come from ``make breakdown LANES=3``, before on the release RTL
(a59f8f2) and after on f60b799, which carries all four area changes of the
grade. The flat rows come from ``make synth`` on the same two versions. Cells
and area of the design rows include the eight SRAM macros. The parts of the
engine's own logic are the attribution of ``tools/area_by_unit.py`` (run
record "Area by unit at three lanes").

=============================  ======  ======  =========  =========  ======  ======
Module or part                 Cells   Cells   um2        um2        Flops   Flops
                               before  after   before     after      before  after
=============================  ======  ======  =========  =========  ======  ======
ctd_engine, own logic          12,438  12,051  113,354    111,484    1,838   1,838
read rotation and pre-shift    984     856     8,309      7,795      128     128
bank write interface           1,279   1,190   10,664     10,278     168     168
lane operands                  2,509   2,371   23,237     22,735     403     403
3 ctd_cmul                     7,379   7,460   64,187     64,350     510     510
ctd_butterfly                  1,848   1,695   13,419     12,312     136     136
ctd_replica_osc                2,966   2,934   24,137     23,834     376     376
ctd_engine                     27,736  27,241  237,844    234,715    3,211   3,211
ctd, hierarchical synthesis    64,481  60,424  2,890,533  2,852,383  12,366  11,465
ctd, flat synthesis            63,651  59,251  2,883,456  2,843,846  12,334  11,433
=============================  ======  ======  =========  =========  ======  ======

The engine gives up 3,129 um2 between the two versions, but only part of that
is f60b799. The RTL of the engine also changed in 64ae995 (one condition of
the pass-4 write, run record "Peak picker area at three lanes"), and the
butterfly, whose RTL did not change, moved by 1,107 um2. On f60b799 against
its parent alone the figures were:

===========================================  ===========  ===========
Synthesis                                    Before       After
===========================================  ===========  ===========
engine alone, no constraints (um2)           207,139.9    206,663.2
ctd_engine, hierarchical (um2)               235,801      234,715
ctd_engine own logic, hierarchical (um2)     112,772      111,484
flat synthesis, whole design (um2)           2,847,825.9  2,843,845.8
flat synthesis, spare time (ns)              0.21         0.02
===========================================  ===========  ===========

With all four changes, ``make utilization`` on the detailed placement gives
44.9% (828,857 um2 of cells and taps), within the 45% bar, against 45.2%
(843,273 um2) before the engine's change. The placed area fell by 14,416 um2
for a flat saving of 3,980 um2, so the placement moved by more than the
change itself. The placement was not made again for this record.

Checks
~~~~~~

b526a2c is the parent of f60b799, so this proof covers exactly the change::

    make unit-equivalence UNIT=ctd_engine BASE=b526a2c EQUIV_THREADS=2
    unit equivalence: PASS ctd_engine equals its RTL at b526a2c

It ran at three lanes in 19 s, and in 26 s when it was run again for this
record. The locked bench (lock 3 of 3, design 14 of 14, bench 17 of 17)
passes with a search of 39,196 cycles and a forward transform of 1,337, and
``make compare-transactions`` gives ``12 passed, 0 failed``.

Four other trials were reverted and are not committed:

=============================================  ===========  =================================
Trial                                          um2          Proof
=============================================  ===========  =================================
own clock gate for the slot registers          -2,856       NOT-EQUIVALENT, at the new gate
two-input selects in the taper stages          -229         no answer (exit 2) after 110 s
one lane multiplexer a word for hold and join  +1,117       EQUIVALENT
shared twiddle steps                           +79          EQUIVALENT
=============================================  ===========  =================================

The figures of the trials are from the engine synthesized alone.

Weak points
~~~~~~~~~~~

The flat saving of 3,980 um2 is partly synthesis trading spare time for area
(0.21 to 0.02 ns), and the size of the butterfly's move shows the noise, so
the engine's own figures (-477 um2 alone, -1,288 um2 in the hierarchy) are the
safer measure. The latest path of the flat synthesis now runs from
``u_canc.state[1]`` to ``u_picker.u_queue1.count[1]``, outside the engine.
