# Grebe-BTC sign-off of the ECO layout of the six-level derivative, release 1.6

# Run from the patched copy of the tree (build/change/tree), whose RTL,
# model, cases and bench list carry STATUS.error_stopped. Its build folder
# is the project's.
include = ["signoff/grebe_stack6.limits.toml", "signoff/grebe.common.toml",
    "signoff/grebe_stack6.power.toml"]
name = "grebe_stack6_eco"
design = "designs/grebe_stack6.json"
patience = 2

[files]
synth = "build/grebe_stack6/change/synth/grebe.v"
def = "build/grebe_stack6/change/final/grebe.def"
gds = "build/grebe_stack6/change/final/grebe.gds"

# Metal-only change with held wires: every cell of the base stays as it is,
# and the masks of M5 to M9 and of the vias above M4 do not change
[frozen]
start = "build/grebe_stack6/final/grebe.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "STATUS.error_stopped is mapped onto spare cells of the signed-off base, and only the nets that the fix touches are wired again, on M1 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose connections the fix changes (eco/error_stopped.grebe_stack6.tsv)
[[goal]]
figure = "nets_rerouted"
max = 22
