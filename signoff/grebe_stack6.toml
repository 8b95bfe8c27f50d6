# Grebe-BTC sign-off of the six-level derivative at the 1.2 GHz grade

include = ["signoff/grebe_stack6.limits.toml", "signoff/grebe.common.toml",
    "signoff/grebe_stack6.power.toml"]
design = "designs/grebe_stack6.json"
patience = 2

[files]
synth = "build/grebe_stack6/synth/grebe.v"
def = "build/grebe_stack6/final/grebe.def"
gds = "build/grebe_stack6/final/grebe.gds"
