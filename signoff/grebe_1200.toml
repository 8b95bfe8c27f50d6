# Grebe-BTC sign-off of the 1.2 GHz grade

include = ["signoff/grebe_1200.limits.toml", "signoff/grebe.common.toml",
    "signoff/grebe_1200.power.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/grebe/synth/grebe.v"
def = "build/grebe/final/grebe.def"
gds = "build/grebe/final/grebe.gds"
