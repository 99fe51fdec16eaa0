include = ["signoff/chest.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_modes.toml"]
name = "chest_b0"
design = "eco/chest_b0.json"

# the A0 layout that the ECO started from: the one that make builds, as ECO_START does by default;
# b0_flow names the B0 layout, which a broken copy replaces
[vars]
a0_flow = "build/flow"
b0_flow = "build/b0/flow"

[files]
synth = "build/b0/synth/synth.v"
def = "$b0_flow/final.def"
gds = "$b0_flow/final.gds"

# the kit's extra rules run on one core and take most of an hour at this size
[decks]
extra_rules = false

# a metal-only change: the same cells in the same places, and the wires of TopMetal1 and TopMetal2 as A0 has them;
# Metal5 changes, since nets that the change reroutes ran on it in A0
[frozen]
start = "$a0_flow/final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# release 1.1: power recovered by clock gating of the enabled register banks
[[goal]]
figure = "power_mw"
max = 92

# hand-off views of B0, committed and rebuilt by make views-b0
[[rebuilt]]
committed = "views/b0/chest.lef"
built = "build/views/b0/chest.lef"

[[rebuilt]]
committed = "views/b0/chest_*.lib"
built = "build/views/b0/chest_*.lib"

[[rebuilt]]
committed = "views/b0/chest_pins.csv"
built = "build/views/b0/chest_pins.csv"
