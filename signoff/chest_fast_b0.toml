include = ["signoff/chest_fast.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_fast_modes.toml"]
name = "chest_fast_b0"
design = "eco/chest_fast_b0.json"

# the 160 MHz grade's A0 layout that the ECO started from (fast_2, as make GRADE=fast builds it); b0_flow names the B0
# layout, which a broken copy replaces
[vars]
a0_flow = "build/fast/flow"
b0_flow = "build/fast_b0/flow"

[files]
synth = "build/fast_b0/synth/synth.v"
def = "$b0_flow/final.def"
gds = "$b0_flow/final.gds"

# the kit's extra rules run on one core and take most of an hour at this size
[decks]
extra_rules = false

# a metal-only change: the same cells in the same places, and the wires of TopMetal1 and TopMetal2 as the fast A0 has them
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

# the 160 MHz grade's goal
[[goal]]
figure = "power_mw"
max = 110

# hand-off views of the fast B0, committed and rebuilt by make GRADE=fast views-update-fast-b0
[[rebuilt]]
committed = "views/fast_b0/chest.lef"
built = "build/views/fast_b0/chest.lef"

[[rebuilt]]
committed = "views/fast_b0/chest_*.lib"
built = "build/views/fast_b0/chest_*.lib"

[[rebuilt]]
committed = "views/fast_b0/chest_pins.csv"
built = "build/views/fast_b0/chest_pins.csv"
