# Chirp-tag correlation detector (ctd)

`ctd` finds the chirps of acoustic tags in the one hydrophone channel of the
tracking receiver. It buffers complex baseband samples (16-bit I and Q at
625 kS/s) in a ring of 2,048 samples, correlates each new block of 512 samples
against twelve chirp replicas with 1,024-point radix-4 transforms, subtracts
what it found, searches once more, and sends tag IDs and detections as 64-bit
records. An 80-bit pass-through bus crosses the block in exactly two register
stages. The block is closed flat on sky130hd at 78.125 MHz with eight
512x32 SRAM macros, under the fab's restricted cell list.

![Routed layout of ctd: the eight SRAM macros, standard cells coloured by unit, the clock trunk, the pass-through ranks at the west and east edges and the port groups](runs/ctd_layout.png)

The picture shows the routed layout of the closing run: the die outline, the
eight SRAM macros with their instance names, the standard cells coloured by
unit and shaded by placement density, the `clk_core` trunk and its buffers,
the two pass-through ranks at the west and east edges, and the port groups on
each side. The power grid is left out. `make layout-picture` draws it from
the routed DEF.

**Release 1.0 is c0d4809, signed off.** A clean checkout of c0d4809 with an
empty build folder ran `make signoff` and then
`signoff run signoff/ctd.toml --release`; both end
`SIGNOFF PASS ctd: 31 passed`, with every check of the sign-off command
passing (DRC and LVS among them), the committed views equal to the rebuilt
ones, the recorded figures equal to `runs/signoff.csv`, every project check
passing and `signoff/pending` empty (run record "Release 1.0" in
`runs/runs.rst`, release notes in `doc/release_notes.rst`). The figures below
come from the closing run at 9c326b0 (run record "Closing run"), which the
release run repeated figure for figure except the bench time. Nothing is
open against the specification; the weaknesses that stand beside the pass
are listed at the end.

The RTL was frozen at 5854a27, where the outline for 45% utilization was
derived. One later change had a reason from a review case: 8da534f frees the
ID decoder's tracks when its settings are written.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 12.8 ns (func), 50 ns (shift) | met: func +1.040, +4.430, +4.826 ns and shift +0.915, +2.682, +3.381 ns at ss, tt, ff | closing run, sign-off |
| Hold, every mode and corner | slack >= 0 | met: func +0.304, +0.134, +0.077 ns and shift +0.356, +0.173, +0.082 ns at ss, tt, ff | closing run, sign-off |
| Search and re-search of one block | at most 61,500 cycles at two lanes, within 64,000 | 56,538 cycles (39,146 at three lanes) | closing run, sign-off bench |
| Forward transform | about 1,300 cycles at three lanes | 1,849 at two lanes (1,337 at three) | closing run, sign-off bench |
| Die area | at most 6,968,000 um2 | 6,967,700 um2 (3,218.16 x 2,165.12 um) | closing run, sign-off |
| Standard cells | about 38,000 | 57,416 after synthesis: 51% over the plan | closing run, sign-off |
| clk_core insertion delay at ss | at most 3.5 ns at the mean, the port registers, the pass-through ranks and the SRAM clock pins | mean 3.231 ns, ranks 3.057 ns, latest detection port register 3.104 ns, latest other port register 3.339 ns, latest SRAM pin 3.346 ns (estimate): met, 0.154 ns of margin at the latest | closing run, `make clock-report` |
| Registers at ports from the mean | within 0.5 ns | 0.327 ns (sign-off), 0.328 ns (`make clock-report`) | closing run |
| Pass-through segments at ss (setup) and ff (hold) | budgets of the specification | setup +4.96, +6.59, +4.11 ns; hold +0.07, +0.99, +0.20 ns | closing run, `make passthrough-report` |
| Hold buffers | under 8% of cell area | 0.24% | closing run, `make hold-share` |
| Utilization at RTL freeze | 45% | 44.8% placed (`make utilization`), 46.1% at sign-off | closing run |
| Static IR drop | the block's share 2.5% | 0.072% (1.15 mV) on VGND, 0.063% (1.01 mV) on VPWR, estimate | closing run, sign-off |
| Power on the workload | none set | 115.66 mW, of which SRAMs 66.7 mW, estimate | closing run, sign-off |
| Withdrawn cells in netlist, DEF and GDS | none | 0 | closing run, `make check-cells-final` |
| DRC, LVS, router violations | clean | clean | closing run, sign-off |
| Scan shift through every chain | all chains | 8 of 8 | closing run, `make scan-shift-final` |
| Final netlist against the RTL | equal with scan off | equivalent | closing run, `make equivalence-final` and sign-off |
| Bench | every case of `tests/cases` on the RTL, within 40 s, aimed at about 30 s | 16 cases in twelve runs, 23.7 s (32.8 s and 39.9 s in the release runs) | closing run, sign-off bench |
| Coverage and mutants | sign-off's figures | 98.885% of lines, 97.433% of branches; 29 of 30 mutants (the survivor is equivalent) and 20 of 20 | closing run, sign-off |
| Read-in of the hand-off views | no error, ports and supplies joined, model within 0.02 ns of the flat block | 0 failed at ss and ff; worst difference -0.0061 ns (ss), -0.0020 ns (ff) | closing run, `make readin` |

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
| `make ci` | the CI checks: model tests, sign-off of design, bench, coverage and mutants, the flow through global placement with its checks, equivalence, early sign-off, floorplan and cell-list checks, scan shift, the four-state run, the LEF comparison with release 1.0 |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, fill and GDS |
| `make reports` | insertion delay, pass-through segments, hold-buffer share, utilization |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC and the cell-list script, checked against each other |
| `make views` | copies the LEF, the two Liberty models and the two SDC files into `views/`, where they are committed |
| `make readin` | the read-in test: the block as a hard macro in a small test top, laid out and timed at ss and ff |
| `make readin-faults` | the read-in test on a LEF with a pin renamed and on rails off the block's pitch, which it must fail |
| `make compare-lef` | compares `views/ctd.lef` (or `COMPARE_LEF`) with release 1.0's abstract: outline, every pin's direction, use, layer and shapes, and the met5 rails |
| `make compare-lef-fault` | the same comparison on a LEF with `det_ready` moved by 0.46 um, which it must fail |
| `make breakdown` | synthesis with every module kept, and a table of cells, area and flops by unit and by part of the engine (see `tools/README.rst`) |
| `make layout-picture` | the layout picture in `runs/` from the routed DEF |
| `make signoff` | everything from a clean checkout, the project's own checks and the whole sign-off run |
| `make compare-transactions` | the units' transactions in every bench run, compared in value and order with those of the RTL at `BASE` (the release, a59f8f2), both at three lanes |
| `make assertions` | every bench run at three lanes with assertions bound into `ctd`: read-back reads spaced from the transform writes, the window segment held through a search, the threshold from the settled window energy and the window peak updated before the re-search takes it (`ASSERT_RTL` names another RTL folder) |
| `make unit-equivalence UNIT=ctd_canceller` | proves one module of `rtl/` equal to the same module at `BASE` |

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
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `views/` | the committed hand-off views: LEF abstract, Liberty at ss and ff, SDC for each mode (`make views`) |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table, run records, the sign-off record file and the layout picture |

The block is flat, so it has no second level and no flat-hierarchy timing
script.

## Known weaknesses

- The cell count is 51% over the planned 38,000 (57,416 after synthesis).
  The peak picker and the canceller score and scale in exact floating point
  and cannot reach their planned sizes without a change of architecture.
- The twelve sign-off bench runs took 23.7 s in the closing run but 32.8 s
  and 39.9 s in the two release runs, as the load of the sign-off command's
  other checks varied: within the 40 s that the sign-off bench asks for, and
  over the 30 s aimed at.
- The sign-off RTL check proves most compare points and covers 417 of 36,204
  only with random cycles, as the sign-off run notes.
- The met5 rails' pitch, width and offset are the block's own until they are
  confirmed against the chip's rail plan; the read-in test lays its own rails
  at those figures.
- Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
- Shift mode is not held in the Liberty models; the chip times it flat or
  against the shift budgets (*Chirp-tag correlation detector integration
  notes*, section Scan).
- The sign-off run marks the lock check not applicable when the checkout has
  no locked limits beside it, as in a clone outside the project's working
  area; the closing run was such a clone, and the release runs passed the lock
  check.
