First route and the clock tree
------------------------------

The first runs to GDS used three lanes and the planned outline of
3,077.86 by 2,053.60 um. They decided the clock tree and the router's
capacity settings.

The stock tree builder gave an insertion delay of 5.4 to 7.3 ns, 26 levels
and 5,075 buffers, against the cap of 3.5 ns. A placed trunk of clkbuf_8
down the centre gap with one copy of each clock gate per trunk tap still
clocked gated flops up to 7.6 ns late. With the gate copies driving their
flops directly from 22 taps the mean fell to 3.43 ns. The timing-driven
builder padded whole taps by up to 1 ns, so the local trees are now built for
balance only, which brought the mean to 3.36 ns and hold before repair from
-1.1 to -0.12 ns. Gate groups of at most 10 flops cut the clock pins over the
150 ps slew limit at the typical corner from 1,983 to about 120.

A trunk of double width and spacing, as the plan draws it, read 3.526 ns once
extracted, over the cap. Double spacing alone read 3.386 ns, so the trunk has
double spacing and default width.

Global routing with capacity adjustments of 0.45, 0.35, 0.1 and 0.1 on met1
to met4 overflowed by 884 tracks around the register file. Adjustments of 0.3
and 0.2 on met1 and met2 brought it to 2, and detailed routing ended with no
violation.

=================================  ========
Figure                             Result
=================================  ========
setup WNS, slow corner             +0.73 ns
hold WNS, fast corner              +0.087 ns
clock_core mean insertion          3.368 ns
hold-fixing cells                  0.24%
placed utilization                 50.1%
router and antenna violations      0
=================================  ========

Not run here: sign-off, KLayout DRC and LVS, IR drop.
