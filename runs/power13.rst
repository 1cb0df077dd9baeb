Release 1.3 power recovery
--------------------------

Release 1.3 stops each SRAM port's clock when the port is idle and gates the
bank wrappers' registers, to bring the sign-off workload power under the
85 mW goal. Release 1.2 was measured first, on its own layout, before the RTL
changed.

Release 1.2 measured
~~~~~~~~~~~~~~~~~~~~

Release 1.2 was rebuilt from f834d16 in a folder of its own by the release
run of ``RELEASE=1 make signoff`` (run record "Release 1.2"), and its
``ctd_eco`` sign-off folder was read by ``scripts/power_table.py``. Sign-off
gives 111.55 mW on the workload run at ss (4,640,588 ns). The cells add up
to 79.55 mW, and the stated 4 mW of each macro makes the rest.

==========================  ======  ========  =======
part                         cells  total mW  share %
==========================  ======  ========  =======
SRAM macros (Liberty)            8     34.71    31.1
stated macro power (8 x 4)             32.00    28.7
clock tree                    4512     21.16    19.0
repair and port buffers      20859      7.88     7.1
``u_engine``                  3183      4.99     4.5
logic without hierarchy      48051      4.39     3.9
eight bank wrappers            740      1.85     1.7
every other unit              7070      4.57     4.1
==========================  ======  ========  =======

Every one of the 16 SRAM clock pins toggled in every cycle (362,546 rising
edges each), and the Liberty gives each macro 4.33 to 4.35 mW, about
2.17 mW a clock pin whatever its chip select. By class, clock power was
21.45 mW, sequential 11.12 mW, combinational 12.27 mW and macro 66.71 mW.

Steady state was measured by the same power check over three whole block
periods (819.2 us each) from the first search start, the ``clk_core`` edge at
1,671,264 ns that raises the sequencer's busy output. A fourth period would
end after the run. ``signoff/ctd_steady.toml`` holds the window. On release
1.2 it gave 117.52 mW (clock 22.03, sequential 12.96, combinational 15.80,
macro 66.73 mW), with 192,000 edges on every SRAM clock pin in the window.
The steady figure lies above the workload figure because the two priming
blocks before the first search hold the engine idle.

``make load-counts`` counted, over the workload run of release 1.2's RTL
with the counter clear (f354b60), the cycles in which each SRAM port samples
an active select and in which each register bank takes a new value. The
banks were taken from release 1.2's placed layout (``LOAD_DB``), which holds
the same register names: 656 banks and 11,433 bits.

============================  ==================  ==================
wrappers                      port 0 writes       port 1 reads
============================  ==================  ==================
``u_bbank0`` to ``u_bbank3``  2,512 to 2,768      4,048 (1.1%)
                              (0.7 to 0.8%)
``u_xbank0`` to ``u_xbank3``  133,120 (36.7%)     131,080 (36.2%)
============================  ==================  ==================

The buffer banks are written once a sample and read during the forward
transforms and the cancellation. The working banks are busy through every
transform, 36 to 37% of the cycles, and idle the rest. The wrappers' address
and data registers loaded a new value in 3.6% (buffer banks' write group) to
39% of the cycles, and their read-data registers in 1.1% (buffer banks) and
38.6% (working banks), so each group idles most of the run.

Of the 2,462 register bits on a free clock, most belong to the pass-through
ranks (160 bits, loading every cycle), the synchronizers, the handshake and
port registers and the wrappers. The idle ones outside those are small
banks in the register file, the decoder and the picker (for example
``u_dec.track_first``, 128 bits loaded in 0.001% of the cycles), which
together hold under 1,000 bits. They are candidates for further gates under
the rule of the design review (R20), after the SRAM and wrapper gates.

The read pins and their capture registers were measured on release 1.2's
routed layout by the clock report at ss. Six of the eight read pins
(``clk1``) arrived after some of their capture registers, and the lags ran
from -0.286 to +0.439 ns (``u_xbank3``). The largest, 0.439 ns, is the bound
that release 1.3 keeps.
