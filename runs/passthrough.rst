Pass-through ranks placed by design
-----------------------------------

In the layout of be5ca21 the placer put rank 1 and rank 2 of ``u_pt`` next to
each other near x = 2,270 to 2,430 um, in the east half. Wirelength along the
bus is the same wherever the ranks stand, and nothing held them. The input
segment then crossed 2.3 mm of the block and the middle segment almost none.

Derivation
~~~~~~~~~~

Each segment has a period of 12.8 ns less the 0.4 ns of uncertainty. The
neighbours take 5.8 ns of the input segment and 6.4 ns of the output segment,
and the middle segment keeps the whole period. With a setup time of about
0.45 ns, a clock-to-output of about 0.75 ns at ss and the ranks clocked about
0.3 ns before the mean that the budgets count from, the segments have about
5.9 ns (input), 11.2 ns (middle) and 5.5 ns (output) for their buffers and
wire. Repeated wire across the band took 1.1 ns/mm at ss in the old layout
(2.65 ns over 2.35 mm of the input segment), so crossing the 3.2 mm block costs
about 3.5 ns. The smallest slack is largest when the input and output
segments are as short as they can be and the middle segment crosses the
block: rank 1 at the west edge and rank 2 at the east edge.

``flow/place.tcl`` now places each bit of rank 1 20 um inside the west edge
and each bit of rank 2 20 um inside the east edge, in the row of its pins,
before global placement, and holds them there (FIRM) for the rest of the
flow. It fails unless it finds all 160 registers.

Result
~~~~~~

``make passthrough-report`` times each segment's worst bit at ss for setup
and at ff for hold, with the hand-off SPEF of each corner. Before is the
layout of be5ca21 timed with the sign-off run's parasitics, after is the
layout of the commit that the closing run names.

======================  ==============  =============  =============  ============
Segment                 Setup before    Setup after    Hold before    Hold after
======================  ==============  =============  =============  ============
``pt_in`` to rank 1     +2.930 ns       +4.960 ns      +0.640 ns      +0.070 ns
rank 1 to rank 2        +10.260 ns      +6.590 ns      +0.140 ns      +0.990 ns
rank 2 to ``pt_out``    +3.620 ns       +4.110 ns      +0.050 ns      +0.200 ns
======================  ==============  =============  =============  ============

The input and output segments now have 4 to 5 ns each, and the middle
segment keeps about 6.5 ns more than a whole crossing needs. Hold at ff stays
positive on every segment. The input segment's +0.07 ns is the smallest: its
path from ``pt_in`` to rank 1 is the port buffer and two hold buffers, and at
ff rank 1 is clocked about 0.07 ns after the register that the zero minimum
input delay counts from.
