include = ["signoff/chest.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_modes.toml"]
name = "chest_b0"
design = "eco/chest_b0.json"

[files]
synth = "build/b0/synth/synth.v"
def = "build/b0/flow/final.def"
gds = "build/b0/flow/final.gds"

# the kit's extra rules on B0's final layout, run with --only drc by 'make drc-extra'
[decks]
extra_rules = true
