# Chirp-tag correlation detector (ctd)

`ctd` finds the chirps of acoustic tags in the one hydrophone channel of the
tracking receiver. It buffers complex baseband samples (16-bit I and Q at
625 kS/s) in a ring of 2,048 samples, correlates each new block of 512 samples
against twelve chirp replicas with 1,024-point radix-4 transforms, subtracts
what it found, searches once more, and sends tag IDs and detections as 64-bit
records. An 80-bit pass-through bus crosses the block in exactly two register
stages. The block is closed flat on sky130hd at 78.125 MHz with eight
512x32 SRAM macros, under the fab's restricted cell list.

![Routed layout of ctd release 1.7: the eight SRAM macros, standard cells coloured by unit, the clock trunk, the pass-through ranks, the port groups, the 16 SRAM clock gates and the 28 spare groups](runs/ctd_layout.png)

The picture shows the routed layout of release 1.7: the die outline, the
eight SRAM macros with their instance names, the standard cells coloured by
unit and shaded by placement density, the `clk_core` trunk and its buffers,
the two pass-through ranks at the west and east edges, the port groups on
each side, the 16 SRAM clock gates and the 28 spare groups. The power grid is
left out. `make layout-picture` draws it from the routed DEF.

**Release 1.7 mends two faults of the RTL that every release from 1.0 to 1.6
had, in a new layout.** The canceller regenerated each detected chirp from
sine index 0, so a chirp whose spectrum carries a constant phase (every
time-bandwidth product but 1 modulo 8) was subtracted as a turned copy, and up
to four times its energy stayed in the buffer. Each replica now has a 10-bit
start phase, `PHASE` in `REPLICA` word 7, derived from its matched gain, and a
strong chirp of time-bandwidth product 253 is removed so that the re-search
finds a weak one under it (case `cancel_tb253`). An APB access that the
register file refused ended OKAY when `rst_core_n` was asserted between the
core's answer and the bridge taking it, because the core reset cleared the
response error; the error is now held like the read data (test
`refused_reset`). Both tests fail on release 1.6's RTL (`make bench-faults`).
The 120 phase flops did not fit the 79 spare flops of release 1.6's layout, so
release 1.7 is a new layout from `rtl/`, which now also holds release 1.5's
lost-record flag, in the same outline, pins and rails, with 28 spare groups
in place of 40 (run record "Release 1.7 layout"). Software must write
`PHASE` with the rest of each replica entry (*Chirp-tag correlation detector
integration notes*, section Changes from release 1.6). The closing run `signoff run signoff/ctd.toml --record` ended with `SIGNOFF
PASS ctd: 30 passed` (run record "Release 1.7 closing run"). A release run
of a clean checkout of e7d13a9 with an empty build folder (`RELEASE=1 make
signoff`, 52 minutes) passed all 23 steps and ended with `SIGNOFF PASS ctd:
31 passed` as a release run with nothing not run; its final DEF and netlist
equal the closing run's byte for byte. The commits after e7d13a9 change the
documents only.

Release 1.6 (58a1a70) is release 1.5's layout signed off with a testbench
whose power-up gives every reset a falling edge. Its closing run ended with
`SIGNOFF PASS ctd_eco16: 30 passed`; its release run of 0794f2d had passed
every project step and `SIGNOFF PASS ctd: 31 passed`, with `ctd_eco16`'s DRC
still running when that session ended. To rebuild releases 1.4, 1.5 and 1.6,
check out 58a1a70 into a clean folder with an empty build folder and run
`RELEASE=1 make signoff` there. The release 1.5 ECO (`eco/`) and the release
1.6 testbench patch, design description and make include (`eco16/`) stay in
the tree for that commit; the build of later commits applies only
`eco/tb.patch` and `eco16/tb.patch`, under release 1.7's own testbench patch.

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
spare cells"). Its final layout is release 1.5's and 1.6's starting point,
and 58a1a70 rebuilds it with them. To rebuild it alone, check out 74778df
into a clean folder with an empty build folder and run `RELEASE=1 make
signoff` there. Its figures were 81.30 mW on the workload (estimate),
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

| Target | Specification | Measured (release 1.7) | Run |
|---|---|---|---|
| Cancellation of a detected chirp | every detected chirp removed whatever its constant spectral phase, so that the re-search finds a weaker chirp under it | case `cancel_tb253` (replica 0 at time-bandwidth product 253 over replica 8): `E_w` from 3.152e10 to 3.181e8 and the re-search reports replica 8 at lag 300 (model); the testbench passes on `rtl/` and fails on release 1.6's RTL; a lone chirp leaves 3.1e-6 to 5.8e-6 of its energy at products 220, 250, 253 and 257 against 1.4e-4 to 4.00 with `PHASE` at 0 | model tests (74 passed), `make bench-faults`, closing run |
| Refused APB access at a core reset | pslverr and read data 0, no effect, also when `rst_core_n` follows the core's answer | `refused_reset`: 48 reset offsets for each of three accesses end with pslverr on `rtl/`; 27 of 48 each end OKAY on release 1.6's RTL | `make bench-faults`, closing run |
| Start from any power-up state | no search before 1,024 samples since the core reset; every run passes from a random start | 224 of 224 random starts; `backpressure` on the final netlist from three two-state starts (40 to 42 s each); sign-off's two runs from seed 5 pass on the RTL and both netlists | `make random-starts netlist-starts` on f6518a8's layout, closing run |
| Reads of macro words | none of a word not written since the core reset | none in the twelve runs and the 224 random starts; the check fires on a writer primed after 512 samples | closing run, `make unwritten-read-fault` |
| Workload power (`power_mw`) | at most 85 mW | 81.59 mW, of which SRAMs 38.86 mW, estimate | closing run |
| Setup, every mode and corner | slack >= 0 at 12.8 ns (func), 50 ns (shift) | func +0.869, +4.552, +4.889 ns and shift +0.079, +2.239, +3.091 ns at ss, tt, ff; the worst is `smp_valid` into a sample FIFO gate enable in shift mode, against the 45 ns input budget | closing run |
| Hold, every mode and corner | slack >= 0 | +0.236, +0.081, +0.019 ns at ss, tt, ff in both modes | closing run |
| clk_core insertion delay at ss | at most 3.5 ns at the mean, the port registers, the ranks and the SRAM clock pins | mean 3.240 ns, ranks 2.924 ns, latest detection port register 3.250 ns, latest other port register 3.375 ns, latest SRAM pin 3.426 ns (estimate, 0.074 ns inside); sign-off's mean 3.239 ns | `make clock-report`, closing run |
| SRAM read pins against their capture registers at ss | no read pin after its capture registers, lag within 0.439 ns | +0.017 to +0.342 ns (estimate) | `make clock-report` |
| Registers at ports from the mean | within 0.5 ns | 0.327 ns (sign-off 0.326 ns) | `make clock-report`, closing run |
| Pass-through segments | budgets of the specification | setup +4.48, +6.43, +4.60 ns at ss; hold +0.14, +0.98, +0.16 ns at ff | `make passthrough-report` |
| SRAM input hold at ff | slack >= 0 | +0.089 ns, estimate | `make macro-hold` |
| Hold buffers | under 8% of cell area | 0.22% | `make hold-share` |
| Static IR drop | the block's share 2.5% | 0.043% (0.69 mV), estimate | closing run |
| Search and re-search of one block | at most 41,000 cycles at three lanes | 39,196 cycles; forward transform 1,337 | closing run |
| Placed utilization in the released outline | at most 45% at the first global placement and at detailed placement | 45.00% (80 um2 inside the bar) and 44.83% (11,516 um2 inside) | `make utilization` |
| Die area | at most 6,968,000 um2 | 6,967,703 um2 (3,218.16 x 2,165.12 um) | closing run |
| LEF abstract | outline, pins and met5 rails of releases 1.0 to 1.6 | equal to release 1.1's and 1.0's; the pins' antenna figures are new | `make compare-lef-release11 compare-lef` |
| Spare groups | groups of 20 cells with inputs tied, free tracks and clock stubs within the limits | 28 groups (560 cells, 4,939.7 um2); every group passes the spare report | `make spare-report spare-faults` |
| Scan shift through every chain | all chains, spare flops set aside | 8 of 8 (1,867 and 1,868 flops in the core chains), 56 spare flops set aside | `make scan-shift-final` |
| Withdrawn cells in netlist, DEF and GDS | none | 0 | `make check-cells-final` |
| DRC, LVS, router violations | clean | clean | closing and release runs |
| Final netlist against the RTL | equal with scan off | sign-off's `equiv` and `rtl` pass (621 of 35,353 points on random cycles); the project's check ends EQUIVALENT in 178 s | closing run, `make equivalence-final` |
| Read-in of the hand-off views | no error, model within 0.02 ns of the flat block | 0 failed at ss and ff; worst difference -0.0068 ns (ss), -0.0017 ns (ff) | `make readin` |
| Bench | every case on the RTL within 40 s | twelve runs; the runs took 32 s in the closing run and 41 s in the release run | closing and release runs |
| Coverage and mutants | sign-off's figures | 98.950% of lines, 97.939% of branches; 29 of 30 (the survivor the picker's `take_guard` mutant, equivalent since release 1.0) and 20 of 20 | closing run |
| Standard cells | about 38,000 (no bar) | 56,709 in sign-off's synthesis | closing run |
| CI | within 180 minutes, aim 20 | 23 passed, 0 failed on a clean clone of 7ea25af with an empty HOME and no other variable than PATH, in 8.0 minutes beside the release run | `.ci/run` |

The closing run is `signoff run signoff/ctd.toml --record` in the working
area at 4c1c530, whose flow is f6518a8's; e7d13a9 commits its record. Figures on paths through an SRAM, the
SRAM clock pins, the IR drop and the power rest on the SRAM's typical-only
Liberty and its stated 4 mW, and are estimates.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, the
layout tool, the simulator and the equivalence checker), OpenROAD, KLayout,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `PDK_ROOT` must point at the sky130A kit.

| Command | What it does |
|---|---|
| `make ci` | the CI checks in three lanes side by side: the function lane (model tests, sign-off of lock, design, bench, coverage and mutants, the bound assertions, the counter tests and their targeted mutants, the lane schedule test, the gate assertions, the four-state run, the LEF comparison with release 1.0), the implementation lane (the flow through global placement with its checks, equivalence, early sign-off, floorplan and cell-list checks, scan shift, the spare checks' faults) and the release lane (`make bench-faults` and the short random-start test) |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, the routed-layout ECO, fill and GDS |
| `make reports` | insertion delay with the SRAM read pins' order and capture lag, the spare report, pass-through segments, SRAM input hold at ff, hold-buffer share, utilization to two decimals at detailed and at the first global placement, the spare checks' faults |
| `make spare-report` | the spare groups' readiness for a metal-only change, in `build/flow/spare_report.tsv`: each group's place, cells and free tracks, the nearest clock nets with each stub's effect on slew and capped arrivals, and the reach from the control units' registers |
| `make spare-faults` | the spare check on a copy with one spare moved, the scan stitch and the floorplan check with one spare flop clocked, and the check of unclocked registers with a design flop on a tie net, each of which must fail |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC and the cell-list script, checked against each other |
| `make views` | copies the LEF, the two Liberty models and the two SDC files into `views/`, where they are committed |
| `make readin` | the read-in test: the block as a hard macro in a small test top, laid out and timed at ss and ff |
| `make readin-faults` | the read-in test on a LEF with a pin renamed and on rails off the block's pitch, which it must fail |
| `make compare-lef`, `make compare-lef-release11` | compares `views/ctd.lef` (or `COMPARE_LEF`) with release 1.0's or the built abstract with release 1.1's: outline, every pin's direction, use, layer and shapes, and the met5 rails |
| `make compare-lef-fault` | the same comparison on a LEF with `det_ready` moved by 0.46 um, which it must fail |
| `make breakdown` | synthesis with every module kept, and a table of cells, area and flops by unit and by part of the engine (see `tools/README.rst`) |
| `make layout-picture` | the layout picture in `runs/` from the routed DEF |
| `make signoff` | everything from a clean checkout: the layout, the project's own checks, release 1.7's tests and the random-start tests, and the sign-off of `ctd`; `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` makes the sign-off run a release run |
| `make bench-sources` | copies `tb/` to `build/bench/src/tb` and applies `eco/tb.patch`, `eco16/tb.patch` and `bench/tb.patch`, the testbench that `design.json` names |
| `make bench-faults` | the case `cancel_tb253` and the test `refused_reset` on `rtl/`, where they must pass, and on release 1.6's RTL (`make previous-rtl`), where they must fail |
| `make random-starts` | every bench run of `design.json` from random starts 1 to 8, and `backpressure`, `counters`, `workload` and `lost` from 1 to 32, on `RANDOM_RTL` with the testbench in `RANDOM_BENCH`, printing every failing seed and run; `make random-starts-short` runs the four tests from seed 5 (CI) |
| `make unwritten-read-fault` | the testbench's check of reads of unwritten macro words on a writer primed after 512 samples, which must fire |
| `make netlist-starts` | `backpressure` on the final netlist from two-state random starts 1 to 3, side by side |
| `make counters-unit`, `make counters-unit-release` | the register-file unit testbench of the counter clear and the bench run with the test `counters`, and the same tests failing on release 1.1's RTL |
| `make counter-mutants` | 20 targeted mutants of the counter clear, each of which must fail a test |
| `make assertions` | every bench run at three lanes with assertions bound into `ctd`: read-back reads spaced from the transform writes, the window segment held through a search, the threshold from the settled window energy and the window peak updated before the re-search takes it (`ASSERT_RTL` names another RTL folder) |
| `make gate-assertions`, `make gate-assertion-faults` | every bench run with assertions bound into each SRAM bank: an edge on each port in every cycle in which it samples an active select, one closing edge after each write burst and no other idle edge, the read data loaded after each read and held otherwise; and each check firing on a copy of the RTL with a wrong enable |
| `make lane-schedule-test` | the lane schedule's unit testbench at three and two lanes and the from-reset proof, on the RTL and on the mutant `issue_slots[1]` stuck at 1 |
| `make unit-equivalence UNIT=ctd_canceller` | proves one module of `rtl/` equal to the same module at `BASE` |
| `make load-counts` | SRAM port accesses and register bank loads over the workload run (`LOAD_RTL`, `LOAD_DB` name another RTL and placed layout) |
| `scripts/power_table.py FOLDER` | sign-off power of a sign-off output folder by unit, by SRAM macro with its clock pins' edges, and by class |
| `signoff run signoff/ctd_steady.toml --only power --out build/signoff/steady` | the sign-off power over three block periods from the first search start |

`make ci` is the test command that CI runs. `build/` holds every result and
can be a link to a scratch disk. `make compare-transactions` (the units'
transactions against release 1.2's) runs at 58a1a70: release 1.7 changes the
register file's and, where `PHASE` is not 0, the canceller's transactions by
design, and the locked testbench no longer runs on `rtl/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `ctd` |
| `tb/` | the locked top-level testbench, scan shift testbench and behavioural SRAM model |
| `bench/` | release 1.7's testbench patch (the test `refused_reset`, `PHASE` in the register tests) and the make include that builds the testbench and runs release 1.7's tests, the random starts and the netlist starts |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | model tests, the generated bench cases, the transaction logger, the bound assertions, unit testbenches and the spare checks' fault tests |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, routed-layout ECO, finishing and hand-off stages |
| `scripts/` | cell list, floorplan and hand-off checks, reports, GDS merge, CI |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | release 1.5's ECO (patches, tests, layout scripts and checks), which runs at 58a1a70; its `tb.patch` is part of release 1.7's testbench |
| `eco16/` | release 1.6's testbench patch, design description, make include and equivalence map, which run at 58a1a70; its `tb.patch` is part of release 1.7's testbench |
| `signoff/` | sign-off configurations (`ctd` for release 1.7, `ctd_steady` for its power over three block periods; `ctd_eco`, `ctd_eco16` and `ctd_eco16_steady` for releases 1.5 and 1.6, run at their commits), their shared part, the specification's limits and the open items |
| `views/` | the committed hand-off views of release 1.7, which `make` rebuilds (`make views`): LEF abstract, Liberty at ss and ff, SDC for each mode; `views/release_1_5/` holds those of releases 1.5 and 1.6 |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table, run records, the sign-off record file and the layout pictures |

The block is flat, so it has no second level and no flat-hierarchy timing
script.

## Known weaknesses

- The sign-off bench's runs took 32 s in the closing run and 41 s in the
  release run, which ran beside CI, against the 40 s that the sign-off
  command asks for.
- The first global placement leaves 80 um2 under the 45% bar, so any change
  of RTL needs area found first. Release 1.7 holds 28 spare groups where
  release 1.4 held 40, none over the engine lanes or under xbank0 and
  xbank3; a `PHASE` with a reset placed at 45.09% and was left out for that
  reason (run record "Release 1.7 layout").
- `PHASE` has no reset, like the rest of the replica table. Software written
  for release 1.6, which writes words 0 to 6 only, leaves it unknown and
  cancels with a random turn. The locked testbench does so, and runs only
  with release 1.7's patch, which writes 0 to every word 7 before a case.
- The closed form of `PHASE` from `alpha` and `beta` carries a fitted
  correction of 0.85 step for the chirp's ends, whose turn lies between -0.3
  and 1.4 steps, depending on where the band edges lie against the sweep; it
  is one step off for 257 of 3,000 random chirps (model tests).
  The value from the matched gain is the one to use.
- Setup in shift mode at ss is +0.079 ns, on `smp_valid` into a sample FIFO
  word gate's enable against the 45 ns input budget, and hold at ff is
  +0.019 ns (release 1.6: +0.368 and +0.078 ns).
- The latest SRAM clock pin reaches 3.426 ns (estimate, 0.074 ns inside the
  cap), bbank0's write pin, which stays a level below its tap because a
  climb from 760 um overloaded the tap. The smallest read-pin lag is +0.017
  ns.
- The layout's repairs react strongly to small changes: RTL variants of
  equal area placed from 44.97% to 45.09% at the first global placement, and
  spare-group moves changed which groups the spare report passed. The
  release layout's settings are those of the run that passed every check.
- The transaction comparison with release 1.2 (`make compare-transactions`)
  no longer runs on `rtl/`: `PHASE`, `STATUS.lost` and word 7's read-back
  change the register file's transactions, and the canceller's where
  `PHASE` is not 0. It runs at 58a1a70.
- The spare report's stub figures are the timer's what-if on placement
  estimates added to the extracted figures, and its reach is the Manhattan
  distance from each register's clock pin to the nearest spare flop, not a
  routed change.
- `clk_apb` has no clock gates, so a new `clk_apb` bit would join the
  nearest `clk_apb` register clock net through the spare gate.
- The bank scan testbench holds the selects low through each shift, so the
  exit from scan with shift data left in the select registers (scan flops
  on the chip) is not covered.
- A core reset in the middle of a write burst leaves the testbench model's
  write port selected until the next write to that bank. The bench passes
  through it, and the gate assertions count it.
- No further register bank was gated beyond the SRAM banks. The load counts
  name idle banks of under 1,000 bits in the decoder, the picker and the
  register file (*Chirp-tag correlation detector design review*, R20).
- The sign-off mutant `issue_slots[1]` stuck at 1 in the lane schedule
  survives the locked bench when it is drawn. Its from-reset proof and unit
  testbench (`make lane-schedule-test`) stand outside it, and sign-off does
  not read them.
- A clear and an event of the same counter in one cycle, and a saturated
  counter, are tested on the register file alone, not from the ports. A
  clearing write cut short by `rst_apb_n` is not tested.
- The writer's and the picker's changes of release 1.1 move their cycle
  timing, so they were compared with release 1.0 on the values and order of
  their transactions over every bench run and are checked by bound
  assertions, not proved.
- Flat synthesis meets the clock with 0.02 ns to spare by its own estimate.
- The sign-off goal reads the workload's search only. The four-chirp figure
  comes from the log of its own bench run.
- The sign-off RTL check covers 621 of 35,353 compare points only with
  random cycles.
- The met5 rails' pitch, width and offset are the block's own until they are
  confirmed against the chip's rail plan.
- Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
- Shift mode is not held in the Liberty models; the chip times it flat or
  against the shift budgets (*Chirp-tag correlation detector integration
  notes*, section Scan).
