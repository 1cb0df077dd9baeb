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

**Status: not signed off.** The design reaches GDS with setup and hold met in
both modes at every corner, but the whole sign-off run still has open items,
listed in `signoff/pending` and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 12.8 ns, slack >= 0 | met at every corner and mode (sign-off slack check) | sign-off run on c87d787's layout, `runs/` |
| Hold at ss and ff | slack >= 0 | met at every corner and mode | same |
| Search and re-search of one block | at most 41,000 cycles at 3 lanes, fits 64,000 at 2 | 56,538 cycles at 2 lanes (39,146 at 3) | bench workload, 5854a27 |
| Forward transform | about 1,300 cycles at 3 lanes | 1,849 at 2 lanes (1,337 at 3) | bench workload, 5854a27 |
| Standard cells | about 38,000 | 57,418 after synthesis at 2 lanes (63,665 at 3) | lane-count synthesis, 5854a27 |
| clk_core insertion delay, ss | at most 3.5 ns | 3.419 ns mean, 0.931 ns skew | freeze outline run |
| Hold buffers | under 8% of cell area | 0.20% | freeze outline run |
| Utilization at RTL freeze | 45% | 44.7% placed | freeze outline run |
| Pass-through | two stages, budgets of the specification | slack +2.39, +10.46, +3.47 ns by segment | freeze outline run |
| Withdrawn cells in netlist and GDS | none | 0 | freeze outline run |
| Static IR drop | within 3% per rail | not yet measured | open |
| DRC and LVS | clean | not yet measured | open |

Figures on paths through an SRAM rest on its typical-only Liberty and are
estimates. Each run is described under `runs/`.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, the
layout tool, the simulator and the equivalence checker), OpenROAD, KLayout,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `PDK_ROOT` must point at the sky130A kit.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, sign-off of design, bench and mutants, the flow through global placement with its checks, equivalence, early sign-off, floorplan and cell-list checks, the four-state run |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, fill and GDS |
| `make reports` | insertion delay, pass-through segments, hold-buffer share, utilization |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC and the cell-list script |
| `make signoff` | everything from a clean checkout, the project's own checks and the whole sign-off run |

`make ci` is the test command that CI runs. `build/` holds every result and
can be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `ctd` |
| `tb/` | top-level testbench and a behavioural SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and finishing stages |
| `scripts/` | cell list, floorplan check, reports, GDS merge, CI |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface and integration notes, design review |
| `runs/` | run table, run records and the layout picture |

The block is flat, so it has no second level and no flat-hierarchy timing
script.
