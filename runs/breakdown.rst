Area by unit at three lanes
---------------------------

The release RTL (a59f8f2, the RTL of release 1.0) with ``LANES = 3`` places
at 45.6% utilization, over the 45% target. ``make utilization`` on the
detailed placement of the release flow printed::

    utilization: 875994 um2 of cells and taps and 2276308 um2 of macros in a core of 6908906 um2
    FIGURE utilization_pct 45.6
    FAIL utilization 45.6% is over the 45% target

The core and the macros are fixed, so at 45.0% the cells and taps may take
0.45 x 6,908,906 - 2,276,308 = 832,700 um2, and 43,300 um2 of placed cell
area must be recovered. Taps take 76,015 um2 of the placement, the 12,334
scan flops 331,755 um2, buffers and inverters 130,927 um2 and the other logic
337,297 um2 (counted from the DEF of the detailed placement). Without the
taps, the placement is 1.32 times the area of the flat synthesis (607,148
um2 of standard cells, 63,651 cells). If the cells removed carry that
average overhead, about 33,000 um2 of synthesis area must go. That ratio is
an average and was not measured on a change.

You can see where the area is with ``make breakdown LANES=3
BREAKDOWN_DIR=build/breakdown3``, which synthesizes the design with every
module kept and writes the tables below into
``build/breakdown3/area_by_unit.rst``. It gave 64,481 cells, 12,366 of them registers, and 614,225 um2 of standard
cells beside the 2,276,308 um2 of the eight SRAM macros. Because no logic is
shared across module borders, that is 7,077 um2 (1.2%) above the flat
synthesis. Its summary line gives 64,481 cells, 12,366 registers, an area of
2,890,533 um2 with the macros, and the 12.8 ns clock met with 0.03 ns to spare.

Units
~~~~~

Each unit of ``rtl/ctd.sv`` is given with its submodules. Cells and area are
those of standard cells, so the SRAM banks count their wrapper logic only.

=================  =========  =========  =======  ======  =========  ======
Unit               Instances  Own cells  Own um2  Cells   um2        Flops
=================  =========  =========  =======  ======  =========  ======
ctd_engine         1          12,438     113,354  27,736  237,844    3,211
ctd_peak_picker    1          10,999     102,969  12,297  120,528    2,433
ctd_regs           1          5,213      71,001   5,318   73,128     2,634
ctd_buffer_writer  1          5,781      50,876   5,789   51,036     912
ctd_canceller      1          5,623      43,970   6,143   50,581     851
ctd_id_decoder     1          2,343      21,476   2,343   21,476     460
ctd_det_fifo       1          144        1,988    1,043   14,062     524
ctd_sram_bank      8          693        13,654   693     13,654     672
ctd (top level)    1          1,811      13,027   1,811   13,027     0
ctd_sample_fifo    1          525        7,236    561     8,097      300
ctd_sequencer      1          385        4,676    385     4,676      119
ctd_passthrough    1          160        3,203    160     3,203      160
ctd_apb_bridge     1          178        2,596    183     2,721      84
ctd_reset_sync     3          11         191      11      191        6
logic total                                       64,473  614,225    12,366
SRAM macros        8                              8       2,276,308
=================  =========  =========  =======  ======  =========  ======

The top level's own logic is the selection of the replica entry from the
register table (``rep_word``), which feeds the engine, the picker and the
canceller.

Against the plan
~~~~~~~~~~~~~~~~

The plan of the specification (section "Cells and area") counts cells by
function, so the engine's parts are shared out among its rows. The lanes are
the three ``ctd_cmul`` with the lane coefficient and operand registers. The
bank interfaces are the eight ``ctd_sram_bank`` wrappers with the engine's
read rotation, pre-shift and write path. The replica table select at the top
is counted with the registers.

=============================================================  ======  =======  ======  =======  =======
Plan row                                                       Cells   Planned  Flops   Planned  um2
=============================================================  ======  =======  ======  =======  =======
3 complex multiply lanes                                       11,587  12,000   1,249   900      103,553
taper scale stages in the lanes                                3,595   2,000    147     150      29,294
butterfly, block floating point, address generator, sequencer  5,140   5,000    1,067   800      49,530
3 sine tables                                                  2,510   2,700    195     0        16,663
replica oscillator                                             2,966   2,500    376     300      24,137
8 SRAM bank interfaces                                         3,016   1,500    968     700      32,997
peak picker                                                    12,297  3,500    2,433   400      120,528
canceller                                                      6,143   1,200    851     200      50,581
ID decoder                                                     2,343   1,500    460     200      21,476
sample FIFO and writer                                         6,350   600      1,212   300      59,133
APB bridge and registers                                       7,312   5,000    2,718   2,000    88,876
detection FIFO                                                 1,043   900      524     520      14,062
pass-through, clock gates, synchronizers                       171     600      166     200      3,395
total                                                          64,473  39,000   12,366  6,670    614,225
=============================================================  ======  =======  ======  =======  =======

The lanes, the sine tables and the butterfly group are near their plan. The
largest excesses are the peak picker (8,800 cells over), the writer with the
sample FIFO (5,750), the canceller (4,940), the registers (2,300), the taper
stages (1,600) and the bank interfaces (1,500).

Parts of the engine
~~~~~~~~~~~~~~~~~~~

The engine's submodules are taken from the report. Its own logic (113,354
um2) has no modules, so its parts are an attribution and not a synthesis of
their own. ``tools/area_by_unit.py`` puts every register, submodule input
and output port of ``ctd_engine`` into a part by its name. Each
combinational cell is followed forward through combinational cells to the
registers, submodule inputs and ports that it feeds, and its area is shared
among the parts in proportion to the bits it reaches in each. "Shared" is
the area in um2 of cells that feed more than one part, where the split is
least certain. Cells are shared out the same way.

===========================  ============================================================  ======  =====  ======  =======
Part                         Registers or instances                                        Cells   Flops  Shared  um2
===========================  ============================================================  ======  =====  ======  =======
3 ctd_cmul                   ``g_lane[*].u_cmul``                                          7,379   510            64,187
ctd_replica_osc              ``u_osc``                                                     2,966   376            24,137
3 ctd_sine_table             ``g_lane[*].u_table``                                         2,510   195            16,663
ctd_butterfly                ``u_butterfly``                                               1,848   136            13,419
ctd_engine_agu               ``u_agu`` with its schedule and read bank map                 442     156            5,160
3 ctd_lane_schedule          coefficient, select and output taps                           90      0              515
ctd_bank_map                 ``u_write_map``                                               61      0              369
2 ctd_clock_gate             ``u_pipe_gate``, ``u_osc_gate``                               2       0              40
taper stages                 ``scaled_*_q``, ``g_taper_shared``                            3,595   147    21      29,294
lane operands                ``slot_a_*``, ``slot_b_*``, ``operand_*``                     2,509   403    5,953   23,237
lane coefficients            ``index_*``, ``weight_*``, ``coef_*``, table inputs           1,699   336    43      16,129
product hold and join        ``hold_*``, ``bypass_q``, butterfly inputs                    1,132   256    610     10,853
bank write interface         ``x_wr_*``, write bank map inputs                             1,279   168    2,804   10,664
read rotation and pre-shift  ``pre_re_q``, ``pre_im_q``                                    984     128    5,709   8,309
block floating point         ``magnitude_*``, ``peak_run_q``, ``shift_q``, ``exponent_q``  811     136    30      7,443
                             ``win_peak_q``, ``fwd_exp``, ``spec_peak``
lag output                   ``lag*``                                                      232     106    19      3,250
tags and control             ``tag_*``, ``busy_q``, ``chirp_*_q``, submodule controls      198     158    21      4,173
ctd_engine                                                                                 27,736  3,211          237,844
===========================  ============================================================  ======  =====  ======  =======

The read rotation and the operand slots share the pre-shift, because
``slot_a`` takes the pre-shifted words in the inverse passes. The largest
register groups with the logic that feeds them are ``scaled_cos_q`` and
``scaled_sin_q`` (13,839 and 13,745 um2, of which 12,818 and 12,724 um2 are
logic), ``x_wr_data`` (9,687 um2), ``slot_a_im_q`` and ``slot_a_re_q``
(5,833 and 5,160 um2) and ``operand_sum_q`` (5,726 um2).

The four taper multipliers lie on the latest path of the whole synthesis,
which runs from ``u_engine/g_lane[0].u_table/sin_value[2]`` to
``u_engine/g_lane[0].scaled_sin_q[16]``, so they are built for
speed. Of the engine's 1,838 own flops, 532 have an enable. Synthesis may
not use the library's enable flops, so each takes a flop and a feedback
multiplexer. A multiplexer that takes the flop's own output directly was
found at 427 of them (3,744 um2 in the engine, 16,542 um2 in all modules).

Not checked
~~~~~~~~~~~

The hierarchical run writes ``timing.rpt`` with ``wns -3.3164``, although its
summary line says the clock is met. That run serves for area only and was
not timed further. The utilization figures come from the release flow at
three lanes and were not made again for this record.
