=================================================
Chirp-tag correlation detector release notes
=================================================

Release 1.0
===========

Release 1.0 is c0d4809, built from a clean
checkout with an empty build folder by ``make signoff`` and then run through
``signoff run signoff/ctd.toml --release``. The run record "Release 1.0"
gives the verdict and the figures of that run.

What is in the release
----------------------

* The RTL of ``ctd`` (``rtl/``), two search lanes, frozen at the outline of
  3,218.16 by 2,165.12 µm, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
  macros and eight scan chains.
* The functional and shift constraints (``constraints/``).
* The layout flow from synthesis to GDS (``flow/``, ``tools/``), which
  rebuilds the released layout from the committed files.
* The hand-off views: LEF abstract, Liberty at ``ss_100C_1v60`` and
  ``ff_n40C_1v95`` in the functional mode, and the SDC of each mode, committed
  in ``views/``. GDS, netlist and SPEF at each corner are built by
  ``make handoff`` and are not committed.
* The cell-list script (``scripts/cell_list.py``), which applies the fab's
  restricted cell list in the chip's own flow.
* The specification, interface, integration notes and design review in
  ``doc/``, and the reference model, cases and testbench.

What was checked
----------------

* The whole sign-off run on the released layout, every mode (functional and
  shift) at ss, tt and ff: setup, hold, electrical rules, clocks, parasitics,
  equivalence, RTL and gate-level simulation, mutants, IR drop, LVS and DRC.
* The project's own checks on the same layout: insertion delay at the port
  registers and SRAM clock pins, pass-through segments, hold-buffer share,
  utilization, withdrawn cells in netlist and GDS, scan shift through all
  eight chains, the final netlist against the RTL, and the read-in test of
  the hand-off views at ss and ff.

What is open
------------

Nothing is open against the specification. These stand beside the release:

* The block has 57,416 cells after synthesis, 51% over the planned 38,000.
* The met5 rails' pitch, width and offset are the block's own until the chip's
  rail plan confirms them.
* Figures through the SRAMs (their paths, clock pins, IR drop and power) rest
  on the SRAM's typical-only Liberty and are estimates.
* Shift mode is not held in the Liberty models.
* The sign-off RTL check covers 417 of 36,204 compare points only with random
  cycles.
* The twelve sign-off bench runs took 23.7 to 39.9 s together in the closing
  and release runs, within the sign-off bench's 40 s but over the 30 s aimed
  at, as the load of the other checks varied.
* The typical corner has no model, and the read-in test does not run DRC or
  LVS on its test top.
