include = "signoff/grebe.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/grebe/synth/grebe.v"
def = "build/grebe/final/grebe.def"
gds = "build/grebe/final/grebe.gds"

# The flow's copy of the macro's LEF stops its M4 obstruction short of the
# supply rails, so that the grid's vias can reach them
[[macro]]
name = "fakeregfile_128x64"
lef = "build/grebe/views/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/grebe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grebe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
