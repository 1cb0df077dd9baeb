First whole sign-off
--------------------

The first whole sign-off run read the freeze-outline layout (two lanes,
3,218 by 2,165 um) and took 37 minutes on 8 cores. Its verdict was
SIGNOFF FAIL with 16 checks passed.

==========  ======  =====================================================
Check       Result  Lines of the report
==========  ======  =====================================================
slack       PASS    45 of 45 items; setup +0.995 ns, hold +0.065 ns
drc         PASS    3 of 3 items (density not checked)
lvs         PASS    10 of 10 items (SRAMs as the kit's black boxes)
routing     PASS    5 of 5 items
antenna     PASS    1 of 1 items
placement   PASS    4 of 4 items
grid        PASS    7 of 7 items
coverage    PASS    3 of 3 items
mutants     FAIL    25 of 30 caught, at least 26 needed
equiv, rtl  ERROR   the netlist reader refused ``clock_delay_tap_band_4_0_0``,
                    a wire and a cell of one name
parasitics  FAIL    31 of 83,477 loaded nets without parasitics, all on the
                    clock trunk
electrical  FAIL    3,489 pins over the 0.6 ns slew limit at ss, worst the SCE
                    pins of clock-gate copies at 6.3 ns; 23 pins over their
                    capacitance limit, worst ``scan_in[0]`` at 458 fF
clocks      FAIL    19 of 11,859 clock pins over 150 ps at the typical corner,
                    worst 162 ps
sdc         FAIL    no port budget for the scan ports in func and for any
                    port in shift
record      ERROR   no ``runs/signoff.csv`` yet
goals       OPEN    search and re-search 56,538 cycles against the
                    three-lane figure of 41,000
==========  ======  =====================================================

The name clash also stopped the structure, crossings, gate-level, power and
IR checks, so static IR drop was not measured. The tree stage named each net
after its driving cell. Trunk and delay nets are now named apart
(``clock_trunk_net_*``, ``clock_delay_net_*``).

The slew failures come from the clock-tree stage, which copies each clock gate
to its flops after repair and ties every copy's SCE pin to ``scan_en``. The
sign-off configuration now gives every port a budget in both modes, and four
new bench cases raised the mutants caught to 29 of 30 (see the commit that
added ``lag_edges``, ``guard_edges``, ``band_edges`` and ``fifo_full``).
