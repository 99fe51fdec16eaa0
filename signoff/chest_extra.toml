include = ["signoff/chest.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_modes.toml"]
name = "chest"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the kit's extra rules on A0's final layout, run with --only drc by 'make drc-extra'
[decks]
extra_rules = true
