Release 1.1 closing run
-----------------------

The three-lane grade was laid out in the released outline with the flow of
release 1.0 unchanged. ``RECORD=1 make signoff`` ran on a clean clone of
79323d7 in the project's working area with an empty build folder. All 14
steps passed in 55 minutes, and the sign-off run wrote the figures of
``runs/signoff.csv``::

    signoff_all: sign-off verdict: SIGNOFF PASS ctd: 30 passed; not applicable: frozen, levels, faults, record
    signoff_all: 0 of 14 steps failed

No report gave a reason to change the flow. Two earlier layouts of the grade
had shown where its margins are thin. The release RTL at three lanes (trial
run) missed shift-mode setup at ss by 0.092 ns from ``smp_valid`` to a copy
of a sample FIFO clock gate, through a slow ``or3_1``. It was +0.675 ns in
shift at ss in the closing run. An intermediate RTL of the area work had a
``clk_core`` tree net under band tap 1_2 at 0.6011 ns of slew against the
0.6 ns limit. No pin is over the limit in the closing run. Both were
outcomes of placement, so the flow was left as it stands.

===========================================  ==============================  ==============================
Figure                                       release 1.0 (two lanes)         release 1.1 closing run
===========================================  ==============================  ==============================
setup, func at ss, tt, ff                    +1.040, +4.430, +4.826 ns       +0.785, +4.227, +4.690 ns
setup, shift at ss, tt, ff                   +0.915, +2.682, +3.381 ns       +0.675, +2.538, +3.267 ns
hold, func at ss, tt, ff                     +0.304, +0.134, +0.077 ns       +0.321, +0.145, +0.074 ns
hold, shift at ss, tt, ff                    +0.356, +0.173, +0.082 ns       +0.331, +0.156, +0.074 ns
clk_core insertion at ss, mean               3.231 ns                        3.291 ns
latest pass-through rank                     3.057 ns                        3.088 ns
latest detection port register               3.104 ns                        3.127 ns
latest other port register                   3.339 ns                        3.337 ns
latest SRAM clock pin (estimate)             3.346 ns                        3.395 ns
port register farthest from the mean         0.328 ns                        0.274 ns
pass-through setup at ss: in, middle, out    +4.96, +6.59, +4.11 ns          +3.88, +6.35, +4.58 ns
pass-through hold at ff: in, middle, out     +0.07, +0.99, +0.20 ns          +0.28, +1.08, +0.18 ns
hold-fixing cells                            0.24%                           0.29%
placed utilization                           44.8%                           44.9%
static IR drop, VGND and VPWR (estimate)     0.072%, 0.063%                  0.072%, 0.063%
power on the workload (estimate)             115.66 mW                       111.54 mW
withdrawn cells in netlist, DEF and GDS      0                               0
scan shift, chains                           8 of 8                          8 of 8
===========================================  ==============================  ==============================

The insertion figures come from ``make clock-report`` on the hand-off SPEF.
The latest SRAM clock pin keeps 0.105 ns to the 3.5 ns cap, the smallest
margin of the caps. The sign-off mean of ``clk_core`` at ss is 3.2907 ns.

The first pass-through segment's hold at ff is +0.28 ns, against +0.07 ns
in release 1.0. It is held by the hold repair's delay cell on each
``pt_in`` bit. On the worst bit (``pt_in[34]``) the data leaves the port at
the mean clock arrival of 1.081 ns, passes the input buffer (0.042 ns) and a
``dlygate4sd3_1`` (0.347 ns), and reaches rank 1 at 1.480 ns, while rank 1
is clocked at 1.186 ns and needs 1.196 ns with the uncertainty and its hold
time. Without the delay cell the bit would miss hold by about 0.06 ns, so the
margin rests on that cell and on the tap of the west port registers, which
``flow/cts.tcl`` places for the insertion cap.

The hand-off views were made again (``make views``), and the LEF abstract
was compared with release 1.0's by ``make compare-lef``: outline, every pin
and the met5 rails are equal. The pins' antenna figures differ, since new
logic lies behind them. The read-in test passed at ss (setup +7.379 ns,
hold +0.759 ns) and ff (+10.784 ns, +0.204 ns), with the models within
0.0062 ns of the flat block.

The bench took 36.3 s in this run. Two design mutants survived: the
equivalent one of release 1.0 (``rtl/ctd_peak_picker.sv`` line 85) and
``g_slot[3].w_e_q[3]`` stuck at 1, which no case could see. The case
``low_exponent`` was added after this run for it, and a mutants run with it
listed the first survivor only. The RTL check rests 591 of 34,926 compare
points on random cycles.
