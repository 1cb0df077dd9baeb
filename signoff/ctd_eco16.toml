include = ["signoff/ctd.limits.toml", "signoff/ctd.common.toml"]
name = "ctd_eco16"
design = "eco16/design.json"
patience = 3

[vars]
flow = "build/eco/flow"
synth = "build/eco/synth"

[files]
synth = "$synth/ctd.v"
def = "$flow/final.def"
gds = "$flow/ctd.gds"

# Release 1.6 changes the testbench alone and signs off release 1.5's layout as it is. There is no [frozen]
# table, because the sign-off command refuses a start that is the final layout itself, and no change-size
# goal, because only that check measures them. ctd_eco's frozen check judges this layout against release 1.4.

# Release 1.6 hands off release 1.5's views, which this run's hand-off must equal
[[rebuilt]]
committed = "views/release_1_5/ctd*.[ls][ied][bfc]"
built = "build/eco/handoff/ctd*.[ls][ied][bfc]"
