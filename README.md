# Chirp-tag correlation detector (ctd)

`ctd` finds the chirps of acoustic tags in the one hydrophone channel of the
tracking receiver. It buffers complex baseband samples (16-bit I and Q at
625 kS/s) in a ring of 2,048 samples, correlates each new block of 512 samples
against twelve chirp replicas with 1,024-point radix-4 transforms, subtracts
what it found, searches once more, and sends tag IDs and detections as 64-bit
records. An 80-bit pass-through bus crosses the block in exactly two register
stages. The block is closed flat on sky130hd at 78.125 MHz with eight
512x32 SRAM macros, under the fab's restricted cell list.

![Routed layout of ctd release 1.2: the eight SRAM macros, standard cells coloured by unit, the clock trunk, the pass-through ranks, the port groups and the 67 cells of the counter-clear ECO](runs/ctd_eco_layout.png)

The picture shows the routed layout of release 1.2: the die outline, the
eight SRAM macros with their instance names, the standard cells coloured by
unit and shaded by placement density, the `clk_core` trunk and its buffers,
the two pass-through ranks at the west and east edges, the port groups on
each side, and in magenta the 67 cells that the ECO of release 1.2 added
(the decode beside the APB bridge at the north edge, three buffers below
`u_bbank1` and the counter gates in the register file). The power grid is
left out. `make eco-picture` on f834d16 draws it from the routed DEF, and
`make layout-picture` draws release 1.1's (`runs/ctd_layout.png`).

**Release 1.3 is in work on main:** a new layout for the same place in the
chip, with the counter clear of release 1.2 in the RTL and the SRAM ports'
clocks gated for power. Until it is released, the figures below are those of
release 1.2.

**Release 1.2 is f834d16, release 1.1 with a counter clear, signed off.** A
write of any value to `SKIPPED`, `DROPPED` or `DEC_FAIL` clears that
counter (*Chirp-tag correlation detector interface*, section Registers). It
was made as an ECO on release 1.1's routed layout: `make eco` on f834d16
adds 67 cells and routes 157 nets again, with no cell of release 1.1 moved,
removed or resized (run record "Release 1.2 counter clear ECO"). To rebuild
it, check out f834d16 into a clean folder with an empty build folder and run
`RELEASE=1 make signoff` there, which rebuilt release 1.1, ran the ECO and
all the project's checks on both, and gave `SIGNOFF PASS ctd: 31 passed`
and `SIGNOFF PASS ctd_eco: 32 passed`, each a release run (run record
"Release 1.2"). Its views are in `views/release_1_2/` of that commit. On
main the RTL, model and testbench hold the counter clear, and the ECO's
scripts and configuration are gone.

Release 1.1 (f8b601b) is the three-lane grade, signed off with
`SIGNOFF PASS ctd: 31 passed` in `make signoff` and in its release run. To
rebuild it, check out f8b601b into a clean folder with an empty build folder
and run `make signoff` there. Its views are in `views/` until release 1.3
replaces them.

Release 1.0 (c0d4809) is the two-lane design, signed off with
`SIGNOFF PASS ctd: 31 passed` in both of its release runs. To rebuild it,
check out c0d4809 into a clean folder with an empty build folder and run
`make signoff` there (run record "Release 1.0").

## Targets and results

| Target | Specification | Measured (release 1.2) | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 12.8 ns (func), 50 ns (shift) | met: func +0.732, +4.227, +4.690 ns and shift +0.675, +2.538, +3.267 ns at ss, tt, ff | release 1.2 run, sign-off |
| Hold, every mode and corner | slack >= 0 | met: func +0.321, +0.146, +0.074 ns and shift +0.329, +0.155, +0.074 ns at ss, tt, ff | release 1.2 run, sign-off |
| ECO size against release 1.1's routed layout | ports, pins, pin order, outline, placement and clock tree kept; goals of `signoff/ctd_eco.toml` | kept; 67 cells added (goal 67), 0 removed, moved or resized, 157 nets rerouted (goal 250) | release 1.2 run, sign-off `frozen` and `goals` |
| Counter clear | as *Chirp-tag correlation detector interface* states | the test `counters` and the register-file unit testbench pass, and fail on release 1.1's RTL; 20 of 20 targeted mutants caught; the locked bench passes with every unit's transactions equal to release 1.1's | release 1.2 run, `make eco-unit eco-unit-release eco-mutants eco-locked-bench` |
| Search and re-search of one block | at most 41,000 cycles at three lanes | 39,196 cycles on the workload, 39,227 with four 512-sample chirps | release 1.2 run, sign-off bench |
| Forward transform | about 1,300 cycles at three lanes | 1,337 | release 1.2 run, sign-off bench |
| Placed utilization in the released outline | at most 45% | 44.95% with the ECO's 546 um2 (3,297 um2 inside the bar; release 1.1 44.9%, 3,843 um2) | release 1.2 run, `make eco-utilization` |
| Die area | at most 6,968,000 um2 | 6,967,700 um2 (3,218.16 x 2,165.12 um) | release 1.2 run, sign-off |
| LEF abstract against releases 1.1 and 1.0 | outline, pins and met5 rails equal | the same file as release 1.1's, equal to release 1.0's (`make eco-compare-lef`, `make compare-lef`) | release 1.2 run |
| clk_core insertion delay at ss | at most 3.5 ns at the mean, the port registers, the pass-through ranks and the SRAM clock pins | mean 3.291 ns, ranks 3.088 ns, latest detection port register 3.127 ns, latest other port register 3.337 ns, latest SRAM pin 3.395 ns (estimate): met, 0.105 ns of margin at the latest | release 1.2 run, `make eco-check-clock-report` |
| Registers at ports from the mean | within 0.5 ns | 0.274 ns | release 1.2 run, `make eco-check-clock-report` |
| Pass-through segments at ss (setup) and ff (hold) | budgets of the specification | setup +3.87, +6.35, +4.59 ns; hold +0.28, +1.08, +0.18 ns | release 1.2 run, `make eco-check-passthrough-report` |
| Hold buffers | under 8% of cell area | 0.29% | release 1.2 run, `make eco-check-hold-share` |
| Static IR drop | the block's share 2.5% | 0.072% (1.15 mV) on VGND, 0.063% (1.01 mV) on VPWR, estimate | release 1.2 run, sign-off |
| Power on the workload | none set | 111.55 mW, of which SRAMs 66.7 mW, estimate | release 1.2 run, sign-off |
| Standard cells | about 38,000 (no bar for this grade) | 59,243 in release 1.1's synthesis and 67 from the ECO; 59,619 in the patched RTL's synthesis, sign-off's reference | release 1.2 run, sign-off |
| Withdrawn cells in netlist, DEF and GDS | none | 0 | release 1.2 run, `make eco-check-check-cells-final` |
| DRC, LVS, router violations | clean | clean | release 1.2 run, sign-off |
| Scan shift through every chain | all chains | 8 of 8 | release 1.2 run, `make eco-check-scan-shift-final` |
| Final netlist against the RTL | equal with scan off | equivalent to the patched RTL | release 1.2 run, `make eco-check-equivalence-final` and sign-off |
| Bench | every case of `tests/cases` on the RTL, within 40 s | 18 cases and the test `counters` in twelve runs, none failing; 58.6 s in `ctd_eco`'s release run, over the 40 s (63.6 s for release 1.1's own bench in the same run of `make signoff`) | release 1.2 run, sign-off bench |
| Coverage and mutants | sign-off's figures | 98.946% of lines, 97.833% of branches; 29 of 30 (the survivor is the equivalent one of release 1.0) and 20 of 20 | release 1.2 run, sign-off |
| Read-in of the hand-off views | no error, ports and supplies joined, model within 0.02 ns of the flat block | 0 failed at ss and ff; worst difference -0.0062 ns (ss), -0.0021 ns (ff) | release 1.2 run, `make eco-check-readin` |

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
| `make ci` | the CI checks: model tests, sign-off of design, bench, coverage and mutants, the transaction comparison and bound assertions, the counter tests and their targeted mutants, the flow through global placement with its checks, equivalence, early sign-off, floorplan and cell-list checks, scan shift, the four-state run, the LEF comparison with release 1.0 |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, fill and GDS |
| `make reports` | insertion delay with the SRAM read pins' order and capture lag, pass-through segments, SRAM input hold at ff, hold-buffer share, utilization to two decimals |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC and the cell-list script, checked against each other |
| `make views` | copies the LEF, the two Liberty models and the two SDC files into `views/`, where they are committed |
| `make readin` | the read-in test: the block as a hard macro in a small test top, laid out and timed at ss and ff |
| `make readin-faults` | the read-in test on a LEF with a pin renamed and on rails off the block's pitch, which it must fail |
| `make compare-lef` | compares `views/ctd.lef` (or `COMPARE_LEF`) with release 1.0's abstract: outline, every pin's direction, use, layer and shapes, and the met5 rails |
| `make compare-lef-fault` | the same comparison on a LEF with `det_ready` moved by 0.46 um, which it must fail |
| `make breakdown` | synthesis with every module kept, and a table of cells, area and flops by unit and by part of the engine (see `tools/README.rst`) |
| `make layout-picture` | the layout picture in `runs/` from the routed DEF |
| `make signoff` | everything from a clean checkout: the layout, the project's own checks and the sign-off (`ctd`); `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` makes the sign-off run a release run |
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

`make ci` is the test command that CI runs. `build/` holds every result and
can be a link to a scratch disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `ctd` |
| `tb/` | top-level testbench, scan shift testbench and a behavioural SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | model tests, the generated bench cases, the transaction logger and the bound assertions |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and hand-off stages |
| `scripts/` | cell list, floorplan and hand-off checks, reports, GDS merge, CI |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration (`ctd`), its shared part, the specification's limits and the open items |
| `views/` | the committed hand-off views of release 1.1: LEF abstract, Liberty at ss and ff, SDC for each mode (`make views`) |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table, run records, the sign-off record file and the layout picture |

The block is flat, so it has no second level and no flat-hierarchy timing
script.

## Known weaknesses

- The sign-off bench took about 60 s for each configuration in the release 1.2 run (63.6 s for release 1.1's own RTL and bench, 58.6 s for release 1.2's), over the 40 s that the sign-off command
  asks for. The test `counters` of release 1.2 adds about 3.5 s; the rest
  follows the machine and the sign-off's other checks running beside the
  bench (run record "Release 1.2 counter clear ECO").
- CI (`.ci/run`) took 24 and 40 minutes on clean clones, each beside a
  sign-off run on the same machine, over the 20 minutes aimed at.
  The function checks of both configurations take most of it.
- Release 1.2's functional setup slack at ss is +0.732 ns against +0.785 ns
  in release 1.1, on the read multiplexer's APB crossing, which the ECO's
  address buffer loads.
- A clear and an event of the same counter in one cycle, and a saturated
  counter, are tested on the register file alone, not from the ports. A
  clearing write cut short by `rst_apb_n` is not tested.

- The placed utilization is 44.95% with the ECO's cells, 3,297 um2 inside
  the 45% bar (3,843 um2 in release 1.1). Placement moved the placed area by
  several thousand um2 between RTL versions whose synthesis differed by
  less, so a later change that is not an ECO can cross it.
- The writer's and the picker's changes move their cycle timing, so they are
  compared with release 1.0 on the values and order of their transactions
  over every bench run and checked by bound assertions, not proved. The
  picker's two list changes keep its timing but were checked by simulation
  only.
- Flat synthesis meets the clock with 0.02 ns to spare by its own estimate.
- The latest SRAM clock pin keeps 0.105 ns to the 3.5 ns cap (estimate).
- The closing run's mutants check had two survivors: the equivalent one of
  release 1.0 and one in the picker's slot exponent, for which the case
  `low_exponent` was added after the run. The release runs list only the
  first.
- The sign-off goal reads the workload's search only. The four-chirp figure
  comes from the log of its own bench run.
- The sign-off RTL check covers 599 of 34,926 compare points of release 1.2
  only with random cycles (591 in release 1.1).
- The met5 rails' pitch, width and offset are the block's own until they are
  confirmed against the chip's rail plan.
- Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
- Shift mode is not held in the Liberty models; the chip times it flat or
  against the shift budgets (*Chirp-tag correlation detector integration
  notes*, section Scan).
