Insertion delay at the port registers
-------------------------------------

The final layout of the first full pass (flow of be5ca21) met the 3.5 ns
insertion cap on the mean of ``clk_core`` but not at its port registers. The
sign-off clocks check on that layout read::

    port_skew/func/ss_100C_1v60/clk_core  0.46871 ns (at most 0.5),
        u_det_fifo.out_data[22]$_DFF_P_/CLK at 3.877, mean 3.408

The clock report, run again on that layout with the sign-off run's own
parasitics, found three classes over the cap::

    latest detection port register  3.877 ns (u_det_fifo.out_data[22]$_DFF_P_/CLK)
    latest SRAM clock pin           3.872 ns (u_bbank2.u_macro/clk1)
    latest other port register      3.511 ns (u_regs.g_id[5].code_q[6]$_DFF_P_/CLK)

Cause
~~~~~

The detection port registers sit at the top of the band near x = 2,450 um,
under band tap ``tap_band_7_1``. That tap's branch ran through the outer
split, a ``clkbuf_8`` driving four taps over 800 um (0.636 ns, 0.50 ns edge),
and the tap buffer then drove a long wire to its tree (0.580 ns). The tree
builder gave the tap's 707 sinks five levels, and the output registers sit
behind a copy of their clock gate (0.424 ns). The path was 4.07 ns with the
late derate, 3.88 ns midway between early and late. Across the band the
16 taps held 469 to 853 sinks, and the taps whose trees got a fifth level came
0.4 to 0.6 ns after the rest. The balancing step only delays early taps, so
late taps set the latest registers. The tree builder also hung SRAM clock
pins anywhere from one to seven levels deep in their tap's tree.

The project's clock report had read the layout tool's own extraction, which
writes no coupling capacitance, and showed the mean 0.24 ns under the sign-off
figure (3.172 against 3.408 ns).

Fix
~~~

``flow/cts.tcl``:

* Each group of port registers gets a tap of its own at the group's middle:
  rank 1 (80 registers), rank 2 (80) and the detection port (75 registers
  that drive ``det_*`` or take ``det_ready``). Each tap hangs on its own split
  beside the others, with a relay halfway where the branch is longer than
  800 um, and is padded with delay cells to a little over the mean.
* The band is cut into 8 columns and 3 rows of equal sink counts, so that each
  of the 24 band taps has 434 to 445 sinks. A sink goes to the tap of its
  cell, not to the nearest tap.
* A tap that still comes 0.2 ns or more after the mean has the first level of
  its tree taken out. Eight taps lost a level.
* Each SRAM clock pin that comes late moves up its tap's tree, and an early
  one gets delay cells in front of it (16 moves and 6 delay cells).

The scan reorder had to follow. It now crosses a gap in the arrivals by the
smallest hop, and it moves the last flop of a chain only onto a pin with an
even number of inverters between it and ``scan_out``. Without that, one chain
of the first trial shifted out inverted data (``make scan-shift-final``:
258 of 258 bits wrong).

``scripts/clock_report.tcl`` now reads the hand-off SPEF at ss, which OpenROAD
extracts from the final DEF with the kit's rules and via resistances (see
``tools/README.rst``). On the old layout it gives the sign-off figures to the
picosecond: mean 3.409 against 3.408 ns, latest port register 3.877 against
3.877 ns, farthest port register from the mean 0.468 against 0.469 ns. On a
trial of the new tree the sign-off run read 3.259 ns and 0.301 ns, and the
report 3.259 ns and 0.301 ns. The report judges the mean, the latest register
of each group and the latest SRAM pin against 3.5 ns, and the port register
farthest from the mean against 0.5 ns.

Result
~~~~~~

Figures at ss, midway between early and late, from ``make clock-report`` on
the parasitics that sign-off times with. Before is the layout of be5ca21, after
is the layout of the commit that the closing run names.

==================================  ==========  ==========  =======
Figure                              Before      After       Cap
==================================  ==========  ==========  =======
mean insertion delay                3.409 ns    3.231 ns    3.5 ns
latest pass-through rank            3.491 ns    3.057 ns    3.5 ns
latest detection port register      3.877 ns    3.104 ns    3.5 ns
latest other port register          3.511 ns    3.339 ns    3.5 ns
latest SRAM clock pin               3.872 ns    3.346 ns    3.5 ns
port register farthest from mean    0.468 ns    0.328 ns    0.5 ns
latest register of all              3.877 ns    3.673 ns    none
==================================  ==========  ==========  =======

The "other" port registers are the heads and tails of the scan chains and the
reset synchronizers. The registers away from the ports are not held to the
cap, and the latest of them, in the transform engine, arrives at 3.673 ns.
Every SRAM arrival rests on the SRAM's typical-only Liberty and is an
estimate.
