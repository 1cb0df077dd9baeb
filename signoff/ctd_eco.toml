include = ["signoff/ctd.limits.toml", "signoff/ctd.common.toml"]
name = "ctd_eco"
design = "eco/design.json"
patience = 3

[vars]
flow = "build/eco/flow"
synth = "build/eco/synth"
start = "build/flow/6_final.def"

[files]
synth = "$synth/ctd.v"
def = "$flow/final.def"
gds = "$flow/ctd.gds"

# Release 1.4's final layout, fill in, is the start of the ECO
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# A trial of the check with every routing layer listed found changes on li1 to met4 and their vias, where
# the new wiring and its pin access lie, and none on via4 and met5.
layers = ["via4", "met5"]
except = ["spare_g17_gate", "spare_g17_flop0"]
reason = "release 1.5 rewires spare cells of release 1.4's final layout in metal alone; the used spare gate and flop join the clock tree, the gate on an IDTAB gate's clock net and the flop behind it"

# ECO size from the netlist change
# The change rewires 32 spare cells and changes the pins of 60 nets (28 nets of release 1.4 and 32 new ones).
# Only those nets are routed, with every other net held, so nets_rerouted is bounded at about twice that for
# the neighbours that a later repair may move.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# Committed release 1.5 hand-off views against this run's hand-off
[[rebuilt]]
committed = "views/release_1_5/ctd*.[ls][ied][bfc]"
built = "build/eco/handoff/ctd*.[ls][ied][bfc]"
