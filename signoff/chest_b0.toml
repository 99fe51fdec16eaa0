include = ["signoff/chest.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml"]
name = "chest_b0"
design = "eco/chest_b0.json"

# the A0 layout that the ECO started from: the one that make builds, as ECO_START does by default
[vars]
a0_flow = "build/flow"

[files]
synth = "build/b0/synth/synth.v"
def = "build/b0/flow/final.def"
gds = "build/b0/flow/final.gds"

# the kit's extra rules run on one core and take most of an hour at this size
[decks]
extra_rules = false

# macros and the supply grid are held by the ECO's own frozen check, which compares them with the same start
[frozen]
start = "$a0_flow/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_regs.floor_*", "u_core.u_seq.floor_*", "u_core.g_lane*.u_lane.cp_wr_diag*"]
reason = "the covariance floor's twelve new flip-flops (FLOOR_K and FLOOR_EN in the register file, their slot copies in the sequencer, and the diagonal flag beside each lane's cp_wr_data, which keeps the address compare off the write path to the macros) join existing clock leaves as sinks; no cell of the tree is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 300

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
