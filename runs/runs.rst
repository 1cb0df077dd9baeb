Run records
===========

Each row is a run that decided something. Setup slack is at the slow corner
(ss, 1.60 V, 100 C) and hold slack at the fast corner (ff, 1.95 V, -40 C),
both from the layout tool's own extraction unless the row says sign-off.
Overflow is the global router's, over its reduced capacity. Cell area is the
standard-cell area without the macros. Figures that pass through an SRAM rest
on its typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis
     - before the area trims
     - synthesis and placement
     - +0.80 (ideal clocks)
     - 0
     - +0.36 (ideal clocks)
     - not routed
     - not routed
     - 66,379 cells at three lanes, 60,786 at two
     - `Lane count and first synthesis`_
   * - lane count
     - 69dd9e6, 2b6e814
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 63,665 cells at three lanes, 57,418 at two
     - `Lane count and first synthesis`_
   * - first route
     - three lanes, planned outline
     - GDS
     - +0.73
     - 0
     - +0.087
     - 2 tracks
     - 0
     - utilization 50.1% placed
     - `First route and the clock tree`_
   * - freeze outline
     - 5854a27, two lanes
     - GDS
     - +1.165
     - 0
     - +0.093
     - 73 tracks, all with free tracks
     - 0
     - utilization 44.7% placed
     - `RTL freeze and the outline`_

   * - first sign-off
     - 5854a27, two lanes
     - whole sign-off
     - +0.995 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 73 tracks, all with free tracks
     - 0 (KLayout DRC and LVS pass)
     - 825,610 um2 of cells
     - `First whole sign-off`_

   * - electrical closure
     - 5854a27, trial layout
     - GDS, three sign-off checks
     - +1.112
     - 0
     - +0.068
     - 74 tracks, all with free tracks
     - 0 router violations (DRC not run)
     - hold buffers 0.24%
     - `Electrical closure after the tree`_
   * - final layout
     - flow be5ca21, RTL 8da534f
     - whole sign-off, SIGNOFF OPEN
     - +0.831 (sign-off, shift at ss)
     - 0
     - +0.072 (sign-off, ff)
     - 28 tracks, all with free tracks
     - 0 (KLayout DRC and LVS pass)
     - 832,503 um2 of cells
     - `Final layout and whole sign-off`_

   * - insertion delay
     - flow 9c326b0, RTL 8da534f
     - GDS and hand-off parasitics
     - +1.040 (sign-off, func at ss)
     - 0
     - +0.077 (sign-off, ff)
     - not recorded
     - 0
     - mean 3.231 ns, latest port register 3.339 ns
     - `Insertion delay at the port registers`_
   * - pass-through ranks
     - flow 9c326b0, RTL 8da534f
     - GDS and hand-off parasitics
     - segments +4.96, +6.59, +4.11
     - 0
     - segments +0.07, +0.99, +0.20
     - not recorded
     - 0
     - ranks at the west and east edges
     - `Pass-through ranks placed by design`_
   * - bench
     - RTL 8da534f
     - sign-off bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 22.9 to 27.5 s for the twelve runs
     - `Bench: every case on the RTL, run time and the last mutant`_
   * - closing run
     - 9c326b0
     - whole sign-off, SIGNOFF PASS
     - +0.915 (sign-off, shift at ss)
     - 0
     - +0.077 (sign-off, ff)
     - not recorded
     - 0 (KLayout DRC and LVS pass)
     - 834,360 um2 of cells
     - `Closing run`_
   * - release 1.0
     - c0d4809
     - whole sign-off and ``--release``, SIGNOFF PASS
     - +0.915 (sign-off, shift at ss)
     - 0
     - +0.077 (sign-off, ff)
     - not recorded
     - 0 (KLayout DRC and LVS pass)
     - 834,360 um2 of cells
     - `Release 1.0`_
   * - area by unit
     - a59f8f2, three lanes
     - hierarchical synthesis; detailed placement for utilization
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 614,225 um2 of cells in synthesis, utilization 45.6% placed
     - `Area by unit at three lanes`_
   * - area checks
     - a59f8f2, three lanes
     - bench and transaction comparison
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - `Checks for the area work and four 512-sample chirps`_
   * - writer area
     - cae7209, three lanes
     - hierarchical and flat synthesis, bench, transaction comparison
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - ctd_buffer_writer 51,036 to 39,793 um2 in synthesis
     - `Buffer writer area at three lanes`_
   * - picker area
     - 64ae995, d5c7e5d, 0d3bcd1, 8dd5851, three lanes
     - hierarchical and flat synthesis, bench, transaction comparison
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - ctd_peak_picker 120,528 to 102,201 um2 in synthesis
     - `Peak picker area at three lanes`_
   * - canceller area
     - 3d78d76, three lanes
     - hierarchical and flat synthesis, unit equivalence, bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - ctd_canceller 50,581 to 45,676 um2 in synthesis
     - `Canceller area at three lanes`_
   * - engine area
     - f60b799, three lanes
     - hierarchical and flat synthesis, unit equivalence; detailed placement for utilization
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - ctd_engine 237,844 to 234,715 um2 in synthesis, utilization 44.9% placed
     - `Engine read path at three lanes`_

   * - two lanes
     - 16a4961, two lanes
     - bench and synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 53,335 cells, 522,821 um2 in synthesis
     - `Two lanes on the three-lane RTL`_

   * - release 1.1 closing run
     - f60b799, three lanes
     - whole sign-off
     - +0.675 (sign-off, shift at ss)
     - 0
     - +0.074 (sign-off, ff)
     - not recorded
     - 0 (KLayout DRC and LVS pass)
     - 836,250 um2 of cells, 44.9% placed
     - `Release 1.1 closing run`_

   * - release 1.1
     - f8b601b, three lanes
     - make signoff and the release run
     - +0.675 (sign-off, shift at ss)
     - 0
     - +0.074 (sign-off, ff)
     - not recorded
     - 0 (KLayout DRC and LVS pass)
     - 836,250 um2 of cells, 44.9% placed
     - `Release 1.1`_

   * - release 1.2 ECO, first partial sign-off
     - release 1.1 with the patch, 61 ECO cells
     - ECO routed, logic, timing, layout and decks of sign-off
     - +0.799 (flow, func at ss)
     - 0
     - +0.079 (flow, ff)
     - 0 (incremental)
     - stopped; electrical failed, clear nets at 1.567 ns of slew
     - 449 um2 added
     - `Release 1.2 counter clear ECO`_

   * - release 1.2 ECO closing run
     - release 1.1 with the patch, 67 ECO cells
     - ECO routed, whole sign-off of ctd_eco
     - +0.675 (sign-off, shift at ss)
     - 0
     - +0.074 (sign-off, ff)
     - 0 (incremental)
     - 0 (KLayout DRC and LVS pass)
     - 836,796 um2 of cells, 546 um2 added
     - `Release 1.2 counter clear ECO`_

   * - release 1.2
     - f834d16, release 1.1 with the patch
     - RELEASE=1 make signoff, both configurations
     - +0.675 (sign-off, shift at ss)
     - 0
     - +0.074 (sign-off, ff)
     - 0 (incremental)
     - 0 (KLayout DRC and LVS pass)
     - 836,796 um2 of cells, 546 um2 added
     - `Release 1.2`_

   * - release 1.3, first layout
     - SRAM port gates, write port without its closing edge
     - routed, partial sign-off of power
     - +0.79 (layout tool, ss)
     - 0
     - +0.087 (layout tool, ff)
     - 0
     - not run
     - utilization 44.95% at detail
     - `Release 1.3 power recovery`_

   * - release 1.3 closing run
     - SRAM port and wrapper gates, closing edge, high-effort synthesis
     - RECORD=1 make signoff, whole sign-off
     - +0.439 (sign-off, shift at ss)
     - 0
     - +0.074 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 834,666 um2 of cells, 44.81% placed
     - `Release 1.3 power recovery`_

   * - release 1.3
     - 436aedb
     - RELEASE=1 make signoff on a clean clone, release run
     - +0.439 (sign-off, shift at ss)
     - 0
     - +0.074 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 834,666 um2 of cells, 44.81% placed
     - `Release 1.3`_

   * - release 1.4, trial with two groups
     - release 1.3's, first two spare groups
     - detailed placement, sign-off structure and equivalence
     - +0.92 (layout tool, placement estimate)
     - 0
     - +0.32 (layout tool)
     - not routed
     - not routed
     - 3,099,896 um2 with macros, 45%
     - `Release 1.4 spare cells`_

   * - release 1.4, first layout
     - release 1.3's, 40 groups, two over each buffer bank and one under each transform bank
     - routed, spare report failed on five groups
     - +0.67 (layout tool, ss)
     - 0
     - +0.056 (layout tool, ff)
     - 0
     - not run
     - 44.98% at global, 44.97% at detailed placement
     - `Release 1.4 spare cells`_

   * - release 1.4 closing run
     - release 1.3's, 40 groups, channel groups over bbank1, bbank2 and xbank0 to xbank2
     - whole sign-off with --record
     - +0.401 (sign-off, shift at ss)
     - 0
     - +0.078 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 844,510 um2 of cells, 44.92% placed
     - `Release 1.4 spare cells`_

   * - release 1.4
     - 74778df
     - RELEASE=1 make signoff on a clean clone, release run
     - +0.401 (sign-off, shift at ss)
     - 0
     - +0.078 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 844,510 um2 of cells, 44.92% placed
     - `Release 1.4`_

   * - release 1.5, first ECO layout
     - release 1.4's with eco/rtl.patch, 31 spare cells, the OR into rsp_rdata[2] as or2_1
     - partial sign-off (all but the bench, coverage, mutants, gatesim, power and DRC), stopped in DRC
     - +0.140 (sign-off, the read path to rsp_rdata[2] at ss)
     - 0
     - +0.078 (sign-off, ff)
     - 0
     - LVS passed, DRC not finished
     - release 1.4's cells, 58 nets routed
     - `Release 1.5 lost-record flag ECO`_

   * - release 1.5 ECO closing run
     - release 1.4's with eco/rtl.patch, 32 spare cells of five groups
     - whole sign-off of ctd_eco with --record
     - +0.368 (sign-off, func and shift at ss)
     - 0
     - +0.078 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 844,510 um2 of cells, 60 nets routed, 0 cells added
     - `Release 1.5 lost-record flag ECO`_

   * - release 1.5
     - a6c4609
     - RELEASE=1 make signoff on a clean clone, release runs of ctd and ctd_eco
     - +0.368 (sign-off of ctd_eco, func and shift at ss; ctd +0.401)
     - 0
     - +0.078 (sign-off, ff, both)
     - 0
     - 0 (KLayout DRC and LVS pass, both)
     - 844,510 um2 of cells, 60 nets routed, 0 cells added
     - `Release 1.5`_

   * - random starts of the locked testbench
     - release 1.4's and release 1.5's
     - testbench runs from Verilator random starts 1 to 32
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - backpressure, workload, counters and lost fail from seeds 5, 12, 24 and 32 (workload also 26)
     - `Power-up state fault`_

   * - release 1.6 closing run
     - release 1.5's, testbench with eco16/tb.patch
     - whole sign-off of ctd_eco16 with --record
     - +0.368 (sign-off, func and shift at ss)
     - 0
     - +0.078 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 844,510 um2 of cells, release 1.5's layout unchanged
     - `Release 1.6 power-up state fix`_

   * - release 1.7, 40 spare groups
     - ``PHASE``, ``rsp_err`` held, lost flag in ``rtl/``
     - first global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 45.02% at the first global placement, 1,424 um2 over
     - `Release 1.7 layout`_

   * - release 1.7, 28 groups, second tree level out
     - as above
     - routed
     - +0.738 (layout tool)
     - 0
     - +0.075 (layout tool)
     - 0
     - 0 (router)
     - 45.23% at detailed placement, 16,082 um2 over
     - `Release 1.7 layout`_

   * - release 1.7, placement buffers removed
     - as above
     - routed, spare report failed on ``spare_g19``
     - +0.640 (layout tool)
     - 0
     - +0.085 (layout tool)
     - 0
     - 0 (router)
     - 44.50% at detailed placement
     - `Release 1.7 layout`_

   * - release 1.7, first closing run
     - as above, three decoder groups
     - whole sign-off, stopped after electrical failed
     - setup met (sign-off slack check passed)
     - 0
     - met
     - 0
     - not run
     - 45.00% and 44.83%
     - `Release 1.7 layout`_

   * - release 1.7 closing run
     - 4c1c530, layout of f6518a8's flow
     - whole sign-off with --record
     - +0.079 (sign-off, shift at ss)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 851,821 um2 of cells, 45.00% and 44.83% placed
     - `Release 1.7 closing run`_

   * - release 1.7
     - e7d13a9
     - RELEASE=1 make signoff on a clean clone, release run
     - +0.079 (sign-off, shift at ss)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0 (KLayout DRC and LVS pass)
     - 851,821 um2 of cells, 45.00% and 44.83% placed
     - `Release 1.7`_


.. include:: lanes.rst
.. include:: first_route.rst
.. include:: freeze.rst
.. include:: signoff_first.rst
.. include:: closure.rst
.. include:: final.rst
.. include:: latency.rst
.. include:: passthrough.rst
.. include:: bench.rst
.. include:: closing.rst
.. include:: release.rst
.. include:: breakdown.rst
.. include:: area_checks.rst
.. include:: writer_area.rst
.. include:: picker_area.rst
.. include:: canceller_area.rst
.. include:: engine_area.rst
.. include:: two_lanes.rst
.. include:: closing11.rst
.. include:: release11.rst
.. include:: eco12.rst
.. include:: release12.rst
.. include:: power13.rst
.. include:: spares14.rst
.. include:: eco15.rst
.. include:: powerup16.rst
.. include:: release17.rst
