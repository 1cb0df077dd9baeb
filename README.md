# Chirp-tag correlation detector (ctd)

`ctd` finds the chirps of acoustic tags in the one hydrophone channel of the
tracking receiver. It buffers complex baseband samples (16-bit I and Q at
625 kS/s) in a ring of 2,048 samples, correlates each new block of 512 samples
against twelve chirp replicas with 1,024-point radix-4 transforms, subtracts
what it found, searches once more, and sends tag IDs and detections as 64-bit
records. An 80-bit pass-through bus crosses the block in exactly two register
stages. The block is closed flat on sky130hd at 78.125 MHz with eight
512x32 SRAM macros, under the fab's restricted cell list.

![Routed layout of ctd releases 1.5 and 1.6: the eight SRAM macros, standard cells coloured by unit, the clock trunk, the pass-through ranks, the port groups, the 40 spare groups, the 32 spare cells that the ECO used and its 60 nets' wiring](runs/ctd_eco_layout.png)

The picture shows the routed layout of releases 1.5 and 1.6, which share it:
the die outline, the eight SRAM macros with their instance names, the
standard cells coloured by unit and shaded by placement density, the
`clk_core` trunk and its buffers, the two pass-through ranks at the west and
east edges, the port groups on each side, in magenta the 40 spare groups, in
light blue the 32 spare cells that release 1.5's ECO used and in green the
wiring of the 60 nets that it routed. The power grid is left out. `make
eco-picture` draws it from the ECO's routed DEF; `runs/ctd_layout.png`
(`make layout-picture`) shows release 1.4's layout with its 16 SRAM clock
gates.

**Release 1.6 is release 1.5's layout, signed off with a testbench that
resets the block properly from a random start.** A run of the testbench from
a random start of every register had shown the first search starting about
82 us early. The cause is the testbench's power-up in the simulator, not the
design: the resets are held low from time zero, the core reset
synchronizer's output can start low too, and the simulator then never
applies the asynchronous reset to registers behind closed clock gates (the
writer's sample and block counts), while the cells take the reset as a level
(run record "Power-up state fault"). Release 1.6 changes no mask. Its
testbench (`eco16/tb.patch`) gives every reset a falling edge through
`test_mode` before the first power-up and fails any read of a macro word
not written since the core reset, the specification states what each reset
sets and how the block starts, and the project's equivalence check of the
ECO netlist now passes (release notes, integration notes "Changes from
release 1.5", run record "Release 1.6 power-up state fix"). The closing run
`signoff run signoff/ctd_eco16.toml --record` ended with `SIGNOFF PASS
ctd_eco16: 30 passed` (`frozen` not applicable, since nothing changed), and
`make random-starts` passes 224 of 224 random starts. A release run of a
clean checkout of 0794f2d with an empty build folder (`RELEASE=1 make
signoff`, which builds release 1.4, then release 1.5's ECO, runs the
project's checks and signs off `ctd` and `ctd_eco16`) was still running at
this commit. All 43 of the project's steps had passed, among them `make
random-starts` (224 passed), `make eco16-netlist-starts` (3 passed) and the
equivalence check of the ECO netlist; `ctd` had ended with `SIGNOFF PASS ctd:
31 passed` as a release run, and `ctd_eco16` had passed 28 checks up to LVS,
with DRC still running. Release 1.6 is therefore signed off only as far as
its closing run shows. The commits after 0794f2d change the documents only. The targets below give
the closing run's figures (`release 1.6 closing run`) and, for the layout
that releases 1.5 and 1.6 share, those of release 1.5's release run.

Release 1.5 (a6c4609) adds one status bit, `STATUS.lost`, set by every
record dropped at the full detection FIFO and cleared by writing 1, in metal
alone on release 1.4's final layout: 32 spare cells of five groups rewired
and 60 nets routed with every other net held, no cell added, removed, moved
or resized, the base layers, via4 and met5 unchanged, the LEF equal to
release 1.4's (run record "Release 1.5 lost-record flag ECO"). A clean
checkout of a6c4609 ran `RELEASE=1 make signoff` (208 minutes), which ended
with `SIGNOFF PASS ctd: 31 passed` (release 1.4 rebuilt, locked bench) and
`SIGNOFF PASS ctd_eco: 32 passed` (release 1.5, patched bench) as release
runs; one of its 40 steps failed, the project's equivalence check of the
ECO netlist, which had no answer then and passes from release 1.6 on. Its
testbench has the power-up fault above, so a run of it from a random start
can fail although the design is the same. `ctd_eco` stays in `signoff/`;
check out a6c4609 to run it.

Release 1.4 (74778df) is release 1.3's RTL and constraints in a new layout
with 40 groups of spare cells (800 cells, 7,056.8 um2), signed off with
`SIGNOFF PASS ctd: 31 passed` in its release run (run record "Release 1.4
spare cells"). Its final layout is release 1.5's starting point, so `make
signoff` on later commits rebuilds it exactly and signs it off as `ctd` with
the locked bench; its views stay in `views/`. To rebuild it alone, check out
74778df into a clean folder with an empty build folder and run `RELEASE=1
make signoff` there. Its figures were 81.30 mW on the workload (estimate),
setup +0.401 ns (shift) and +0.849 ns (func) at ss, hold +0.078 ns at ff,
and the latest SRAM clock pin at 3.417 ns (estimate).

Release 1.3 (436aedb) is the same RTL without spare cells, signed off with
`SIGNOFF PASS ctd: 31 passed` in its release run (run record "Release 1.3
power recovery"). To rebuild it, check out 436aedb into a clean folder with
an empty build folder and run `RELEASE=1 make signoff` there. Its views are
in `views/` of that commit, and its figures were 81.18 mW on the workload,
setup +0.439 ns and hold +0.074 ns at the worst corner, and 44.81% placed
utilization.

Release 1.2 (f834d16) is release 1.1 with the counter clear, made as an ECO
on release 1.1's routed layout (run record "Release 1.2 counter clear
ECO"), and signed off with `SIGNOFF PASS ctd: 31 passed` and
`SIGNOFF PASS ctd_eco: 32 passed` in its release run. To rebuild it, check
out f834d16 into a clean folder with an empty build folder and run
`RELEASE=1 make signoff` there (run record "Release 1.2"). Its views are in
`views/release_1_2/` of that commit, and its figures were 111.55 mW on the
workload, setup +0.675 ns and hold +0.074 ns at the worst corner.

Release 1.1 (f8b601b) is the three-lane grade, signed off with
`SIGNOFF PASS ctd: 31 passed` in `make signoff` and in its release run. To
rebuild it, check out f8b601b into a clean folder with an empty build folder
and run `make signoff` there. Its views are in `views/` of that commit.

Release 1.0 (c0d4809) is the two-lane design, signed off with
`SIGNOFF PASS ctd: 31 passed` in both of its release runs. To rebuild it,
check out c0d4809 into a clean folder with an empty build folder and run
`make signoff` there (run record "Release 1.0").

## Targets and results

| Target | Specification | Measured (release 1.6) | Run |
|---|---|---|---|
| Start from any power-up state | no search starts until 1,024 samples have been written since the core reset; every run passes from a random start of every register and memory word | 224 of 224 random starts pass on release 1.6's sources (every bench run from starts 1 to 8, `backpressure`, `counters`, `workload` and `lost` from 1 to 32); release 1.5's testbench fails 26 of them (seeds 5, 12, 24, 26, 32); `backpressure` passes on the ECO netlist from three two-state random starts; sign-off's two runs from seed 5 pass on the RTL and on both netlists | release 1.6 closing run and `make random-starts random-starts-release15 eco16-netlist-starts` |
| Reads of macro words | none of a word not written since the core reset | none in the twelve runs of the sign-off bench and the 224 random starts; the check fires on a copy of the writer primed after 512 samples | release 1.6 closing run, `make random-starts unwritten-read-fault` |
| Release 1.6 layout change | none | release 1.5's final DEF and netlist, rebuilt by the same rules; no spare cell used, no net rerouted, chains unchanged | release 1.6 closing run (sign-off's `frozen` refuses a start equal to the final layout, so it is not applicable) |
| Lost-record flag `STATUS.lost` | set by each record dropped at the full detection FIFO, also with `DROPPED` at 65,535; cleared by a write of `STATUS` with bit 2 at 1, never locked, with `apb_prdata` at 0; left by a write with bit 2 at 0 and by the clear of `DROPPED`; cleared by the core reset; a drop and a clearing write in one cycle leave it set | the patched bench's twelve runs pass on the patched RTL, and its test `lost` on the ECO netlist; `lost` fails on release 1.4's RTL and final netlist; the register file's unit testbench (861 checks, with a drop meeting a clearing write and drops at saturation) passes and fails on release 1.4's RTL; 26 of 26 targeted mutants caught; 19 model tests pass | release 1.5 run, `make eco-bench eco-netlist-bench eco-unit eco-unit-release eco-mutants eco-model` and sign-off of `ctd_eco` |
| Metal-only change | no cell added, removed, moved or resized; ports, pins, pin order, outline, base layers and clock tree kept, the used spare gate and flop excepted; nets rerouted at most 120 | 0 added, 0 removed, 0 moved, 0 resized; 60 nets rerouted; via4 and met5 unchanged as well; li1 to met4 and their vias changed | release 1.5 run, sign-off of `ctd_eco` (`frozen`, `goals`) |
| Spare cells used | two neighbouring groups near the register file, found by query | 32 cells of five groups (g00, g01, g03, g16, g17), listed by name and role; the other 768 kept their master, place and ties | release 1.5 run, `make eco` (its spare check) |
| Flag flop in scan | mid-chain between two flops of one leaf in chain 0, 1, 3, 4 or 5; 79 spare flops set aside, two core chains of 1,848 | chain 3, between `u_regs.g_id[9].code_q[14]` and `code_q[13]`; 79 set aside, chains 2 and 3 at 1,848; the check fails with the flop at the chain's end; scan shift 8 of 8 chains | release 1.5 run, `make eco-chain-check eco-chain-fault eco-check-scan-shift-final` |
| Spare groups | about 40 groups of 20 cells through the standard-cell area, inputs tied, none in a macro channel's mouth, on the pass-through corridor, on a trunk buffer's site or among the port registers | 40 groups, 800 cells, 7,056.8 um2: 8 in the north channel, 4 in the south channel, 28 in the middle band by unit; every spare kept its master, place and ties after every stage of release 1.4; nearest trunk buffer 70.7 um away | release 1.5 run (release 1.4's layout), `make utilization spare-report` and the stage logs |
| Spare readiness | free tracks over every group, every group's clock stub within the slew limit and insertion cap | every group has free tracks on met2 to met4; all 40 serve `clk_core`, 8 serve `clk_smp`, 9 serve `clk_apb` (estimate by the timer's what-if); farthest control register 287.1 um from a spare flop (peak picker; register file 226.6, ID decoder 195.8, APB bridge 262.2, canceller 257.5, sequencer 239.1 um); release 1.5 uses five groups in part and leaves 35 untouched | release 1.5 run (release 1.4's layout), `make spare-report` |
| Workload power (`power_mw`) | at most 85 mW, the bench's workload at ss with 4 mW stated for each macro | 81.30 mW, of which SRAMs 38.86 mW, estimate (releases 1.4 and 1.5 81.30 mW) | release 1.6 closing run, sign-off of `ctd_eco16` |
| Steady-state power | reported beside the goal | 90.15 mW over three block periods from the first search (clock 21.11, sequential 11.77, combinational 15.62, SRAMs 41.65 mW), estimate, as release 1.4 (release 1.3 90.03 mW); not run on release 1.5 | release 1.6 layout, `signoff run signoff/ctd_eco16_steady.toml --only power` in the working area |
| Setup, every mode and corner | slack >= 0 at 12.8 ns (func), 50 ns (shift) | met: func +0.368, +4.590, +4.933 ns and shift +0.368, +2.395, +3.185 ns at ss, tt, ff, as release 1.5; the worst path is the 12.8 ns read path from the bridge's address to `rsp_rdata[2]` through the flag's OR (release 1.4: func +0.849 and shift +0.401 ns at ss) | release 1.6 closing run, sign-off of `ctd_eco16` |
| Hold, every mode and corner | slack >= 0 | met: func +0.326, +0.142, +0.078 ns and shift +0.326, +0.142, +0.078 ns at ss, tt, ff (as releases 1.4 and 1.5) | release 1.6 closing run, sign-off of `ctd_eco16` |
| SRAM clock gates | an edge in every cycle in which a port samples an active select, one closing edge after each write burst, no other idle edge, read data loaded after each read; scan mode exempt | held in every bank over the twelve bench runs, each check fires on a wrong enable (9 faults); the scan exemption holds over 52 shift cycles of a bank testbench and fails without it | release 1.5 run, `make gate-assertion-faults`; CI, `make gate-assertions gate-assertion-scan` |
| Units' transactions | equal to release 1.2's over every bench run (RTL unchanged since release 1.3; release 1.5's flag is a patch in `eco/`) | equal in all twelve runs against f354b60, on `rtl/` | CI, `make compare-transactions` |
| Search and re-search of one block | at most 41,000 cycles at three lanes | 39,196 cycles on the workload | release 1.6 closing run, sign-off bench |
| Forward transform | about 1,300 cycles at three lanes | 1,337 | release 1.5 run, sign-off bench |
| Placed utilization in the released outline | at most 45%, at the first global placement and at detailed placement | 44.96% at the first global placement (2,503 um2 inside the bar), 44.92% at detailed placement (5,339 um2), release 1.4's cells, which the ECO keeps | release 1.5 run, `make utilization` |
| Die area | at most 6,968,000 um2 | 6,967,700 um2 (3,218.16 x 2,165.12 um) | release 1.5 run, sign-off |
| LEF abstract against releases 1.4, 1.1 and 1.0 | outline, pins and met5 rails equal | equal to release 1.4's and release 1.1's (`make eco-compare-lef`) and release 1.0's for release 1.4 (`make compare-lef`) | release 1.5 run |
| clk_core insertion delay at ss | at most 3.5 ns at the mean, the port registers, the pass-through ranks and the SRAM clock pins | mean 3.235 ns, ranks 2.941 ns, latest detection port register 3.119 ns, latest other port register 3.359 ns, latest SRAM pin 3.418 ns (estimate, 0.082 ns inside; release 1.4 3.358 and 3.417 ns); the what-if before routing gave release 1.4's figures: met | release 1.5 run, `make eco-check-clock-report eco-clock-whatif` |
| SRAM read pins against their capture registers at ss | no read pin after its capture registers, lag within 0.439 ns | +0.017 to +0.415 ns (release 1.4 +0.019 to +0.415 ns) | release 1.5 run, `make eco-check-clock-report` |
| Registers at ports from the mean | within 0.5 ns | 0.348 ns | release 1.5 run, `make eco-check-clock-report` |
| Pass-through segments at ss (setup) and ff (hold) | budgets of the specification | setup +5.03, +6.43, +3.92 ns; hold +0.09, +0.92, +0.16 ns (as release 1.4) | release 1.5 run, `make eco-check-passthrough-report` |
| SRAM input hold at ff | slack >= 0 | +0.088 ns, estimate (as release 1.4) | release 1.5 run, `make eco-check-macro-hold` |
| Hold buffers | under 8% of cell area | 0.17% | release 1.5 run, `make eco-check-hold-share` |
| Static IR drop | the block's share 2.5% | 0.043% (0.69 mV) at the worst supply, estimate | release 1.6 closing run, sign-off |
| Standard cells | about 38,000 (no bar for this grade) | 56,584 in sign-off's synthesis of release 1.4's RTL, 56,728 of the patched RTL; 800 spare cells in the layout, 32 of them used | release 1.5 run, sign-off of `ctd` and `ctd_eco` |
| Withdrawn cells in netlist, DEF and GDS | none, spare cells counted | 0 | release 1.5 run, `make eco-check-check-cells-final` |
| DRC, LVS, router violations | clean | clean | release 1.6 closing run, sign-off of `ctd_eco16`; release 1.5 run for `ctd` |
| Scan shift through every chain | all chains, spare flops set aside | 8 of 8 in their new order; 79 spare flops set aside | release 1.5 run, `make eco-check-scan-shift-final` |
| Final netlist against the RTL | equal with scan off | sign-off's `equiv` and `rtl` checks pass on the ECO netlist against the patched RTL; the project's own check, with the flag's spare gate and flop mapped to the RTL's instances, ends EQUIVALENT (exit 0) in 225 s and fails on a wrong map and on a moved pin; release 1.4's final netlist is equivalent to its RTL | release 1.6 closing run, `make eco-check-equivalence-final equivalence-final` in the working area |
| Bench | every case of `tests/cases` on the RTL, within 40 s | release 1.6's bench: 18 cases and the tests `counters` and `lost` in twelve runs, two of them from seed 5's random start, none failing, 79 s; release 1.5's patched bench 100 s and the locked bench 77 s in release 1.5's release run; over the 40 s | release 1.6 closing run; release 1.5 run |
| Coverage and mutants | sign-off's figures | patched RTL: 98.951% of lines, 97.946% of branches (release 1.5 97.838%); 29 of 30, with `issue_slots[1]` proved equivalent and drawn again, the survivor the equivalent one of release 1.0, and 20 of 20 | release 1.6 closing run, sign-off of `ctd_eco16` |
| Read-in of the hand-off views | no error, ports and supplies joined, model within 0.02 ns of the flat block | 0 failed at ss and ff; worst difference -0.0061 ns (ss), -0.0025 ns (ff) | release 1.5 run, `make eco-check-readin` |
| CI | within 180 minutes, aim 20 | 28 passed, 0 failed on a clean clone of 0794f2d with an empty HOME and no other variable than PATH, in 24.3 minutes beside a release run; release 1.5's 26 checks took 26.9 and 27.6 minutes on two clean clones of 105aa49 side by side | `.ci/run` |

Figures on paths through an SRAM, the SRAM clock pins, the IR drop and the
power rest on the SRAM's typical-only Liberty and its stated 4 mW, and are
estimates.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, the
layout tool, the simulator and the equivalence checker), OpenROAD, KLayout,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `PDK_ROOT` must point at the sky130A kit.

| Command | What it does |
|---|---|
| `make ci` | the CI checks in three lanes side by side: the function lane (model tests, sign-off of design, bench, coverage and mutants, the transaction comparison and bound assertions, the counter tests and their targeted mutants, the lane schedule test, the gate assertions, the four-state run, the LEF comparison with release 1.0), the implementation lane (the flow through global placement with its checks, equivalence, early sign-off, floorplan and cell-list checks, scan shift, the spare checks' faults) and the release 1.5 and 1.6 lane (the patched model, unit testbench, lost test and mutants, `ctd_eco`'s design, bench, coverage and mutants, the random-start short form and `ctd_eco16`'s design, bench, coverage and mutants) |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, fill and GDS |
| `make reports` | insertion delay with the SRAM read pins' order and capture lag, the spare report, pass-through segments, SRAM input hold at ff, hold-buffer share, utilization to two decimals at detailed and at the first global placement, the spare checks' faults |
| `make spare-report` | the spare groups' readiness for a metal-only change, in `build/flow/spare_report.tsv`: each group's place, cells and free tracks, the nearest clock nets with each stub's effect on slew and capped arrivals, and the reach from the control units' registers |
| `make spare-faults` | the spare check on a copy with one spare moved, the scan stitch and the floorplan check with one spare flop clocked, and the check of unclocked registers with a design flop on a tie net, each of which must fail |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC and the cell-list script, checked against each other |
| `make views` | copies the LEF, the two Liberty models and the two SDC files into `views/`, where they are committed |
| `make readin` | the read-in test: the block as a hard macro in a small test top, laid out and timed at ss and ff |
| `make readin-faults` | the read-in test on a LEF with a pin renamed and on rails off the block's pitch, which it must fail |
| `make compare-lef` | compares `views/ctd.lef` (or `COMPARE_LEF`) with release 1.0's abstract: outline, every pin's direction, use, layer and shapes, and the met5 rails |
| `make compare-lef-fault` | the same comparison on a LEF with `det_ready` moved by 0.46 um, which it must fail |
| `make breakdown` | synthesis with every module kept, and a table of cells, area and flops by unit and by part of the engine (see `tools/README.rst`) |
| `make layout-picture` | the layout picture in `runs/` from the routed DEF |
| `make signoff` | everything from a clean checkout: the layout, the project's own checks, the release 1.5 ECO and its checks, release 1.6's random-start tests, and the sign-off of `ctd` (release 1.4 rebuilt, locked bench) and `ctd_eco16` (releases 1.5 and 1.6, release 1.6's bench); `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` makes the sign-off runs release runs |
| `make counters-unit`, `make counters-unit-release` | the register-file unit testbench of the counter clear and the bench run with the test `counters`, and the same tests failing on release 1.1's RTL |
| `make counter-mutants` | 20 targeted mutants of the counter clear, each of which must fail a test |
| `make compare-transactions` | the units' transactions in every bench run, compared in value and order with those of the RTL at `BASE` (f354b60, release 1.2's RTL with the counter clear applied), both at three lanes |
| `make assertions` | every bench run at three lanes with assertions bound into `ctd`: read-back reads spaced from the transform writes, the window segment held through a search, the threshold from the settled window energy and the window peak updated before the re-search takes it (`ASSERT_RTL` names another RTL folder) |
| `make unit-equivalence UNIT=ctd_canceller` | proves one module of `rtl/` equal to the same module at `BASE` |
| `make gate-assertions`, `make gate-assertion-faults` | every bench run with assertions bound into each SRAM bank: an edge on each port in every cycle in which it samples an active select, one closing edge after each write burst and no other idle edge, the read data loaded after each read and held otherwise; and each check firing on a copy of the RTL with a wrong enable |
| `make lane-schedule-test` | the lane schedule's unit testbench at three and two lanes and the from-reset proof, on the RTL and on the mutant `issue_slots[1]` stuck at 1 |
| `make load-counts` | SRAM port accesses and register bank loads over the workload run (`LOAD_RTL`, `LOAD_DB` name another RTL and placed layout) |
| `scripts/power_table.py FOLDER` | sign-off power of a sign-off output folder by unit, by SRAM macro with its clock pins' edges, and by class |
| `signoff run signoff/ctd_steady.toml --only power --out build/signoff/steady` | the sign-off power over three block periods from the first search start |
| `make compare-lef-release11` | the built abstract against release 1.1's |
| `make eco-sources` | copies `rtl/`, `tb/` and `model/` to `build/eco/src` and applies the release 1.5 patches in `eco/` |
| `make eco` | the release 1.5 ECO on release 1.4's final layout: the netlist change from the spare cells, the route of the changed nets alone, the final layout with its spare check, GDS and hand-off views in `build/eco/handoff` |
| `make eco-views` | copies the ECO's LEF, Liberty and SDC into `views/release_1_5/` |
| `make eco-chain-check`, `make eco-chain-fault` | the ECO's scan chains against release 1.4's (79 spare flops set aside, two core chains of 1,848), and the same check on a copy with the flag flop at its chain's end, which must fail |
| `make eco-clock-whatif`, `make eco-check-clock-report` | the clock report of the ECO's netlist change before routing, with release 1.4's parasitics, and of the routed ECO layout |
| `make eco-check-NAME` | runs the check `NAME` (as in `scan-shift-final`, `readin`, `passthrough-report`) on the ECO layout |
| `make eco-compare-lef` | the ECO's abstract against release 1.4's and release 1.1's |
| `make eco-model`, `make eco-unit`, `make eco-unit-release`, `make eco-mutants` | the patched model's tests, the register file's unit testbench and the bench run with the test `lost` on the patched RTL, the same failing on release 1.4's RTL, and 26 targeted mutants of the flag |
| `make eco-bench`, `make eco-netlist-bench` | every run of the patched bench on the patched RTL, and the test `lost` on the ECO's gate netlist |
| `make eco-picture` | the layout picture of release 1.5 with the used spares and the ECO's wiring marked |
| `make eco16-sources` | copies release 1.5's patched sources to `build/eco16/src` and applies the release 1.6 patch in `eco16/` |
| `make random-starts` | every bench run of `eco16/design.json` from random starts 1 to 8, and `backpressure`, `counters`, `workload` and `lost` from 1 to 32, on `RANDOM_RTL` with the testbench in `RANDOM_BENCH` (release 1.6's by default), printing every failing seed and run |
| `make random-starts-short`, `make random-starts-release15` | the four tests from seed 5 on release 1.6's sources (CI), and the same on release 1.5's, which must fail |
| `make unwritten-read-fault` | the testbench's check of reads of unwritten macro words on a writer primed after 512 samples, which must fire |
| `make eco16-netlist-starts` | `backpressure` with release 1.6's testbench on the ECO's final netlist from two-state random starts 1 to 3, side by side |
| `signoff run signoff/ctd_eco16_steady.toml --only power --out build/signoff/ctd_eco16_steady` | the sign-off power of release 1.6 over three block periods from the first search start |

`make ci` is the test command that CI runs. `build/` holds every result and
can be a link to a scratch disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `ctd` |
| `tb/` | top-level testbench, scan shift testbench and a behavioural SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | model tests, the generated bench cases, the transaction logger, the bound assertions, unit testbenches and the spare checks' fault tests |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and hand-off stages |
| `scripts/` | cell list, floorplan and hand-off checks, reports, GDS merge, CI |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | release 1.5: the RTL, testbench and model patches, their tests, and the ECO's layout scripts and checks |
| `eco16/` | release 1.6: the testbench patch, the design description of `ctd_eco16`, its make include and the equivalence check's map of the ECO's spare cells |
| `signoff/` | sign-off configurations (`ctd` for release 1.4, `ctd_eco` for release 1.5, `ctd_eco16` for release 1.6, `ctd_steady` and `ctd_eco16_steady` for the power over three block periods), their shared part, the specification's limits and the open items |
| `views/` | the committed hand-off views of release 1.4, which `make` rebuilds (`make views`), and in `views/release_1_5/` those of release 1.5 (`make eco-views`): LEF abstract, Liberty at ss and ff, SDC for each mode |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table, run records, the sign-off record file and the layout picture |

The block is flat, so it has no second level and no flat-hierarchy timing
script.

## Known weaknesses

- Release 1.6 is signed off in its closing run. Its release run had not
  ended at this commit (`ctd_eco16`'s DRC was still running).
- The locked testbench, and release 1.5's patched one, hold the resets low
  from time zero. From a random start in which the core reset
  synchronizer's output also starts low, the simulator leaves the writer's
  sample and block counts at their start values and the first search starts
  early (`+test=backpressure +verilator+rand+reset+2 +verilator+seed+5` ends
  with 12 errors on `rtl/`; seeds 5, 12, 24, 26 and 32 of 1 to 32 fail).
  This is a fault of the testbench's power-up in every release from 1.0 to
  1.5, not of the silicon. `ctd` still signs off release 1.4 with the
  locked testbench, whose runs take seed 1's start or a zero start.
- Release 1.6's fix is in the testbench alone; no register was given a
  reset, because none lacks one. A chip simulation that starts the block
  from random values in two states needs the same power-up sequence
  (*Chirp-tag correlation detector integration notes*, section Resets).
- In the working area, a second run of `make eco` after the ECO layout
  changed left `build/eco/handoff/ctd.v` at the earlier netlist, because
  the hand-off rules run with `6_final.odb` taken as up to date. A clean
  build writes it correctly (release 1.5's release run matched the final
  netlist byte for byte); the make include is locked.
- Release 1.5: the drop and
  a clearing write in one core cycle, and a drop while `DROPPED` is
  saturated, are tested on the register file's unit testbench alone; the
  whole-block bench clears across the drops of one search, and on the ECO
  netlist runs `lost` from one two-state start. The ECO takes five groups
  where the plan had two, because the register file's APB side and its
  clock gates stand on the two sides of the macro row (run record
  "Release 1.5 lost-record flag ECO").
- The sign-off bench took 79 s (release 1.6's bench, `ctd_eco16`) in
  release 1.6's closing run, 77 s (locked bench, `ctd`) and 100 s
  (patched bench, `ctd_eco`) in release 1.5's release run, 84 s in release
  1.4's, and 81 s and 95 s in two runs of the bench alone (the second on an
  otherwise idle machine), over the 40 s that the sign-off command asks for. The twelve runs go in
  parallel after about 105 s of compilation, and five long runs take 60 s
  of the total. Release 1.3's 40 SRAM clock gates slowed the simulator from
  420 to 620 simulated us a second to 260 to 490 (run record "Release 1.4
  spare cells"). The bench is locked.
- The latest SRAM clock pin reaches 3.418 ns in releases 1.5 and 1.6 (estimate, measured in release 1.5's release run on the same layout),
  0.082 ns inside the 3.5 ns cap, against 3.417 ns in release 1.4 and
  3.243 ns in release 1.3. The clock ECO acts only above 3.42 ns, and the
  stage scripts were kept as release 1.3's.
- Placed utilization at the first global placement leaves 2,503 um2 under
  45%, room for about 14 more spare groups or a small change of RTL.
- The spare report's stub figures are the timer's what-if on placement
  estimates added to the extracted figures, and its reach is the Manhattan
  distance from each register's clock pin to the nearest spare flop, not a
  routed change. The fullest global-route cell over groups spare_g13 and
  spare_g14 (register file) has no free track, though the groups' cells
  together have 16 to 41 a layer.
- `clk_apb` has no clock gates, so a new `clk_apb` bit would join the
  nearest `clk_apb` register clock net through the spare gate; 9 groups
  serve it within the limits, and 8 serve `clk_smp`.
- The bank scan testbench holds the selects low through each shift, so the
  exit from scan with shift data left in the select registers (scan flops
  on the chip) is not covered.
- Setup at ss is +0.368 ns in both modes in release 1.5, on the read path
  to `rsp_rdata[2]` through the flag's OR, against +0.849 ns (func) and
  +0.401 ns (shift) in release 1.4 and +0.732 and +0.675 ns in release 1.2.
- A core reset in the middle of a write burst leaves the testbench model's
  write port selected until the next write to that bank. The bench passes
  through it, and the gate assertions count it.
- No further register bank was gated beyond the SRAM banks. The load counts
  name idle banks of under 1,000 bits in the decoder, the picker and the
  register file (*Chirp-tag correlation detector design review*, R20).
- The sign-off mutant `issue_slots[1]` stuck at 1 in the lane schedule
  survives the locked bench. Its from-reset proof and unit testbench
  (`make lane-schedule-test`) stand outside it, and sign-off does not read
  them.
- A clear and an event of the same counter in one cycle, and a saturated
  counter, are tested on the register file alone, not from the ports. A
  clearing write cut short by `rst_apb_n` is not tested.
- The writer's and the picker's changes move their cycle timing, so they are
  compared with release 1.0 on the values and order of their transactions
  over every bench run and checked by bound assertions, not proved. The
  picker's two list changes keep its timing but were checked by simulation
  only.
- Flat synthesis meets the clock with 0.02 ns to spare by its own estimate.
- The read pins' capture lag reaches +0.415 ns against the 0.439 ns bound,
  and is held by the tree, route and ECO stages together.
- The sign-off goal reads the workload's search only. The four-chirp figure
  comes from the log of its own bench run.
- The sign-off RTL check covers 633 of 34,990 compare points only with
  random cycles (616 in release 1.3).
- The met5 rails' pitch, width and offset are the block's own until they are
  confirmed against the chip's rail plan.
- Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
- Shift mode is not held in the Liberty models; the chip times it flat or
  against the shift budgets (*Chirp-tag correlation detector integration
  notes*, section Scan).
