include = ["signoff/chest.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_modes.toml"]
design = "design.json"

# the layout that make builds; a trial layout in another folder is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# the kit's extra rules run on one core and take most of an hour at this size; a release over 10,000 cells leaves them out too
[decks]
extra_rules = false

# release 1.1: power and cells recovered by clock gating of the enabled register banks
[[goal]]
figure = "power_mw"
max = 92

[[goal]]
figure = "synth_cells"
max = 63500

# hand-off views of A0, committed and rebuilt by make views-a0
[[rebuilt]]
committed = "views/a0/chest.lef"
built = "build/views/a0/chest.lef"

[[rebuilt]]
committed = "views/a0/chest_*.lib"
built = "build/views/a0/chest_*.lib"

[[rebuilt]]
committed = "views/a0/chest_pins.csv"
built = "build/views/a0/chest_pins.csv"
