# Grebe-BTC sign-off settings shared by the base layout and the ECO layout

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
reason = "held by the ring side from the request's rise until the acknowledge returns; the core samples it only behind u_regs.g_channel*.u_request_sync"

# Read data held by the core until the acknowledge falls, taken by the
# ring only after its acknowledge synchroniser
[[crossing]]
scheme = "qualified"
from = ["u_regs.g_channel[*].read_held"]
reason = "held by the core side while the acknowledge is high; the ring samples it only behind u_ring.g_channel*.u_acknowledge_sync"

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
# Feed points of the integration notes: one every 50 um along each M9
# strap, the first 25 um above the south edge of the core (y = 2.16 um)
sources.VDD = [
    ["M9", 5.66, 27.16], ["M9", 5.66, 77.16], ["M9", 11.66, 27.16], ["M9", 11.66, 77.16],
    ["M9", 17.66, 27.16], ["M9", 17.66, 77.16], ["M9", 23.66, 27.16], ["M9", 23.66, 77.16],
    ["M9", 29.66, 27.16], ["M9", 29.66, 77.16], ["M9", 35.66, 27.16], ["M9", 35.66, 77.16],
    ["M9", 41.66, 27.16], ["M9", 41.66, 77.16], ["M9", 47.66, 27.16], ["M9", 47.66, 77.16],
    ["M9", 53.66, 27.16], ["M9", 53.66, 77.16], ["M9", 59.66, 27.16], ["M9", 59.66, 77.16],
    ["M9", 65.66, 27.16], ["M9", 65.66, 77.16], ["M9", 71.66, 27.16], ["M9", 71.66, 77.16],
    ["M9", 77.66, 27.16], ["M9", 77.66, 77.16], ["M9", 83.66, 27.16], ["M9", 83.66, 77.16],
    ["M9", 89.66, 27.16], ["M9", 89.66, 77.16], ["M9", 95.66, 27.16], ["M9", 95.66, 77.16],
    ["M9", 101.66, 27.16], ["M9", 101.66, 77.16], ["M9", 107.66, 27.16], ["M9", 107.66, 77.16],
    ["M9", 113.66, 27.16], ["M9", 113.66, 77.16], ["M9", 119.66, 27.16], ["M9", 119.66, 77.16],
    ["M9", 125.66, 27.16], ["M9", 125.66, 77.16], ["M9", 131.66, 27.16], ["M9", 131.66, 77.16],
    ["M9", 137.66, 27.16], ["M9", 137.66, 77.16], ["M9", 143.66, 27.16], ["M9", 143.66, 77.16],
    ["M9", 149.66, 27.16], ["M9", 149.66, 77.16], ["M9", 155.66, 27.16], ["M9", 155.66, 77.16],
    ["M9", 161.66, 27.16], ["M9", 161.66, 77.16], ["M9", 167.66, 27.16], ["M9", 167.66, 77.16],
    ["M9", 173.66, 27.16], ["M9", 173.66, 77.16],
]
sources.VSS = [
    ["M9", 2.66, 27.16], ["M9", 2.66, 77.16], ["M9", 8.66, 27.16], ["M9", 8.66, 77.16],
    ["M9", 14.66, 27.16], ["M9", 14.66, 77.16], ["M9", 20.66, 27.16], ["M9", 20.66, 77.16],
    ["M9", 26.66, 27.16], ["M9", 26.66, 77.16], ["M9", 32.66, 27.16], ["M9", 32.66, 77.16],
    ["M9", 38.66, 27.16], ["M9", 38.66, 77.16], ["M9", 44.66, 27.16], ["M9", 44.66, 77.16],
    ["M9", 50.66, 27.16], ["M9", 50.66, 77.16], ["M9", 56.66, 27.16], ["M9", 56.66, 77.16],
    ["M9", 62.66, 27.16], ["M9", 62.66, 77.16], ["M9", 68.66, 27.16], ["M9", 68.66, 77.16],
    ["M9", 74.66, 27.16], ["M9", 74.66, 77.16], ["M9", 80.66, 27.16], ["M9", 80.66, 77.16],
    ["M9", 86.66, 27.16], ["M9", 86.66, 77.16], ["M9", 92.66, 27.16], ["M9", 92.66, 77.16],
    ["M9", 98.66, 27.16], ["M9", 98.66, 77.16], ["M9", 104.66, 27.16], ["M9", 104.66, 77.16],
    ["M9", 110.66, 27.16], ["M9", 110.66, 77.16], ["M9", 116.66, 27.16], ["M9", 116.66, 77.16],
    ["M9", 122.66, 27.16], ["M9", 122.66, 77.16], ["M9", 128.66, 27.16], ["M9", 128.66, 77.16],
    ["M9", 134.66, 27.16], ["M9", 134.66, 77.16], ["M9", 140.66, 27.16], ["M9", 140.66, 77.16],
    ["M9", 146.66, 27.16], ["M9", 146.66, 77.16], ["M9", 152.66, 27.16], ["M9", 152.66, 77.16],
    ["M9", 158.66, 27.16], ["M9", 158.66, 77.16], ["M9", 164.66, 27.16], ["M9", 164.66, 77.16],
    ["M9", 170.66, 27.16], ["M9", 170.66, 77.16],
]
