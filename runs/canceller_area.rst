Canceller area at three lanes
-----------------------------

The canceller subtracts one regenerated sample a cycle, with the picker's
multipliers and squarers as before. Its area lay in wide shift, round and
saturate stages: a 67-bit left and a 35-bit right shifter for the product
scale, a 33-bit negation ahead of the gain shifter, a 32-bit compare for the
bit length of the larger gain and a 33-bit subtraction. Commit 3d78d76
changes only the arithmetic:

* The right and left product shifts take a 32-bit window, plus the round bit,
  of one funnel shifter. A left shift that overflows is found from the bits
  above the window. The shift ``sh`` is decoded so that any right shift past
  35 acts as 35 and any left shift past 32 as 32.
* The gain is rounded on its magnitude and the sign is applied last, which
  removes the 33-bit negation.
* The bit length of the larger gain component comes from the OR of both
  magnitudes, which removes the 32-bit compare.
* ``sub`` is clamped to -65536 to 65535 before the subtraction, which gives
  the same saturated word in 18 bits instead of 33.
* Bit 32 of ``upd_sub`` and ``upd_add``, which is constant, is no longer a
  register.

The port widths (e 0 to 127, the replica exponent -128 to 127, k 0 to 17) let
``sh`` run from -241 to 158, although the limits of the specification (e at
most 40, k at most 16) keep it above about -150. The decode covers the whole
range of the ports, not only that of the specification.

Area
~~~~

Both columns come from ``make breakdown LANES=3``, before on the release RTL
(a59f8f2) and after on f60b799, which carries all four area changes of the
grade. The flat rows come from ``make synth`` on the same two versions. Cells
and area of the design rows include the eight SRAM macros.

=============================  ======  ======  =========  =========  ======  ======
Module                         Cells   Cells   um2        um2        Flops   Flops
                               before  after   before     after      before  after
=============================  ======  ======  =========  =========  ======  ======
ctd_canceller, own logic       5,623   4,793   43,970     39,181     617     615
u_write_queue                  519     485     6,591      6,475      234     234
clock gate                     1       1       20         20         0       0
ctd_canceller                  6,143   5,279   50,581     45,676     851     849
ctd, hierarchical synthesis    64,481  60,424  2,890,533  2,852,383  12,366  11,465
ctd, flat synthesis            63,651  59,251  2,883,456  2,843,846  12,334  11,433
=============================  ======  ======  =========  =========  ======  ======

The canceller's own logic gives up 4,789 um2 here. On 3d78d76 against the
release RTL it went from 43,970 to 38,670 um2 (-5,300), and the flat synthesis
from 2,883,456 to 2,877,710 um2, with the spare time falling from 0.24 to
0.15 ns. The write queue's RTL is unchanged, so its 116 um2 is synthesis
noise. Seven words is the least depth that keeps one write a cycle.

The saving did not survive placement. ``make utilization`` on the detailed
placement went from 45.1% (836,855 um2 of cells and taps) with the writer and
picker changes to 45.2% (843,273 um2) with the canceller's as well, although
the flat synthesis was 5,747 um2 smaller. The placement was not made again for
this record, and the cause was not looked into.

Checks
~~~~~~

Cycle timing at every port is unchanged, and only the two constant register
bits go, so the canceller is proven equal to the release canceller. Its RTL
was unchanged from the release up to 3d78d76, so the proof against a59f8f2
covers exactly this commit::

    make unit-equivalence UNIT=ctd_canceller BASE=a59f8f2 EQUIV_THREADS=2
    unit equivalence: PASS ctd_canceller equals its RTL at a59f8f2

It took 6 s on f60b799 (about 8 s on 3d78d76) in mode ``replace``, with the
registers free and every unknown of the reference taken as a don't-care. The
release canceller leaves unknowns at the index of the round bit in the old
scale and in a queue word past the seventh, which it never reads. An earlier
version of the change ended NOT-EQUIVALENT, so the proof was seen to fail.

=====================================================  ==========================================
Check                                                  Result
=====================================================  ==========================================
``make unit-equivalence UNIT=ctd_canceller``           EQUIVALENT, exit 0
random testbench against the release canceller         0 differences over 100,000 and 60,000 cycles
locked bench, three lanes                              pass, search 39,146, transform 1,337
locked bench, two lanes                                pass, search 56,538, transform 1,849
``make compare-transactions`` with writer and picker   12 passed, 0 failed (32 s)
``make compare-transactions`` on f60b799               12 passed, 0 failed (51 s)
=====================================================  ==========================================

The random testbench ran the new and the release canceller side by side. It
found the fault of the earlier version in 9,214 cycles. It is not committed.

Weak points
~~~~~~~~~~~

The release canceller rounds the gain with ``(gain_part >>> shift_k)`` plus
the round bit as an unsigned sum, so the shift is logical. For a negative
component with k = 17 (a gain of 2^31 or more), its G16 differs from the
rounding of the specification. That case cannot arise, because the magnitude
of I is at most 32,768 and the replica mantissa at most 65,535, so the gain
stays below 2^31 and k at most 16. The new RTL keeps the release result (``round_keep``) so
that it stays provably equal.

Mode ``replace`` with free registers is weaker than a proof that pairs every
register. Narrower scale registers (a 17-bit ``sub`` and a 7-bit ``sh``,
about 1,660 um2 more) were tried and not landed, because the proof gave no
answer (exit 2) after 1,252 s.
