================================================
Chirp-tag correlation detector integration notes
================================================

``ctd`` is handed to the chip as a hard block. It is closed flat on
``sky130_fd_sc_hd`` with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
inside, and it is 3,218.16 by 2,165.12 µm. This guide tells you how to read
its views, place it, feed it power and clocks, and time it in your chip. The
ports and their behaviour are specified in *Chirp-tag correlation detector
interface*, and the function in *Chirp-tag correlation detector
specification*.

Release 1.7 is a new layout of new RTL, in the outline, pins and rails of
releases 1.0 to 1.6. Its RTL adds the replica start phase ``PHASE`` in word 7
of each ``REPLICA`` entry, holds the APB response error through a core reset,
and carries ``STATUS.lost``, which release 1.5 made in metal. Release 1.6 is
release 1.5's layout unchanged, signed off with a testbench whose power-up
gives every reset a falling edge. Release 1.5 is release 1.4's layout with
``STATUS.lost`` added in metal alone, from the spare cells that release 1.4
placed. Release 1.4 is a new layout of release 1.3 with those spare cells,
and release 1.3 gated the SRAM ports' clocks for power. Unless a section
names another release, the figures that depend on the layout are release
1.7's (run record "Release 1.7 layout"). Sections
`Changes from release 1.3`_, `Changes from release 1.4`_,
`Changes from release 1.5`_ and `Changes from release 1.6`_ list what you
must take into your chip when you move to release 1.4, 1.5, 1.6 or 1.7.

Views
=====

``make handoff`` writes every view into the hand-off folder (``build/handoff``)
from the final layout. ``make views`` copies five of them into ``views/``,
where they are committed. Every full sign-off run builds the hand-off again and
proves that the committed views equal the new ones.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - view
     - content
     - committed
   * - ``ctd.lef``
     - LEF abstract: outline, pins and obstructions
     - yes
   * - ``ctd_ss_100C_1v60.lib``
     - timing model at ss, 1.60 V, 100 °C, functional mode
     - yes
   * - ``ctd_ff_n40C_1v95.lib``
     - timing model at ff, 1.95 V, -40 °C, functional mode
     - yes
   * - ``ctd_func.sdc``, ``ctd_shift.sdc``
     - the block's constraints of each mode, with the port budgets resolved
       against the layout's registers
     - yes
   * - ``ctd.gds``
     - layout, with the kit's cells and macros merged in
     - no
   * - ``ctd.v``
     - final netlist
     - no
   * - ``ctd_ss_100C_1v60.spef``, ``ctd_ff_n40C_1v95.spef``
     - parasitics of the routed block at each corner
     - no
   * - ``cell_list.py`` and ``cells/``
     - the script that applies the restricted cell list, and its lists
     - no

LEF abstract
------------

The abstract is a ``CLASS BLOCK`` macro named ``ctd`` with its origin at the
lower left corner. The pins stand in the order of the module header, each bus
from its left index, with ``VPWR`` and ``VGND`` last. The abstract obstructs
both wells and li1 to met4 over the whole outline, and it leaves met5 open
except for the supply rails. Each signal pin carries the antenna gate and
metal areas of the block's side, and your router's antenna repair must read
them.

Timing models
-------------

Each model holds one cell, ``ctd``, and was written with only its own corner
loaded, so the fast model carries the fast clock-to-output times. The models
are written from the routed layout and its extracted parasitics in the
functional mode, with ``scan_en`` and ``test_mode`` at 0 and no driving cell
on the inputs.

* Setup and hold at an input are given against the block's clock pin. They
  already hold the block's clock tree and its derates (5% on cells and wires,
  10% on the SRAM macros).
* Clock-to-output arcs and the ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs of the clock pins are nominal. Apply your
  chip's derate to the ``ctd`` instance as to every other cell
  (``set_timing_derate -cell_delay``), but do not derate its checks. With 5%
  on the model, its port figures equal the flat block's (section
  `What was checked`_).
* Each clock-to-output arc appears twice. The group with
  ``sdf_cond : "1'b1"`` holds the early times and the other the late times.
* Time the block with propagated clocks. In ideal clock mode the timer takes
  the model's clock tree as ideal, and every figure moves by the tree's delay.

Constraints
-----------

The two SDC files are the block's own constraints as the block was timed.
Their port delays are given with ``-reference_pin`` at a register of the
block whose clock arrival is the mean, so they name internal pins. Use them
only to time the block flat with its netlist and SPEF.


Outline and pins
================

The outline is 3,218.16 µm from west to east and 2,165.12 µm from south to
north. Signal pins stand on three edges, and the south edge has none.
Positions are pin centres from the block's origin, across the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 10 54

   * - edge
     - layer
     - pin size
     - pitch
     - pins and positions
   * - west
     - met3
     - 0.8 x 0.3 µm
     - 2.72 µm
     - ``clk_smp`` 840.14, ``rst_smp_n`` 842.86, ``smp_valid`` 845.58,
       ``smp_i[0]`` to ``[15]`` 848.30 to 889.10, ``smp_q[0]`` to ``[15]``
       891.82 to 932.62, ``pt_in[0]`` to ``[79]`` 975.46 to 1,190.34
   * - east
     - met3
     - 0.8 x 0.3 µm
     - 2.72 µm
     - ``pt_out[0]`` to ``[79]`` 975.46 to 1,190.34, each at the height of
       its ``pt_in`` bit
   * - north
     - met2
     - 0.14 x 0.49 µm
     - 0.92 µm
     - ``clk_apb`` 763.37, ``rst_apb_n``, the APB pins 765.21 to 838.81;
       ``scan_en`` 1,600.57, ``test_mode``, ``scan_in``, ``clk_core``
       1,609.77, ``rst_core_n``, ``scan_out`` to 1,618.05; ``det_valid``
       2,387.63, ``det_ready``, ``det_data[0]`` to ``[63]`` to 2,447.43

The block routes its signals on met1 to met4. Its pins lie on the kit's
tracks counted from its own origin (met3 at 0.34 + n x 0.68 µm, met2 at
0.23 + n x 0.46 µm). Place the origin on a multiple of 0.46 µm in x and
2.72 µm in y, so that the pins stay on your tracks and the rows beside the
block line up with its own.


Power
=====

The supplies are ``VPWR`` and ``VGND``. The block's only met5 shapes are its
supply rails, which run west to east across the whole block and over the
macros. They are the block's supply pins, and your met5 rails must land on
them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 26 20

   * - net
     - width
     - pitch of each net
     - centre of the first rail above the south edge
     - rails
   * - ``VPWR``
     - 3.2 µm
     - 54.4 µm
     - 17.44 µm
     - 40
   * - ``VGND``
     - 3.2 µm
     - 54.4 µm
     - 44.64 µm
     - 39

Every rail runs from 5.52 µm to 3,212.64 µm from the west edge. These figures
are open until they are confirmed against the chip's rail plan.

The static drop of the block and that of the chip's rails add, and the
requirements allow 3% on each rail. The block takes 2.5% of 1.60 V (40 mV)
from its met5 pins down, at the slow corner with 4 mW for each macro. Your
rails may drop at most 0.5% (8 mV) up to the block's rails. The release 1.7
closing run measured 0.69 mV (0.043%) at the worst supply on the workload.
It is an estimate, because it rests on the macros' typical-only Liberty and
the stated 4 mW.


Clocks
======

The three clocks are asynchronous to each other in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 12 22 22

   * - clock
     - pin
     - functional
     - shift
     - insertion at ss, mean (earliest, latest)
     - insertion at ff, mean (earliest, latest)
   * - ``clk_core``
     - north
     - 12.8 ns
     - 50 ns
     - 3.093 ns (2.716, 3.485)
     - 1.108 ns (0.981, 1.241)
   * - ``clk_smp``
     - west
     - 100 ns
     - 50 ns
     - 2.932 ns (2.795, 2.996)
     - 1.036 ns (1.001, 1.054)
   * - ``clk_apb``
     - north
     - 40 ns
     - 50 ns
     - 0.670 ns (0.658, 0.682)
     - 0.251 ns (0.246, 0.257)

The mean is taken over every rising-edge register of the clock in the block,
without the macros and clock gates, on the routed block with its extracted
parasitics, each register's arrival taken midway between its early and late
arrival under the block's 5% derate. This is the arrival that the port
budgets count from. The insertion cap of 3.5 ns is read at the late arrival
(table below). The earliest and latest figures are the models' clock tree
arcs. ``make readin`` prints all of them for each corner, and the figures
above are those of the release 1.7 layout.

The port budgets count from the mean. Balance your tree so that the flops
that talk to the block see the clock one mean insertion delay after the
block's clock pin. At ``clk_core`` the insertion delay must stay within
3.5 ns at the slow corner at the block's port registers, and no port
register may lie more than 0.5 ns from the mean. The block's figures at ss
are these (*Chirp-tag correlation detector specification*, section Clock
insertion; release 1.7 layout, ``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``clk_core`` at ss
     - value
     - limit
     - to spare
   * - mean insertion delay
     - 3.240 ns
     - 3.5 ns
     - 0.260 ns
   * - latest pass-through rank
     - 2.924 ns
     - 3.5 ns
     - 0.576 ns
   * - latest detection port register
     - 3.250 ns
     - 3.5 ns
     - 0.250 ns
   * - latest other port register (scan ends, reset synchronizers)
     - 3.375 ns
     - 3.5 ns
     - 0.125 ns
   * - latest SRAM clock pin, estimate
     - 3.426 ns
     - 3.5 ns
     - 0.074 ns
   * - port register farthest from the mean
     - 0.327 ns
     - 0.5 ns
     - 0.173 ns


Port budgets
============

These are the budgets that the neighbours were given. They hold at the slow
corner in both modes and count from the mean clock arrival inside the block.
The minimum delays are 0, a ``sky130_fd_sc_hd__buf_4`` drives each input, and
each output sees 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - ``clk_smp``
     - 45 ns
     -
   * - ``pt_in``, ``pt_out``
     - ``clk_core``
     - 5.8 ns
     - 6.4 ns
   * - ``det_ready``, ``det_valid``, ``det_data``
     - ``clk_core``
     - 4.5 ns
     - 4.5 ns
   * - APB inputs and outputs
     - ``clk_apb``
     - 16 ns
     - 18 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - clock of the chain
     - 1 ns
     - 1 ns
   * - ``scan_in``, ``scan_out``, shift mode
     - clock of the chain
     - 10 ns
     - 10 ns

The pass-through has a latency of exactly two ``clk_core`` cycles.


Resets
======

``rst_core_n``, ``rst_smp_n`` and ``rst_apb_n`` are asserted low and
asynchronously, and each is released through a two-stage synchronizer in its
own domain. Each must stay asserted for at least 600 ns with all three clocks
running. The resets may be asserted and released in any order. From 600 ns
after the last one rises, every port works normally.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``rst_core_n``
     - The search is abandoned, the control registers, counters and ID table
       valid bits are cleared, and the detection FIFO is emptied with
       ``det_valid`` at 0. Samples are dropped, and APB accesses end with
       ``apb_pslverr`` until the core is out of reset. The replica and ID
       codes are kept.
   * - ``rst_smp_n``
     - The sample FIFO empties and samples are dropped. Detection goes on,
       and later sample times lag by the samples lost.
   * - ``rst_apb_n``
     - ``apb_pready`` is 0 and an access in flight is abandoned. Detection
       goes on.

The pass-through has no reset and runs on through every reset.

Each reset acts as a level on the cells, so registers behind clock gates that
stay closed through the reset are set as well. A chip simulation that starts
the block from random register values in two states must give each internal
reset a falling edge, because the simulator applies an asynchronous reset at
its edge. Hold ``test_mode`` at 1, take the three resets high and then low
before the first clock edge, and return ``test_mode`` to 0. A four-state
simulator that takes a change from unknown to 0 as a falling edge needs no
such sequence.


Scan
====

Every flop of the block is a scan flop, in eight chains, except the 56 spare
flops, two in each spare group (section `Spare cells`_), which join no chain
until a change uses them. No chain mixes clocks. The lengths are those of the
release 1.7 layout (``make global-place``):

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chain
     - clock
     - length
   * - 0 to 5
     - ``clk_core``
     - 1,867 flops in chains 0, 2, 3 and 5, 1,868 in chains 1 and 4
   * - 6
     - ``clk_smp``
     - 280 flops
   * - 7
     - ``clk_apb``
     - 86 flops

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. In shift mode you
hold ``scan_en`` and ``test_mode`` at 1 and run every clock at 20 MHz
(50 ns). ``test_mode`` makes every reset synchronizer pass its reset pin
through, and ``scan_en`` enables every clock gate and holds the SRAM chip
selects off, so the memories keep their contents.

Shift mode is not modelled. The models hold the functional mode only, in
which the scan ports carry the 1 ns budgets. Time shift mode at the chip
against the shift budgets above (10 ns at the scan ports at 50 ns, minimum
delay 0), which the block was closed for, or time the block flat in shift
mode with its netlist, SPEF and ``ctd_shift.sdc``.


Spare cells
===========

The block holds 28 groups of spare cells for a later change of function in
met1 to met4 and their vias alone (*Chirp-tag correlation detector
specification*, section Spare cells). Each group has two ``sdfrtp_1``, one
``sdlclkp_4``, four ``inv_2``, two ``nand2_1``, two ``nor2_1``, one each of
``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1`` and ``xor2_1``,
two ``buf_4`` and one ``conb_1``: 20 cells, 176.4 µm², in two rows 35 to
47 µm wide. The 28 groups hold 560 cells of 4,939.7 µm². The instances are
named ``spare_gNN_ROLE`` (``flop0``, ``flop1``, ``gate``, ``inv0`` to
``inv3``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``and``, ``or``, ``aoi``,
``oai``, ``mux``, ``xor``, ``buf0``, ``buf1``, ``tie``), and the tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``. Every input is on the group's tie net
(``RESET_B`` high, all else low), no output drives a net, and the flops join
no scan chain, so the spares do nothing until a change uses them. Nothing at
the ports changes.

A change that uses a spare flop clocks it through its group's spare gate.
The gate's clock pin joins by metal the nearest net of that clock that drives
clock-gate copies (for ``clk_apb``, which has no clock gates, the nearest
net that drives its registers), and the flop joins the nearest scan chain of
that clock by metal. The spare report of the routed layout
(``make spare-report``, ``build/flow/spare_report.tsv``) lists, for each
group and clock, that net, the stub length and the stub's estimated effect
on the net's slew and on the SRAM clock pins and port registers behind it at
ss. In the release 1.7 layout every group serves ``clk_core`` within the
0.6 ns slew limit and the 3.5 ns insertion cap, four serve ``clk_smp`` and
four serve ``clk_apb``. The farthest register of the control units is
386.8 µm (Manhattan) from a spare flop (peak picker; register file
228.8 µm, ID decoder 232.2 µm, APB bridge 251.9 µm, canceller 262.8 µm,
sequencer 262.9 µm).

Where the groups stand in the release 1.7 layout (lower-left corner of each
group's box; free tracks summed over the global route's cells under the
group, from the spare report):

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - group
     - placed by
     - lower left, µm
     - free tracks met1/2/3/4
     - clocks served
   * - ``spare_g00``
     - north channel
     - 983.0, 2086.2
     - 106/135/94/74
     - core, apb
   * - ``spare_g01``
     - north channel
     - 1119.6, 2097.1
     - 109/136/87/74
     - core, apb
   * - ``spare_g02``
     - north channel
     - 1256.3, 2086.2
     - 109/130/92/70
     - core, apb
   * - ``spare_g03``
     - north channel
     - 1392.9, 2086.2
     - 127/151/110/80
     - core, apb
   * - ``spare_g04``
     - north channel
     - 1791.2, 2086.2
     - 143/171/131/92
     - core
   * - ``spare_g05``
     - north channel
     - 1927.9, 2086.2
     - 143/175/122/94
     - core
   * - ``spare_g06``
     - north channel
     - 2064.5, 2086.2
     - 143/174/128/92
     - core
   * - ``spare_g07``
     - north channel
     - 2201.1, 2086.2
     - 109/135/99/72
     - core
   * - ``spare_g08``
     - south channel
     - 1187.7, 76.2
     - 51/64/44/34
     - core
   * - ``spare_g09``
     - south channel
     - 1995.9, 76.2
     - 67/88/58/47
     - core
   * - ``spare_g10``
     - register file
     - 780.2, 1406.2
     - 51/44/42/30
     - core
   * - ``spare_g11``
     - register file
     - 933.3, 1496.0
     - 24/20/21/23
     - core
   * - ``spare_g12``
     - register file
     - 1160.1, 1506.9
     - 6/24/16/25
     - core
   * - ``spare_g13``
     - register file
     - 1076.9, 1332.8
     - 13/2/6/4
     - core, smp
   * - ``spare_g14``
     - register file
     - 1272.4, 1283.8
     - 24/9/19/13
     - core, smp
   * - ``spare_g15``
     - register file
     - 1441.2, 1496.0
     - 49/67/33/52
     - core, smp
   * - ``spare_g16``
     - peak picker
     - 1884.2, 826.9
     - 97/73/50/48
     - core
   * - ``spare_g17``
     - peak picker
     - 2186.4, 1207.7
     - 60/63/50/30
     - core
   * - ``spare_g18``
     - ID decoder
     - 2174.4, 1433.4
     - 61/106/38/65
     - core
   * - ``spare_g19``
     - ID decoder
     - 2275.2, 1496.0
     - 98/132/78/88
     - core
   * - ``spare_g20``
     - ID decoder
     - 2352.0, 1373.6
     - 48/45/37/25
     - core
   * - ``spare_g21``
     - sequencer
     - 1557.1, 1457.9
     - 87/94/52/71
     - core, smp
   * - ``spare_g22``
     - sequencer
     - 2184.1, 1365.4
     - 78/71/50/40
     - core
   * - ``spare_g23``
     - canceller
     - 1680.4, 1493.3
     - 54/80/41/62
     - core
   * - ``spare_g24``
     - canceller
     - 1762.7, 954.7
     - 96/91/76/66
     - core
   * - ``spare_g25``
     - canceller
     - 2030.4, 922.1
     - 77/36/47/35
     - core
   * - ``spare_g26``
     - buffer writer
     - 1778.4, 1283.8
     - 52/44/42/29
     - core
   * - ``spare_g27``
     - detection FIFO
     - 2396.6, 1490.6
     - 37/31/27/22
     - core


Keep-outs and halos
===================

* Keep your cells 5 µm from every edge of the block. A cell's rails and
  wells reach past its outline, and the block obstructs both wells and li1
  to met4 up to its edge. In the read-in test a cell in the row that touches
  the north edge shorted against the block's obstruction on li1 and met1.
* Route nothing on met1 to met4 over the block. Reach each pin straight from
  outside on its own layer.
* Put only your supply rails on met5 over the block. The block's parasitics
  were extracted with nothing above its met4 but those rails.


Restricted cell list
====================

The fab withdraws some cells of ``sky130_fd_sc_hd`` (*Chirp-tag correlation
detector specification*, section Restricted cell list). The block's netlist
and GDS hold none of them, which ``make handoff`` checks on the hand-off
copies. To apply the same list in your flow:

#. Write the lists from your installed kit with
   ``python3 cell_list.py write --out DIR``. The script reads the kit's
   Liberty and LEF under ``PDK_ROOT`` and changes none of the kit's files.
#. Give ``DIR/dont_use_synthesis.txt`` to synthesis and
   ``DIR/dont_use_repair.txt`` to every placement and repair step
   (``set_dont_use``). Take the tree, hold, fill, tap, tie and antenna cells
   from the ``allowed_*.txt`` list of each.
#. Before tape-out, check your netlist, DEF and GDS with
   ``python3 cell_list.py check --dont-use DIR/dont_use.txt FILES``. It
   counts the withdrawn cells in each file and fails on any.


Estimates
=========

The SRAM macros have a Liberty at the typical corner only (25 °C, 1.8 V), and
the block uses it at both corners with a 10% derate. Every timing figure of a
path through a macro is therefore an estimate. In the models this touches the
internal paths, and so the ``minimum_period`` of ``clk_core``. The port paths
that the read-in test compares do not pass through a macro. The block's share
of the static drop rests on the stated 4 mW for each macro and is an estimate
too.


Read-in test
============

``make readin`` does what you will do with the views. A test top instantiates
``ctd`` as a hard macro at the origin of a die 55.2 µm wider on the west and
east and 54.4 µm taller on the south and north. Every block port is
connected. A sample of 22 ports on the three edges (the sample port and
``pt_in`` on the west, ``pt_out`` on the east, APB and detection on the
north) is driven by a ``sky130_fd_sc_hd__dfxtp_1`` and a ``buf_4``, or
received by a ``buf_2`` and a ``dfxtp_1``, which stand for the neighbours. The
other ports go straight to the die edge.

For each corner the test reads the kit's technology and cell LEF, the block's
LEF and Liberty, and the test top. It places the block with the 5 µm halo,
lays met5 rails over the block at the width, pitch and centres of section
`Power`_, joins ``VPWR`` and ``VGND`` to them, and routes every net on met1
to met4. It then
times the test top with the chip's derate of 5%, the neighbours' flops
balanced to the block's mean insertion delay, and the uncertainty of the
block's own constraints. A corner passes when all of these hold:

* no error, and no warning except one that the test explains,
* every block port on a net and routed, with no router violation,
* every block rail under a chip rail of its own net and none under the other
  net, and each supply grid joined,
* setup and hold met on every sampled path, with the neighbours' part of each
  path within its budget,
* each port figure of the model within 0.02 ns of the flat block's. The
  figures are setup and hold at every input of the sample port, ``pt_in``,
  ``det_ready`` and APB, and clock-to-output at every output of ``pt_out``,
  detection and APB. The flat block is the routed netlist with its hand-off
  SPEF at the same corner, timed in a run of its own.

``make readin-faults`` runs the ss corner on two bad inputs, and passes only
when the test fails on each for the right reason: a LEF with ``det_ready``
renamed, and rails at a pitch of 50 µm.


What was checked
================

These are the read-in test's results on the release 1.7 views (``make
readin``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - read-in test
     - ss
     - ff
   * - result
     - 0 failed
     - 0 failed
   * - worst setup slack, sampled paths
     - +6.986 ns at ``det_ready``
     - +10.600 ns at ``det_ready``
   * - worst hold slack, sampled paths
     - +0.824 ns at ``pt_out[79]``
     - +0.227 ns at ``pt_out[79]``
   * - worst difference, model against flat block
     - -0.0068 ns (clock to output, minimum, ``det_data[26]``)
     - -0.0017 ns (clock to output, minimum, ``pt_out[23]``)

On the two bad inputs (``make readin-faults``) the test failed as it should.
With ``det_ready`` renamed, the reader warned that the block had no pin
``det_ready``, one port stayed off its net and the router stopped at the
unplaced pin. With rails at
50 µm, 5 of the 40 ``VPWR`` rails of the block lay under a ``VPWR`` rail and
4 under a ``VGND`` rail, the grid check found rails cut off from the block,
and the router left 16 violations.

These were not checked:

* DRC and LVS of the test top. It has no taps or fill, and the neighbours'
  cells are joined to the supplies only in the netlist.
* The chip's real rail plan, against which the rail figures are still open.
* Shift-mode timing through the models, which do not hold it.
* The typical corner, for which no model is made.
* Crosstalk across the block's edge, and antennas of the chip's own nets
  beyond what its router reports.
* A GDS merge of the block into a top, and the chip's own extraction over the
  block.
* The hand-off SPEF line by line against the sign-off extraction. Both come
  from the same open extractor and rules. The project's clock report, which
  reads the hand-off SPEF at ss, gives a mean ``clk_core`` insertion of
  3.240 ns on the release 1.7 layout, and the release 1.7 closing run's
  sign-off gives 3.239 ns.


Changes from release 1.0
========================

Release 1.1 has three search lanes (``LANES`` = 3) where release 1.0 had two.
To pay for the third lane, area was taken out of the buffer writer, the peak
picker, the canceller and the transform engine, so the block still places at
45% utilization in the same outline.

These are unchanged: the outline, the pins and their positions, the met5
rails, the macro placement, the clocks and modes, the port budgets, the
block's constraints (``constraints/``) and the restricted cell list.
``make compare-lef`` finds the outline, every pin's direction, use, layer and
shapes, the obstructions and the met5 rails of ``views/ctd.lef`` equal to
release 1.0's abstract. The files still differ in the antenna figures, which
follow the new logic behind the pins. They changed on 271 of the 366 pins,
and the largest cumulative area ratio is now 352 at ``clk_smp`` on met4,
against 71 in release 1.0. Your router must read the new figures.

The hand-off SDC files name other reference registers (for ``clk_core``
``u_engine.g_lane[2].coef_sum_q[10]``), because their port delays are
resolved against this layout. Their delays are those of release 1.0. Use them
only with the netlist and SPEF of the same release.

Liberty arcs
------------

Every arc of the two models was compared with release 1.0's at the first
clock and data slew of its table (0 ns) and, for outputs, at 20 fF. The
figures are in ns. An arc's value at ss is given for the latest port of the
group, and for the minimum clock to output the earliest.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - arc of ``clk_core``
     - ss, 1.0
     - ss, 1.1
     - ff, 1.0
     - ff, 1.1
   * - clock to ``pt_out``, maximum
     - 4.634
     - 4.523
     - 1.653
     - 1.608
   * - clock to ``pt_out``, minimum
     - 3.967
     - 3.961
     - 1.417
     - 1.415
   * - clock to ``det_valid``, ``det_data``, maximum
     - 4.969
     - 5.104
     - 1.744
     - 1.810
   * - clock to ``det_valid``, ``det_data``, minimum
     - 4.290
     - 4.335
     - 1.501
     - 1.519
   * - setup at ``pt_in``
     - -1.665
     - -0.976
     - -0.682
     - -0.462
   * - hold at ``pt_in``
     - 2.356
     - 1.845
     - 0.900
     - 0.706
   * - setup at ``det_ready``
     - 1.266
     - 0.976
     - 0.235
     - 0.193
   * - hold at ``det_ready``
     - 1.994
     - 2.045
     - 0.774
     - 0.784
   * - ``minimum_period``, estimate
     - 11.691
     - 11.941
     - 4.010
     - 4.022

Single pins moved more than their group. The largest changes at ss are
+0.555 ns on the clock to output of ``det_data[17]``, +0.376 ns on
``pt_out[9]``, and +0.754 ns of setup and -0.647 ns of hold at ``pt_in[59]``.
The ``clk_smp`` tree is shorter than in release 1.0 (mean insertion at ss
2.291 against 2.724 ns), so the sample port's setup rose by up to 1.14 ns and
its hold fell by as much. ``smp_valid`` needs 1.450 ns of setup and 0.325 ns
of hold at ss (0.779 and 1.118 ns in release 1.0). The mean ``clk_core``
insertion at ss rose from 3.085 to 3.146 ns, and the scan chains are shorter,
because the area work removed 426 ``clk_core`` flops (1,916 and 1,915 flops a
chain in release 1.0).

Power on the workload
---------------------

The sign-off power on the workload is 111.54 mW, against 115.66 mW in
release 1.0, with 66.7 mW in the macros in both. Both are estimates, because
the SRAM macros have a typical-only Liberty. The static drop is the same as in release 1.0 (section `Power`_).

Cycle counters
--------------

The engine runs three complex multiplies a cycle, so the transforms and the
search are shorter. The figures are the testbench's, for the release RTL of
each release.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - counter
     - release 1.0
     - release 1.1
   * - ``TRANSFORM_CYCLES``
     - 1,849
     - 1,337
   * - ``SEARCH_CYCLES``, workload
     - 56,538
     - 39,196
   * - ``SEARCH_CYCLES``, four 512-sample chirps
     - 56,566
     - 39,227

In release 1.1 the picker reads the complex value of each new candidate back
from the transform banks after each first-search inverse, which adds up to
96 cycles to a search. ``SEARCH_CYCLES`` includes this read-back, and
``TRANSFORM_CYCLES`` does not.

Skipped blocks
--------------

A block of 512 samples lasts 512/f at a sample rate f, and a block that
completes while a search runs is skipped and counted in ``SKIPPED``. Blocks
are therefore skipped when a search takes longer than a block. At the nominal
625 kS/s a block lasts 819.2 µs (64,000 core cycles). The longest search,
with four 512-sample chirps, is the limit:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - longest search
     - release 1.0
     - release 1.1
   * - core cycles
     - 56,566
     - 39,227
   * - time at 12.8 ns
     - 724.0 µs
     - 502.1 µs
   * - blocks skipped above
     - 707 kS/s
     - 1,019.7 kS/s

Release 1.1 can take samples at up to 1.63 times the nominal rate without a
skipped block, where release 1.0 had 1.13 times. The search time depends on
the candidates, so a lighter block leaves more room.


Changes from release 1.1
========================

Release 1.2 adds one register function: a write of any value to
``SKIPPED``, ``DROPPED`` or ``DEC_FAIL`` clears that counter (*Chirp-tag
correlation detector interface*, section Registers). It was made as an ECO on
release 1.1's routed layout, with 67 added cells and no cell of release 1.1
moved, removed or resized.

These are unchanged: the outline, the pins and their positions, the met5
rails, the macro placement, the cells and sinks of the clock trees, the scan
chains, the clocks and modes, the port budgets, the constraints and the restricted cell list. The
release 1.2 LEF abstract is equal to release 1.1's, byte for byte, and
``make eco-compare-lef`` finds its outline, pins and rails equal.

The Liberty models moved only on ``clk_apb`` arcs, because the ECO's routes
pass the bridge, where the decode stands. Every arc of each table was
compared with release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - arcs of
     - largest change at ss
     - largest change at ff
   * - ``clk_apb``
     - +0.017 ns (setup at ``apb_pwdata[13]``, 0.364 to 0.381 ns)
     - +0.005 ns (the same arc)
   * - ``clk_core``
     - 0.0006 ns
     - 0.0001 ns
   * - ``clk_smp``
     - 0
     - 0

The hand-off SDC files of release 1.2 name ``u_bridge.req_addr_q[0]`` as the
reference register of every APB port, where release 1.1's name
``u_bridge.prdata_q[2]``. Both are registers at the mean ``clk_apb`` arrival.
The ECO's routes beside the bridge moved their arrivals at ss by 2 to 5 ps
(0.748 to 0.753 ns and 0.750 to 0.752 ns with the hand-off SPEF), which was
enough to change which one lies nearest the mean. The delays are those of
release 1.1. As before, use each SDC only with the netlist and SPEF of its
own release.


Changes from release 1.2
========================

Release 1.3 is a new layout of the same RTL function for the same place in
your chip. The counter clear of release 1.2 is now part of the RTL, and each
SRAM port's clock stops while the port is idle, which takes the workload
power at ss from 111.55 mW to 81.18 mW (estimates, with 4 mW stated for each
macro). Over three block periods of steady state it is 90.03 mW, against
117.52 mW.

These are unchanged: the outline, every pin's name, layer and position, the
met5 rails, the macro placement, the clocks and modes, the port budgets, the
constraints and the restricted cell list. ``make compare-lef-release11``
finds the outline, pins and rails of the new abstract equal to release
1.1's. The abstract's pin antenna figures follow the new routing.

The layout is new, so every cell, net, scan chain order and timing arc is
new too. Take the new LEF, Liberty and SDC together with the new netlist
and SPEF. Compared at each table's first entry (``scripts/compare_liberty.py``),
the largest changes against release 1.2's models, without the scan ports,
are these:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - arcs of
     - largest change at ss
     - largest change at ff
   * - ``clk_apb``
     - -0.425 ns (setup at ``apb_psel``, 2.924 to 2.499 ns)
     - -0.130 ns (the same arc)
   * - ``clk_core``
     - -0.642 ns (setup at ``pt_in[19]``, -0.979 to -1.621 ns)
     - +0.319 ns (minimum period, 4.022 to 4.341 ns)
   * - ``clk_smp``
     - +0.911 ns (setup at ``smp_i[6]``, -0.769 to +0.142 ns)
     - +0.293 ns (the same arc)

The scan inputs moved by up to 1.35 ns at ss, because the chains were
stitched anew. Every arc still lies within the port budgets, which the
sign-off run and the read-in test check. The mean ``clk_core`` insertion at
ss is 3.221 ns, 0.070 ns earlier than release 1.2's, so balance your tree to
the new figure (section `Clocks`_).


Changes from release 1.3
========================

Release 1.4 is a new layout of release 1.3's RTL and constraints, unchanged,
with the 40 spare groups of section `Spare cells`_. Nothing at the ports
changes: the outline, every pin's name, layer and position, the met5 rails,
the macro placement, the clocks and modes, the port budgets, the constraints
and the restricted cell list are release 1.3's, and ``make
compare-lef-release11`` finds the outline, pins and rails of the new
abstract equal to release 1.1's.

The layout is new, so every timing arc, the scan chain order and the
parasitics are new too: take the new LEF, Liberty and SDC with the new
netlist and SPEF. The netlist holds the 800 spare cells, with constant,
unread outputs and two unclocked flops and an unclocked clock gate a group;
a tool that lists unclocked registers will name them, and only them. The
scan chains are 1,847 flops long in chains 0, 1, 3, 4 and 5, 1,848 in chain
2, 280 in chain 6 and 86 in chain 7.


Changes from release 1.4
========================

Release 1.5 adds one status bit, ``STATUS.lost`` (*Chirp-tag correlation
detector interface*, section Registers), in metal alone on release 1.4's final
layout. Nothing at the ports changes: the outline, every pin, the met5 rails,
the cells and their places, the fill and the clock tree are release 1.4's,
and the new LEF abstract equals release 1.4's and release 1.1's (``make
eco-compare-lef``). Software sees the new bit; the chip sees new timing
views, because the wiring changed.

The change rewires 32 spare cells of five groups and routes 60 nets, 28 of
release 1.4 whose pins changed and 32 new ones; no other net was rerouted.
The masks of li1 to met4 and their vias (mcon, via, via2, via3) differ from
release 1.4's, where the new wiring and its pin access lie. Every base layer,
via4 and met5 are unchanged, as sign-off's ``frozen`` check of ``ctd_eco``
shows. Take the new GDS, netlist, SPEF, Liberty and SDC with the unchanged
LEF.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - group
     - placed by
     - cells used in release 1.5
   * - ``spare_g00``
     - north channel
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``mux``, ``buf0``,
       ``buf1``: the address decode beside the bridge; ``oai``, ``inv1``: the
       OR of the flag into ``rsp_rdata[2]``
   * - ``spare_g01``
     - north channel
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``and``, ``or``, ``aoi``,
       ``oai``, ``mux``, ``inv0``, ``inv1``, ``inv2``, ``buf0``, ``buf1``:
       the write decode, the clear and the read term
   * - ``spare_g03``
     - north channel
     - ``buf0``, ``buf1``: repeaters of the clear and the flag
   * - ``spare_g16``
     - register file
     - ``buf0``, ``buf1``: repeaters of the clear and the flag
   * - ``spare_g17``
     - register file
     - ``flop0`` (the flag), ``gate`` (its clock gate), ``or`` (the gate's
       enable), ``buf0`` (the flag's driver)

The other 35 groups and the unused cells of these five keep their ties, so
768 spare cells, 79 of them flops, remain. The flag's gate takes its clock
from the net of the ``IDTAB`` gates of entries 12 to 14, 22 um away, which
has no SRAM bank gate behind it, and its test enable from those gates' test
enable. The flag's flop is reset by the register file's core reset and
stitched into chain 3 between two flops of ``IDTAB`` entry 9, so chains 2
and 3 hold 1,848 flops, chains 0, 1, 4 and 5 hold 1,847, chain 6 280 and
chain 7 86 (section `Scan`_).


Changes from release 1.5
========================

Release 1.6 changes no mask, view or port of release 1.5. Its final layout,
netlist, GDS and hand-off views are release 1.5's, rebuilt by the same make
rules, and the committed views stay in ``views/release_1_5/``. What changed
is the verification and the specification:

* The testbench of ``ctd_eco16`` gives every reset a falling edge before the
  first power-up through ``test_mode``, and reports any read of a macro word
  that the design has not written since the core reset. Its ``backpressure``
  and ``passthrough,counters,lost`` runs start from seed 5's random state.
* The specification lists what each reset sets and how the block starts
  (*Chirp-tag correlation detector specification*, sections What each reset
  sets and Start-up).

If your chip simulation starts from random register values, apply the power-up
sequence of section `Resets`_, or the block's sample count and block count can
keep their start values and the first search can start early in simulation.
The silicon is not affected, since its cells take the reset as a level.


Changes from release 1.6
========================

Release 1.7 is a new layout of new RTL for the same place in your chip. Its
function differs from release 1.6 in three points that software and your
chip's testbench must take in:

* Word 7 of each ``REPLICA`` entry holds ``PHASE``, the replica's start
  phase. It has no reset, so software must write it in every replica entry
  after power-up, like the other seven words (*Chirp-tag correlation
  detector interface*, section Registers). *Chirp-tag correlation detector
  specification*, section Scales and programmed constants, derives its value.
* An access that the register file refuses ends with ``apb_pslverr`` even
  when a core reset arrives before the bridge has taken the answer
  (*Chirp-tag correlation detector interface*, section Where requests meet).
  In release 1.6 such an access could end without the error.
* ``STATUS.lost`` is part of the RTL and behaves as in release 1.5.

These are unchanged: the outline, every pin's name, layer and position, the
met5 rails, the macro placement, the clocks and modes, the port budgets, the
block's constraints and the restricted cell list. ``make
compare-lef-release11`` finds the outline, pins and rails of the new abstract
equal to release 1.1's, and so to those of releases 1.0 to 1.6. Only the
pins' antenna figures differ, because they follow the new routing.

Every base layer is new, and so is every cell, net, scan chain order and
timing arc. Take the new GDS, netlist, SPEF, Liberty, SDC and LEF together.
The committed views of releases 1.5 and 1.6 stay in ``views/release_1_5/``.

* The netlist holds 28 spare groups of 20 cells (560 cells) where release 1.6
  had 40 groups (800 cells, 32 of them used by the flag). A tool that lists
  unclocked registers names the 56 spare flops and no other register.
* The scan chains are 1,867 flops long in chains 0, 2, 3 and 5, 1,868 in
  chains 1 and 4, 280 in chain 6 and 86 in chain 7 (section `Scan`_).
* The clock figures are new (section `Clocks`_). The mean ``clk_core``
  insertion at ss is 3.240 ns by the clock report, and the ``clk_smp`` tree
  is longer. Its clock tree arcs at ss run from 2.795 to 2.996 ns, against
  2.037 to 2.262 ns in release 1.6's model. Balance your trees to the new
  figures.
