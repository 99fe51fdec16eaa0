include = ["signoff/chest_fast.limits.toml", "signoff/chest_feed.toml", "signoff/chest_common.toml", "signoff/chest_fast_modes.toml"]
name = "chest_fast_b0"
design = "eco/chest_fast_b0.json"

[files]
synth = "build/fast_b0/synth/synth.v"
def = "build/fast_b0/flow/final.def"
gds = "build/fast_b0/flow/final.gds"

# the kit's extra rules on the final layout of the 160 MHz grade's B0, run with --only drc by 'make drc-extra-fast-b0'
[decks]
extra_rules = true
