# Chirp-tag correlation detector (ctd)

`ctd` finds the chirps of acoustic tags in the one hydrophone channel of the
tracking receiver. It buffers complex baseband samples (16-bit I and Q at
625 kS/s) in a ring of 2,048 samples, correlates each new block of 512 samples
against twelve chirp replicas with 1,024-point radix-4 transforms, subtracts
what it found, searches once more, and sends tag IDs and detections as 64-bit
records. An 80-bit pass-through bus crosses the block in exactly two register
stages. The block is closed flat on sky130hd at 78.125 MHz with eight
512x32 SRAM macros, under the fab's restricted cell list.

![Routed layout of ctd release 1.3: the eight SRAM macros, standard cells coloured by unit, the clock trunk, the pass-through ranks, the port groups and the 16 SRAM clock gates](runs/ctd_layout.png)

The picture shows the routed layout of release 1.3: the die outline, the
eight SRAM macros with their instance names, the standard cells coloured by
unit and shaded by placement density, the `clk_core` trunk and its buffers,
the two pass-through ranks at the west and east edges, the port groups on
each side, and in magenta the 16 clock gates beside the SRAM clock pins. The
power grid is left out. `make layout-picture` draws it from the routed DEF.

**Release 1.3 is 436aedb, signed off.** It is a new layout for the same
place in the chip. The counter clear of release 1.2 is in the RTL, and each
SRAM port's clock stops while the port is idle, which takes the sign-off
workload power from 111.55 mW to 81.18 mW against the goal of 85 mW
(estimates). Nothing at the ports changes (release notes in
`doc/release_notes.rst`, run record "Release 1.3 power recovery"). A clean
checkout of 436aedb with an empty build folder ran `RELEASE=1 make signoff`,
which built the layout, ran all the project's checks and the sign-off as a
release run: `SIGNOFF PASS ctd: 31 passed`, the report marked as a release
run with nothing not run, the lock check passing, the committed views equal
to the rebuilt ones and the recorded figures equal to `runs/signoff.csv`
(17 of 17). Every figure equals the closing run's but the bench time. The targets below give the figures of that run
(`release 1.3 run`).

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

| Target | Specification | Measured (release 1.3) | Run |
|---|---|---|---|
| Workload power (`power_mw`) | at most 85 mW, the bench's workload at ss with 4 mW stated for each macro | 81.18 mW, of which SRAMs 38.86 mW, estimate (release 1.2 111.55 mW) | release 1.3 run, sign-off |
| Steady-state power | reported beside the goal | 90.03 mW over three block periods from the first search, estimate (release 1.2 117.52 mW) | closing run, `signoff/ctd_steady.toml` |
| Setup, every mode and corner | slack >= 0 at 12.8 ns (func), 50 ns (shift) | met: func +0.486, +4.650, +4.958 ns and shift +0.439, +2.404, +3.195 ns at ss, tt, ff | release 1.3 run, sign-off |
| Hold, every mode and corner | slack >= 0 | met: func +0.315, +0.143, +0.074 ns and shift +0.320, +0.145, +0.074 ns at ss, tt, ff | release 1.3 run, sign-off |
| SRAM clock gates | an edge in every cycle in which a port samples an active select, one closing edge after each write burst, no other idle edge, read data loaded after each read | held in every bank over the twelve bench runs (13,812,606 accesses); each check fires on a wrong enable (9 faults) | release 1.3 run, `make gate-assertions gate-assertion-faults` |
| Units' transactions | equal to release 1.2's over every bench run | equal in all twelve runs against f354b60 | closing run, `make compare-transactions` |
| Counter clear | as *Chirp-tag correlation detector interface* states | the test `counters` and the register-file unit testbench pass, and fail on release 1.1's RTL; 20 of 20 targeted mutants caught | CI, `make counters-unit counters-unit-release counter-mutants` |
| Search and re-search of one block | at most 41,000 cycles at three lanes | 39,196 cycles on the workload | release 1.3 run, sign-off bench |
| Forward transform | about 1,300 cycles at three lanes | 1,337 | release 1.3 run, sign-off bench |
| Placed utilization in the released outline | at most 45% | 44.81% at repair and detailed placement, 12,785 um2 inside the bar (release 1.2 44.95%, 3,297 um2); 44.85% at the first global placement | release 1.3 run, `make utilization` |
| Die area | at most 6,968,000 um2 | 6,967,700 um2 (3,218.16 x 2,165.12 um) | release 1.3 run, sign-off |
| LEF abstract against releases 1.1 and 1.0 | outline, pins and met5 rails equal | equal (`make compare-lef-release11`, `make compare-lef`); the pins' antenna figures follow the new routing | release 1.3 run |
| clk_core insertion delay at ss | at most 3.5 ns at the mean, the port registers, the pass-through ranks and the SRAM clock pins; SRAM pins by 3.45 ns after the first tree build | mean 3.221 ns, ranks 2.969 ns, latest detection port register 3.145 ns, latest other port register 3.289 ns, latest SRAM pin 3.243 ns (estimate), 3.236 ns after the first tree build: met | release 1.3 run, `make clock-report` and the tree log |
| SRAM read pins against their capture registers at ss | no read pin after its capture registers, lag within release 1.2's largest, 0.439 ns | +0.049 to +0.416 ns | release 1.3 run, `make clock-report` |
| Registers at ports from the mean | within 0.5 ns | 0.391 ns | release 1.3 run, `make clock-report` |
| Pass-through segments at ss (setup) and ff (hold) | budgets of the specification | setup +4.98, +6.54, +4.07 ns; hold +0.19, +0.98, +0.07 ns | release 1.3 run, `make passthrough-report` |
| SRAM input hold at ff | slack >= 0 | +0.088 ns, estimate | release 1.3 run, `make macro-hold` |
| Hold buffers | under 8% of cell area | 0.23% | release 1.3 run, `make hold-share` |
| Static IR drop | the block's share 2.5% | 0.043% (0.69 mV) at the worst supply, estimate | release 1.3 run, sign-off |
| Standard cells | about 38,000 (no bar for this grade) | 56,584 in synthesis | release 1.3 run, sign-off |
| Withdrawn cells in netlist, DEF and GDS | none | 0 | release 1.3 run, `make check-cells-final` |
| DRC, LVS, router violations | clean | clean | release 1.3 run, sign-off |
| Scan shift through every chain | all chains | 8 of 8 | release 1.3 run, `make scan-shift-final` |
| Final netlist against the RTL | equal with scan off | equivalent | release 1.3 run, `make equivalence-final` and sign-off |
| Bench | every case of `tests/cases` on the RTL, within 40 s | 18 cases and the test `counters` in twelve runs, none failing; 79.1 s in the release run and 81.2 s in the closing run, over the 40 s | release 1.3 run, sign-off bench |
| Coverage and mutants | sign-off's figures | 98.948% of lines, 97.833% of branches; 28 of 30 (survivors: the equivalent one of release 1.0 and `issue_slots[1]`, answered by `make lane-schedule-test`) and 20 of 20 | release 1.3 run, sign-off |
| Read-in of the hand-off views | no error, ports and supplies joined, model within 0.02 ns of the flat block | 0 failed at ss and ff; worst difference -0.0067 ns (ss), -0.0019 ns (ff) | release 1.3 run, `make readin` |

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

- The sign-off bench took 79.1 s in the release run and 81.2 s in the
  closing run, over the 40 s that the sign-off command asks for. Both runs
  shared the machine with CI or a second power run. In release 1.2's runs it
  took 58.6 to 64.2 s (run record "Release 1.3 power recovery").
- CI (`.ci/run`) took 21.9 and 24.4 minutes on clean clones, each beside a
  sign-off run, over the 20 minutes aimed at. The sign-off function checks
  (7.9 to 8.7 minutes) and the early sign-off (3.8 to 4.6 minutes) take most
  of it.
- Setup at ss is +0.486 ns (func) and +0.439 ns (shift), against +0.732 and
  +0.675 ns in release 1.2, with the high-effort netlist.
- A core reset in the middle of a write burst leaves the testbench model's
  write port selected until the next write to that bank. The bench passes
  through it, and the gate assertions count it.
- The gate assertions' scan-mode exemptions are not exercised, because the
  bench holds `scan_en` low.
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
- The read pins' capture lag reaches +0.416 ns against the 0.439 ns bound,
  and is held by the tree, route and ECO stages together.
- The sign-off goal reads the workload's search only. The four-chirp figure
  comes from the log of its own bench run.
- The sign-off RTL check covers 616 of 34,990 compare points of release 1.3
  only with random cycles (599 in release 1.2).
- The met5 rails' pitch, width and offset are the block's own until they are
  confirmed against the chip's rail plan.
- Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
- Shift mode is not held in the Liberty models; the chip times it flat or
  against the shift budgets (*Chirp-tag correlation detector integration
  notes*, section Scan).
