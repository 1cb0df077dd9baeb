===============================================
Chirp-tag correlation detector design review
===============================================

The plan was reviewed against the requirements before design work began. Each
finding (R1 to R12) came with a case that fails, and the plan was corrected for
every one. The corrected design was reviewed again in the same way, which gave
four more cases (S1 to S4), also fixed. The fixes are part of *Chirp-tag
correlation detector specification*.

The changes made up to the first whole sign-off were reviewed later, which
gave five cases (T1 to T5), all now fixed.

The three-lane grade was reviewed for its sample rate, its area savings, its
area bar and its cycle margin, which gave four cases (R13 to R16).

Release 1.3's plan to cut the workload power with clock gates on the SRAM ports
and the SRAM bank registers was reviewed for the insertion cap, the power goal,
the area bar and the choice of further gates, which gave four cases (R17 to
R20), all fixed in the plan; release 1.3's run record "Release 1.3 power
recovery" gives the figures of each.

Release 1.4's plan for spare cells was reviewed for the tree builder, the
scan checks, the group count, the utilization bar and the clocking of a used
spare flop, which gave five cases (R21 to R25), all fixed in the plan; the
last column names the check or report that covers each, and release 1.4's run
record "Release 1.4 spare cells" gives the figures.

Release 1.5's plan for the lost-record flag as a metal-only change was
reviewed for the decode nets, the locked testbench, the chain choice, the
clock stub and the rerouted nets, which gave five cases (R26 to R30), all
fixed in the plan; release 1.5's run record "Release 1.5 lost-record flag
ECO" gives the figures and where the layout led the change away from the
plan.

Release 1.6's plan for the power-up state fault was reviewed for the
bench's run limit, the trace, a replacement flop's enable, equivalence with a
moved register and the chain balance, which gave five cases (R31 to R35). The
trace found the cause in the testbench's power-up, so release 1.6 changes no
cell and R33 to R35 had nothing to act on; run record "Power-up state fault"
gives the cause and run record "Release 1.6 power-up state fix" the figures.

A test is a run of the self-checking testbench (``+test=`` names the run and
``+cases=`` the stimulus cases in ``tests/cases``). A run record is a record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a completed write, ``rst_core_n`` alone cleared the core's copy
       of the request toggle while the bridge kept it at 1, so the core
       replayed the write after the release. ``rst_apb_n`` alone invented an
       access in the same way.
     - high
     - Each side's reset reaches the other through a synchronizer, both
       toggles are held at 0 while either side is in reset, and the bridge
       answers pslverr with no effect unless both sides are out of reset and
       its request equals the synchronized acknowledge.
     - ``+test=reset_apb`` and ``+test=reset_cross`` pass (sign-off bench
       check)
   * - R2
     - Software cleared the enable during the last inverses and rewrote
       replica 9, so the canceller subtracted a chirp regenerated from the new
       entry and the re-search reported it.
     - high
     - The tables are writable only while the detector is disabled and idle.
       A running search finishes, and ``STATUS.busy`` shows when.
     - ``+test=apb`` passes, with a disable and rewrite in each phase of a
       search
   * - R3
     - The first search after a core reset read two segments written before
       the reset, which are unknown in simulation and stale in silicon.
     - high
     - The first search waits until 1,024 samples have been written since the
       core reset.
     - ``+test=reset_core`` passes, and the four-state run finds no unknown
       control output after reset
   * - R4
     - A chirp half a sample off left a residue whose peak, about 0.23 of the
       original, the re-search reported as a second detection.
     - high
     - The first search's candidates stay in the picker as guards during the
       re-search and are never reported again.
     - ``+test=reset_smp`` passes, which plays case r4 after the sample
       reset
   * - R5
     - The picker took all four lags of the last pass, so a chirp at window
       position 700 gave a wrapped peak with a wrong time and was found again
       in the next block.
     - high
     - The picker takes only the two valid lags a cycle.
     - ``+test=apb`` passes, which plays case r5
   * - R6
     - A chirp peaking at lag 512 left 0.77 of its amplitude at lag 511,
       which became a candidate and was cancelled one sample off.
     - medium
     - Lags 512 to 519 are compared as guard lags and never reported.
     - The ``+test=cases`` runs of r6_a, r6_b and r6_c pass, and
       ``+test=apb`` plays lag_edges
   * - R7
     - ``rst_smp_n`` alone cleared the FIFO's read side asynchronously, so a
       ring address could land as 0x000 inside the window being searched.
     - medium
     - A reset acts on another domain only through a synchronizer on that
       domain's clock, and the read side ignores the write pointer until the
       write side is out of reset.
     - ``+test=reset_smp`` and ``+test=reset_cross`` pass
   * - R8
     - Seven of nine read-address bits of the south row sit 320 to 416 µm
       from the middle band, about 56 wires that the gap budget missed, and
       the address pins allow only a 0.04 ns transition.
     - medium
     - The true pin map is used, each bus is registered beside the macro on
       the side of its pins, the wires are counted in the gaps, and the
       0.04 ns limit is listed where no cell meets it.
     - Run record "RTL freeze and the outline": global route with 73 tracks
       over the reduced capacity, all with free tracks, and no router
       violation. The pin-side check runs in CI.
   * - R9
     - The product pass left no sine-table port and no multiplier for the
       taper, and about 2,000 cells were missing from the size table.
     - medium
     - A taper table and a real scale stage in each lane, counted in the size
       table.
     - Run record "Lane count and first synthesis". The taper stages cost
       about 3,900 cells at three lanes before two shared units replaced
       them. A synthesis of the lanes without the taper stage was not run.
   * - R10
     - Met5 rails drawn by the block and fed only at the west and east edges
       dropped about 34 mV of the 48 mV budget for two macros alone, and
       their pitch would clash with the chip's rails.
     - medium
     - Power-only met5 rails are drawn where the chip's rails run and serve as
       the supply pins, and the block's drop is counted from them down.
     - Static IR drop at the slow corner with 4 mW a macro, in the sign-off
       run (see the run records)
   * - R11
     - From rank 2 to ``pt_out`` there are
       12.8 - 0.4 - 6.4 - 0.71 - 0.15 = 5.14 ns, not 5.5 ns.
     - medium
     - The budget is 5.1 ns, and rank 2 stays within about 0.8 mm of the
       east edge.
     - Run record "RTL freeze and the outline": slack +2.39, +10.46 and
       +3.47 ns on the three segments at the slow corner
   * - R12
     - The chains were to follow clock-tree leaves before the tree existed,
       and fixing all 6,600 hops with the one delay cell would take about 11%
       of the cell area, over the 8% cap.
     - medium
     - Chains are stitched by location after global placement and reordered
       by clock-tree leaf after the tree is built, with at most 0.2 ns of skew
       a hop at the fast corner.
     - Run record "RTL freeze and the outline": hold buffers 0.20% of cell
       area. Shift-mode hold at the fast corner is met in the sign-off slack
       check.
   * - S1
     - One strong chirp gave peaks at neighbouring dilations more than 8 lags
       from its own, which the picker kept as further detections.
     - high
     - The guard is 8 lags plus 4 lags for each step of dilation between the
       two peaks.
     - ``+test=reset_all`` (case review2_case1) and ``+test=apb`` (case
       guard_edges) pass
   * - S2
     - A chirp near the last valid lag that only the re-search found was
       reported again by the next block.
     - medium
     - Every reported candidate at lag 484 or later is carried into the next
       block as a guard at its lag minus 512.
     - ``+test=reset_cross`` passes, which plays case review2_case2
   * - S3
     - Toggles, FIFO pointers and reset status crossed through synchronizers
       of equal length, so one reset alone could replay an APB write, falsely
       complete an access or push stale samples.
     - high
     - Toggle and pointer synchronizers have one stage more than the reset
       status synchronizer, and the status blocks the request, the completion
       and the FIFO reads.
     - ``+test=reset_cross`` passes, each reset alone at 600 ns in each
       cycle of a transfer
   * - S4
     - The ID decoder could receive a tag's chirps out of time order, because
       the re-search's candidates followed the first search's, and the track
       broke.
     - high
     - The candidates of both searches are handed over after the re-search in
       increasing lag order.
     - ``+test=reset_apb`` passes, which plays case review2_case4
   * - T1
     - The insertion-delay cap was judged on the mean, 3.419 ns at the freeze
       outline, while the pass-through ranks see about 3.77 ns and the latest
       register 4.008 ns. The ranks time against the neighbours' flops, so
       the block passed a check that its integration would fail.
     - high
     - The cap is judged at the pass-through ranks, the port registers and
       the macro clock pins as well as on the mean. The port registers have
       taps of their own, the band taps hold equal sink counts, late local
       trees lose a level and the SRAM pins are set one by one. The
       figures at ss are in *Chirp-tag correlation detector
       specification*, section Clock insertion.
     - ``make clock-report`` fails on the mean, any port register or SRAM
       pin over the cap, and reads the parasitics that sign-off times with.
       Run record "Insertion delay at the port registers"
   * - T2
     - ``DEC_CFG.count`` was lowered while decoder tracks were active. A
       track that reached the new count later gave an ID record whose first
       time lay 32 intervals early.
     - medium
     - Every track is freed when ``DEC_CFG`` or ``DEC_INTERVAL`` is written.
     - The ``+test=cases`` runs of r6_a and of r6_b with dec_rewrite, and
       ``+test=apb`` with guard_edges, pass. The cases r6_a, r6_b, guard_edges
       and dec_rewrite together failed on the previous decoder
   * - T3
     - The block took the whole IR-drop limit of 3%, although the drops of
       the block and of the chip's rails add, so nothing was left for the
       chip's rails.
     - medium
     - The block takes 2.5% (40 mV) from its met5 pins down and leaves 0.5%
       (8 mV) to the chip, in the integration notes. The sign-off limit is
       now 2.5%.
     - The ``ir`` check of the sign-off run, against 2.5%
   * - T4
     - The placer put pass-through rank 1 next to rank 2 in the east half,
       not a quarter of the width from the west edge, so the input segment is
       the long one.
     - low
     - Rank positions are derived from the segment budgets: rank 1 at the
       west edge and rank 2 at the east edge, placed before global placement
       and held. Setup slack at ss is +4.96, +6.59 and +4.11 ns.
     - ``make passthrough-report`` (setup at ss, hold at ff for each
       segment). Run record "Pass-through ranks placed by design"
   * - T5
     - The documents still described three lanes, the planned outline and a
       trunk of double width.
     - low
     - The specification and the interface now give two lanes with the bench
       cycle counts, the freeze outline and the tree as built.
     - Run records "Lane count and first synthesis", "RTL freeze and the
       outline" and "First route and the clock tree"
   * - R13
     - The sample port carries at most one sample per ``clk_smp`` cycle, one
       every 7.8 core cycles, so the writer needs to take one sample in 7 core
       cycles. A writer sized for a sample in every core cycle, with a
       squarer each for I and Q and the window energy rebuilt in every cycle,
       spends about 13,000 um2 that this rate never uses.
     - medium
     - One squarer takes I and Q over two cycles, a sample is taken at most
       every four core cycles, and the window energy is summed one segment a
       cycle. The writer went from 51,036 to 39,793 um2 in synthesis.
     - The locked bench, ``make compare-transactions`` and
       ``make writer-compare``. Run record "Buffer writer area at three
       lanes"
   * - R14
     - At three lanes lags n and n + 256 arrive in every cycle with no ready,
       so the keys of two lags a cycle must stay exact, one event a cycle must
       reach the list, and the canceller keeps its use of the picker's
       multipliers and squarers. Carrying each lag's complex value down the
       pipeline and through the event queues (67-bit words) spends area on
       values that only the four list entries need.
     - medium
     - Inverse pass 4 writes the working array, and the picker reads the
       values of its new entries back before it reports the inverse done,
       which costs k + 4 cycles an inverse for k new entries. The picker went
       from 120,528 to 102,201 um2 in synthesis.
     - The locked bench, ``make compare-transactions`` and
       ``make picker-compare``. Run record "Peak picker area at three lanes"
   * - R15
     - The area bar is placed utilization, at most 45% in the released
       outline (``make utilization``), not a cell count. A saving counted in
       synthesized cells can vanish in placement, whose repair of slew, load
       and fan-out raised buffers and inverters from 27,410 um2 in the flat
       synthesis of the release RTL to 130,927 um2 placed. The canceller's
       change saved 5,747 um2 in synthesis and placed 6,418 um2 larger.
     - high
     - The figure is taken from the detailed placement. Placed utilization
       went from 45.6% (875,994 um2 of cells and taps) on the release RTL to
       44.9% (828,857 um2) with the four area changes, 3,843 um2 inside the
       bar.
     - ``make utilization`` on the detailed placement. Run records "Area by
       unit at three lanes" and "Engine read path at three lanes"
   * - R16
     - The goal of 41,000 cycles must hold with four 512-sample chirps, the
       longest cancellation. The workload's longest search (39,146 cycles)
       does not contain four full-length cancellations, so the margin for the
       extra cycles of the area work (at most 1,000) was not shown.
     - medium
     - The generated case four_chirps places four 512-sample chirps at lags
       20, 160, 300 and 440, in the run ``+test=cases
       +cases=r6_c,four_chirps``. Its search takes 39,174 cycles on the
       release RTL and 39,227 with the four area changes.
     - The sign-off bench check, which fails unless four_chirps gives its four
       records. The cycle goal reads only the workload's figure, so the
       four-chirp count is read from the log of its run. Run records "Checks
       for the area work and four 512-sample chirps" and "Peak picker area at
       three lanes"
   * - R17
     - The plan priced the macro clock gate (``sdlclkp_4``) at 0.2 ns. The
       kit's Liberty gives 0.31 to 0.37 ns at ss into one macro pin, so with
       each gate hung beside the registers, the macro pins of release 1.2's
       tree (3.395 ns at the latest) would land at 3.51 to 3.77 ns, over the
       3.5 ns cap. A gate under a leaf that it shares with the read-data
       capture registers would move those registers whenever its pin is
       moved.
     - high
     - The tree script finds the 16 gates whose outputs drive a macro pin and
       moves each gate's clock pin up to the net that feeds its leaf buffer,
       which the gate replaces, or puts delay cells in front of it. Each macro
       pin then has a leaf of its own near the aim of the port taps, and must
       arrive by 3.45 ns at ss after the first tree build. Each copy of the
       read-data gate then gets delay cells or moves up the tree until its
       registers come no earlier than their read pin, at the tree, again on
       the global routes and in a clock ECO on the extracted routed layout.
       The clock report fails when a read pin comes after any of its 32
       capture registers or their lag exceeds 0.439 ns, the largest in
       release 1.2's layout.
     - The "SRAM pin" lines of the tree log after the first build.
       ``make clock-report`` on the final layout (the 16 macro pins within
       3.5 ns, their capture registers and the lag), the insertion figures of
       the sign-off run, and ``make macro-hold`` (hold at ff on every SRAM
       input group, an estimate). The same clock report on release 1.2's
       routed layout gives lags of -0.286 to +0.439 ns, with six of the eight
       read pins after some of their capture registers
   * - R18
     - The plan left the engine idle for 40% of the workload run. The run
       writes samples for 320,000 cycles and ends at about 359,000, and its
       four searches with their re-searches take 39,196 cycles each, so the
       engine is idle for 56%. On that share the macro gates alone save about
       27 mW (84.3 mW), and the two priming blocks, with no search, flatter
       the saving by about 3 mW against steady state.
     - medium
     - The sign-off goal ``power_mw`` is at most 85 mW, against an estimate of
       about 83 mW with the SRAM bank gates. The sign-off configuration
       ``ctd_steady`` reports the power over whole block periods after the
       first search starts, beside the sign-off figure.
     - The sign-off power of release 1.2 and release 1.3 by unit and by macro,
       with the toggles of the 16 macro clock pins
       (``scripts/power_table.py``), the ``power_mw`` goal and the
       ``ctd_steady`` figure. ``make gate-assertions`` checks in every bank
       over every bench run that a port's clock rises in every cycle in which
       it samples an active select, that the write port takes exactly one
       closing edge after a burst and no other idle edge outside shift, and
       that the read port takes no idle edge, and
       ``make gate-assertion-faults`` shows each check firing on a wrong
       enable
   * - R19
     - The plan held the SRAM bank registers with load enables. These map to
       ``sedfxtp_1`` scan flops with an enable, about 10 um2 more a bit or
       6,600 um2 for the 656 bits of the eight banks, against the 3,300 um2
       left under 45% in release 1.2, and every flop would still be clocked,
       so no clock power is saved.
     - high
     - Three gated groups in each bank: the write address and data
       (``u_wr_group_gate``, enabled by ``wr_en``), the read address
       (``u_rd_addr_gate``, ``rd_en``) and the read data (``u_rd_data_gate``,
       ``rd_en_qq``, the read select delayed by one more cycle). This comes to
       about 24 gates and 8 flops, about 660 um2.
     - ``make utilization`` (placed utilization to two decimals at repair and
       at detailed placement, and the margin to 45%) against release 1.2's
       44.95%. The locked bench with ``make compare-transactions`` against
       release 1.2's RTL, and the read_data_load check of
       ``make gate-assertions``
   * - R20
     - The plan chose further gates by the power of each instance. A flop's
       clock-pin energy does not depend on its data, so that power cannot tell
       an idle bank from a busy one, and the quiet data of the bench would
       point at the pass-through ranks, which must never be gated.
     - medium
     - Further gates are chosen only from the workload's load counts for each
       register bank, and never on synchronizers, handshake toggles,
       pass-through ranks or port registers.
     - ``make load-counts`` (the cycles in which each SRAM port samples an
       active select and each register bank loads, over the workload run),
       and the locked bench with ``make compare-transactions`` for every bank
       that gets a gate
   * - R21
     - The plan fixed every spare cell and marked it don't-touch, flops
       included. A don't-touch spare flop stops the clock tree builder
       (ODB-0370), so the tree stage would end with no tree.
     - high
     - The spares are created right after the first global placement and
       fixed. Gates, inverters, buffers, ties, the spare clock gate and the
       tie nets are don't-touch; the spare flops are held by their fixed
       placement alone. A check after every later stage confirms that each
       spare kept its master, place and ties.
     - The tree stage with the spares in (``flow/cts.tcl``), and
       ``flow/spares_check.tcl`` at the end of detailed placement, the tree,
       global route and repairs, detailed route, the clock ECO and fill, each
       of which stops its stage on a fault. ``make spare-faults`` shows the
       check stopping on a copy with one spare moved by a site
   * - R22
     - The scan stitch stops on any scan flop that takes no rising edge of the
       three clocks, and the floorplan check's "every scan flop stitched"
       fails with 80 flops left out.
     - high
     - Both set aside the spare flops whose clock pin is on a tie net, with
       the reason in the script, and fail unless exactly two a group are set
       aside.
     - ``flow/scan_stitch.tcl`` and ``scripts/check_floorplan.py`` on the
       layout with spares; ``make spare-faults`` joins one spare flop's clock
       pin to ``clk_core``'s net and shows both rejecting the count. The same
       target shows the check of unclocked registers naming a design flop
       whose clock pin was moved to a tie net
   * - R23
     - A grid of 330 by 200 um over the core gives 70 to 80 groups, 12,600 to
       14,400 um2, which uses up the whole margin, and with 48 groups the
       farthest register is about 350 um of routed wire, not 200 um.
     - medium
     - The count follows from the area at the first global placement: 40
       groups, 7,056 um2, placed by unit with a north-channel row. The reach
       is stated as routed (Manhattan) length.
     - ``make spare-report``: the distance from each register of the register
       file, ID decoder, APB bridge, peak picker, canceller and sequencer to
       the nearest spare flop, and the largest for each unit
   * - R24
     - CI judges utilization at the first global placement, where release 1.3
       stood at 44.85%, about 10,000 um2 under 45%, not the 12,785 um2 of
       detailed placement. 58 or more groups would fail CI.
     - high
     - The groups are budgeted against the global-placement figure, and both
       figures are reported.
     - ``make utilization`` (placed utilization to two decimals, the margin
       and the spare cells' area, at the first global placement and at
       detailed placement) and the floorplan check in CI
   * - R25
     - Joining a spare flop to the nearest leaf of a gated branch 200 to 350 um
       away adds 43 to 75 fF to a leaf of about 57 fF, so slew and insertion
       move for every flop of that gate copy, and with the base layers frozen
       no buffer or gate copy can be added.
     - medium
     - Each group holds a spare ``sdlclkp_4``, so that new bits get a gate of
       their own, whose clock pin joins by metal the nearest net that drives
       gate copies. A group whose stub would break the slew limit or the
       insertion cap is moved.
     - The clock part of ``make spare-report`` on the final layout: for each
       group and clock, the nearest net that drives gate copies, the stub
       length and its estimated effect on that net's slew and on the latest
       arrival behind it at the slow corner

   * - R26
     - The plan decoded the clear from ``write`` and ``misc_hit``, which have
       no net of their own in the netlist, and budgeted ten gates in one
       group. A read term joined at the D pin of ``rsp_rdata[2]`` without
       ``req_write`` low makes a write of 0x4 to ``STATUS`` with the flag set
       end with ``apb_prdata`` at 0x4.
     - high
     - The clear is decoded from the address, direction and data bits and
       from exec, found by query, and takes two groups beside the bridge. The
       read term carries ``req_write`` low and exec, since ``rsp_rdata``
       holds its value through a feedback term between accesses.
     - ``+test=lost`` of the patched testbench, with a write of ``STATUS``
       with the flag set checked for ``apb_prdata`` at 0, on the RTL
       (``make eco-unit``, sign-off bench of ``ctd_eco``) and on the ECO
       netlist (``make eco-netlist-bench``); equivalence of the ECO netlist
       with the patched RTL (sign-off equiv of ``ctd_eco``)
   * - R27
     - The locked testbench's counters test drops records, writes all ones to
       ``STATUS`` and expects the same value back, which reads with bit 2
       cleared on release 1.5.
     - high
     - ``ctd_eco`` runs the patched testbench, whose exact ``STATUS`` checks
       account for the flag, and ``ctd`` keeps the locked testbench on
       release 1.4.
     - Both configurations in ``make signoff``
   * - R28
     - Stitching into the nearest chain can make chain 2 1,849 flops long,
       and a spare flop at a chain's end becomes a port register under the
       3.5 ns cap behind its own gate. The release 1.4 checks expect 80
       spare flops set aside.
     - medium
     - The flop is stitched mid-chain between two flops of one clock net in
       chain 0, 1, 3, 4 or 5. The ECO's chain check expects 79 set aside and
       two core chains of 1,848.
     - ``make eco-chain-check``, ``make eco-chain-fault`` (the check fails
       with the flop moved to its chain's end) and the scan shift simulation
       of the ECO netlist (``make eco-check-scan-shift-final``)
   * - R29
     - The spare report caps only the SRAM pins and port registers. A stub of
       12 to 15 um on a net with a bank's read-pin or capture gate behind it
       uses up the 0.019 and 0.024 ns margins of the read pins' lag.
     - medium
     - The spare gate joins a register-file ``REPLICA`` or ``IDTAB`` gate's
       clock net with no bank gate behind it, and a what-if of the clock
       report runs on the ECO database before routing.
     - ``make eco-clock-whatif`` before routing and the clock report of the
       routed ECO layout (``make eco-check-clock-report``), against release
       1.4's figures
   * - R30
     - The router reroutes neighbours and trunk wires as well as the changed
       nets, so a ``nets_rerouted`` goal at the changed count fails, a layer
       listed as kept can change, and a moved trunk wire shifts the SRAM pin
       margin.
     - medium
     - Every other net is held as a special net in a scratch session from the
       DEF, only the changed nets are routed, and their wiring is spliced
       into the patched DEF. The kept layers come from a trial of sign-off's
       ``frozen`` check, and the goal has a margin.
     - Sign-off's ``frozen`` check of ``ctd_eco`` (nets rerouted against the
       goal, the kept layers ``via4`` and ``met5``)
   * - R31
     - Release 1.5's patched testbench already has twelve runs. Adding the
       failing random starts of four tests as runs of their own gives
       sixteen, more than sign-off's ``design`` check takes.
     - high
     - Seed 5's random start is added to the ``backpressure`` run and to the
       ``passthrough,counters,lost`` run, the workload run stays as it is,
       and the many-seed sweep is the project's random-start test.
     - Sign-off of ``ctd_eco16`` (design and bench checks, twelve runs, two
       of them from seed 5's random start); ``make random-starts``
   * - R32
     - Datapath and storage registers and the macros differ from time 0
       between a random and a zero start, so the first differing state
       points nowhere.
     - medium
     - The trace starts from the first divergence of a reset-controlled
       signal under the same stimulus and walks its fan-in.
     - Run record "Power-up state fault": ``primed`` rises at 34,413 ns
       against 136,710 ns, behind ``u_writer.sample_count_q``
   * - R33
     - A spare ``sdfrtp_1`` clocked through its group's spare gate without
       the old register's enable never loads, or loads on every edge.
     - medium
     - The spare flop takes the old register's clock net, or its gate the old
       gate's parent clock and enable net. No register lacks a reset, so
       release 1.6 uses no spare flop and the case did not arise.
     - Not exercised in release 1.6; the random-start test and the patched
       testbench on the unchanged ECO netlist stand for the behaviour
   * - R34
     - A register whose function moves to a spare flop keeps its name on a
       flop that no longer drives it, so a check that pairs registers by
       name reports a difference.
     - medium
     - The check's setup maps the RTL register to its spare flop, and
       sign-off's ``equiv`` is tried on the ECO netlist before the route.
       Release 1.6 moves no register; release 1.5's flag flop and gate are
       mapped in the project's equivalence check of the ECO netlist.
     - ``make eco-check-equivalence-final``; sign-off's ``equiv`` and
       ``rtl`` checks of ``ctd_eco16``
   * - R35
     - A new flop stitched into chain 3 makes it 1,849 flops against 1,847
       in chains 0, 1, 4 and 5, which the rule of one flop at most between
       core chains rejects.
     - medium
     - New flops go into chains 0, 1, 4 or 5 first. Release 1.6 adds no
       flop, so the chains keep release 1.5's lengths.
     - ``make eco-chain-check`` and the scan shift of the ECO netlist
       (``make eco-check-scan-shift-final``) in the release run

Two smaller corrections were also taken into the planned throughput figures:
the forward transform at 2 lanes takes 1,852 cycles with drains of 12 cycles,
and the margin at 3 lanes allows drains of about 27 cycles. The testbench
later measured 1,849 cycles, which *Chirp-tag correlation detector
specification*, section Sizes and margins, derives.
