# Grebe-BTC sign-off of the ECO layout, release 1.2

# Run from the patched copy of the tree that make builds in
# build/grebe/change/tree, whose RTL, model, cases and bench list carry the
# change. Its build folder is the project's.
include = ["signoff/grebe.limits.toml", "signoff/grebe.common.toml"]
name = "grebe-eco"
design = "design.json"
patience = 2

[files]
synth = "build/grebe/change/synth/grebe.v"
def = "build/grebe/change/final/grebe.def"
gds = "build/grebe/change/final/grebe.gds"

# Metal-only change on the frozen base: every cell stays as it is, placed
# where it is, and only wires and vias change
[frozen]
start = "build/grebe/final/grebe.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the change of function is mapped onto spare cells of the frozen base and wired on metal alone"

# ECO targets on the frozen check's figures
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

# The nets whose pins the change moves, 82 on the frozen base, and a few
# neighbours that the router may move with them
[[goal]]
figure = "nets_rerouted"
max = 100

# The spare flops that the change took as bit 2 of each ring channel's first
# write-data byte are known by their spare names
[[crossing]]
scheme = "qualified"
from = ["spare_c19_flop_1", "spare_c19_flop_2"]
reason = "u_ring.g_channel[0..1].g_write_byte[0].value[2] on spare flops, held by the ring side from the request's rise until the acknowledge returns; the core samples them only behind u_regs.g_channel*.u_request_sync"
