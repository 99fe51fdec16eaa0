include = ["signoff/chest_fast.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_fast_modes.toml"]
name = "chest_fast"
design = "design_fast.json"

[files]
synth = "build/fast/flow/synth.v"
def = "build/fast/flow/final.def"
gds = "build/fast/flow/final.gds"

# the kit's extra rules on the 160 MHz grade's final layout, run with --only drc by 'make drc-extra-fast'
[decks]
extra_rules = true
