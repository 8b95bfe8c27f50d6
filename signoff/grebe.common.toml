# Grebe-BTC sign-off settings shared by the four-level block and the six-level derivative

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

# Resets, each into a two-flop synchroniser of its own domain, whose output
# alone resets the logic
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n enters u_core_reset on clk, and ring_rst_n enters u_ring_reset on ring_clk and u_ring_reset_core on clk; both are asynchronous outside pins"

# Ring handshake: request, acknowledge and the core's ready state, each
# through a grebe_sync in the receiving domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.g_channel[*].requesting", "u_regs.g_channel[*].acknowledged", "u_regs.g_channel[*].ready"]
reason = "four-phase request and acknowledge; requesting enters u_regs.g_channel*.u_request_sync, acknowledged u_ring.g_channel*.u_acknowledge_sync and ready u_ring.g_channel*.u_ready_sync"

# Ring data held stable while the request is high, taken by the core only
# after its request synchroniser
[[crossing]]
scheme = "qualified"
from = ["u_ring.g_channel[*].writing", "u_ring.g_channel[*].register", "u_ring.g_channel[*].g_write_byte[*].value"]
reason = "held by the ring side from the request's rise until the acknowledge returns, or until the ring side's next frame where a reset withdraws the request; the core samples it only behind u_regs.g_channel*.u_request_sync"

# Read data held by the core until the acknowledge falls, taken by the
# ring only after its acknowledge synchroniser
[[crossing]]
scheme = "qualified"
from = ["u_regs.g_channel[*].read_held"]
reason = "held by the core side while the acknowledge is high; the ring side loads it behind u_ring.g_channel*.u_acknowledge_sync, and in a ring reset to a value that no reply uses"

[[allow]]
what = "unread_input"
names = [
    "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]",
    "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]",
    "s_axis_tdata[62]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]",
    "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]",
    "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]",
]
reason = "bits 62:50 of the even pixel and 127:112 of the odd pixel are ignored by the interface, and no header field lies in them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch of the scan chain that passes from the ring_clk flops to the clk flops"

# The west input registers are clocked ahead of the mean so that the west
# inputs, whose minimum delay is 0 ps, hold without delay cells
[[timing.offset]]
name = ["u_front.g_e0[*].half[*]*", "u_front.e0_tvalid*", "u_front.e0_last*", "u_front.stall_offered*"]
reason = "every register that a west input reaches directly leads the mean clock arrival by the plan's lead at FF, which is 1.6 to 1.8 times larger at SS and exceeds the 41.65 ps port bar there; the integration notes give their insertion delay at each corner (plan, Clock tree and port registers)"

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
