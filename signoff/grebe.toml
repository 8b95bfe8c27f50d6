# Grebe-BTC sign-off of the base layout

include = ["signoff/grebe.limits.toml", "signoff/grebe.common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/grebe/synth/grebe.v"
def = "build/grebe/final/grebe.def"
gds = "build/grebe/final/grebe.gds"
