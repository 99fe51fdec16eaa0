include = ["signoff/chest_fast.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_fast_modes.toml"]
name = "chest_fast"
design = "design_fast.json"

# the 160 MHz grade's layout that make builds (make GRADE=fast); a trial layout in another folder is judged with -D flow=FOLDER
[vars]
flow = "build/fast/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# the kit's extra rules run on one core and take most of an hour at this size; a release over 10,000 cells leaves them out too
[decks]
extra_rules = false

# release 1.3: the 140 MHz part's 89.13 mW scaled to 160 MHz (101.9 mW), with the counted flip-flops and upsizing
[[goal]]
figure = "power_mw"
max = 110

# recorded, with no bound
[[goal]]
figure = "fast_synth_cells"
value = "synth_cells"

# hand-off views of the 160 MHz grade, committed and rebuilt by make GRADE=fast views-fast
[[rebuilt]]
committed = "views/fast/chest.lef"
built = "build/views/fast/chest.lef"

[[rebuilt]]
committed = "views/fast/chest_*.lib"
built = "build/views/fast/chest_*.lib"

[[rebuilt]]
committed = "views/fast/chest_pins.csv"
built = "build/views/fast/chest_pins.csv"
