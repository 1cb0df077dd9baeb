# Chirp-tag correlation detector (ctd)

`ctd` finds the chirps of acoustic tags in the one hydrophone channel of the
tracking receiver. It buffers complex baseband samples (16-bit I and Q at
625 kS/s) in a ring of 2,048 samples, correlates each new block of 512 samples
against twelve chirp replicas with 1,024-point radix-4 transforms, subtracts
what it found, searches once more, and sends tag IDs and detections as 64-bit
records. An 80-bit pass-through bus crosses the block in exactly two register
stages. The block is closed flat on sky130hd at 78.125 MHz with eight
512x32 SRAM macros, under the fab's restricted cell list.

![Routed layout, signal metals met1 to met4](runs/ctd_layout.png)

**Status: not signed off.** The whole sign-off run on the final layout
(flow of be5ca21, RTL of 8da534f) ends SIGNOFF OPEN: 28 checks pass, DRC and
LVS among them, and the one open item is the search-cycle goal, which the
specification states for three lanes while the block has two. The project's
own insertion-delay check also misses at the latest port register. Both stand
in `signoff/pending`. The run records in `runs/` give each figure with the
run that made it.

The RTL was frozen at 5854a27, where the outline for 45% utilization was
derived. One later change had a reason from a review case: 8da534f frees the
ID decoder's tracks when its settings are written.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 at 12.8 ns | met: +1.115 ns func and +0.831 ns shift at ss | final sign-off run |
| Hold, every mode and corner | slack >= 0 | met: +0.072 ns at ff | final sign-off run |
| Search and re-search of one block | at most 41,000 cycles at 3 lanes, fits 64,000 at 2 | 56,538 cycles at 2 lanes (39,146 at 3): open | bench workload |
| Forward transform | about 1,300 cycles at 3 lanes | 1,849 at 2 lanes (1,337 at 3) | bench workload |
| Standard cells | about 38,000 | 57,418 after synthesis at 2 lanes (63,665 at 3) | lane-count synthesis |
| clk_core insertion delay at ss | at most 3.5 ns | mean 3.172 ns, pass-through ranks 3.243 ns, latest port register 3.595 ns: open | final layout, `make clock-report` |
| Registers at ports from the mean | within 0.5 ns (sign-off) | 0.469 ns | final sign-off run |
| Hold buffers | under 8% of cell area | 0.38% | final layout, `make hold-share` |
| Utilization at RTL freeze | 45% | 44.8% placed | final layout, `make utilization` |
| Pass-through segments | budgets of the specification | slack +2.96, +10.30, +3.68 ns | final layout, `make passthrough-report` |
| Static IR drop | within 3% per rail, the block's share 2.5% | 0.07% (1.15 mV) on VGND, 0.06% on VPWR (estimate) | final sign-off run |
| Withdrawn cells in netlist and GDS | none | 0 | final layout, `make check-cells-final` |
| DRC, LVS, routing, antennas | clean | clean | final sign-off run |
| Scan shift through every chain | all chains | 8 of 8 | `make scan-shift-final` |
| Final netlist against the RTL | equal with scan off | proved | `make equivalence-final` and sign-off |

Figures on paths through an SRAM, and the IR drop, rest on the SRAM's
typical-only Liberty and its stated 4 mW, and are estimates.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, the
layout tool, the simulator and the equivalence checker), OpenROAD, KLayout,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `PDK_ROOT` must point at the sky130A kit.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, sign-off of design, bench, coverage and mutants, the flow through global placement with its checks, equivalence, early sign-off, floorplan and cell-list checks, scan shift, the four-state run |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, fill and GDS |
| `make reports` | insertion delay, pass-through segments, hold-buffer share, utilization |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC and the cell-list script |
| `make signoff` | everything from a clean checkout, the project's own checks and the whole sign-off run |

`make ci` is the test command that CI runs. `build/` holds every result and
can be a link to a scratch disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `ctd` |
| `tb/` | top-level testbench, scan shift testbench and a behavioural SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and hand-off stages |
| `scripts/` | cell list, floorplan and hand-off checks, reports, GDS merge, CI |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface and integration notes, design review |
| `runs/` | run table, run records and the layout picture |

The block is flat, so it has no second level and no flat-hierarchy timing
script.

## Known weaknesses

- The cell count is 51% over the planned 38,000. The peak picker and the
  canceller score and scale in exact floating point and cannot reach their
  planned sizes without a change of architecture.
- The twelve bench runs take 33 to 43 s together, depending on the machine's
  load, against the 40 s that the sign-off command asks for.
- The RTL check proves most compare points and covers 417 of 36,204 with
  20,000 random cycles, as the sign-off run notes.
- The pass-through ranks stand next to each other in the east half, not a
  quarter of the width from each edge as planned. Every segment meets timing.
- The met5 rails' pitch, width and offset are the block's own until they are
  confirmed against the chip's rail plan.
