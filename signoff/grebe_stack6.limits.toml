# Grebe-BTC sign-off limits of the six-level derivative, from the specification:
# twelve SRAMs for six stack levels, at the 1.2 GHz grade

kind = "block"
kit = "asap7"

# planned size is about 51,000 cells, the 1.2 GHz grade's and the two added
# levels' read selects, enables and flags; this is the ceiling at twice that
cells = 102000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM macro is taken at 4 mW for power and static IR drop
macro_mw.fakeregfile_128x64 = 4.0

# core clock, functional, 1.2 GHz grade; the uncertainties and every other
# limit are those of the four-level block
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ring clock, 100 MHz in both modes
[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west edge, the display-list interpreter; the neighbours' delays stay as
# the specification gives them in ns
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# east edge, the halftoner
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# north edge, configuration ring on its own clock
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# south edge, scan
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift, against the 100 MHz test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput, from the workload run's FIGURE lines
# pixels composited per lane per clock over the full-segment separable spans, header beats included
[[goal]]
figure = "bench_separable_pixels_per_lane_clock"
min = 0.98

# pixels composited per clock over the full-segment nonseparable spans, header beats included
[[goal]]
figure = "bench_nonseparable_pixels_per_clock"
min = 0.98

# mean cycles per push or separable-mode pop over a run of back-to-back level operations
[[goal]]
figure = "bench_level_op_cycles"
max = 128

# cycles from a flatten's start to its first beat at the east edge, with no back-pressure
[[goal]]
figure = "bench_flatten_latency_cycles"
max = 4

# the derivative's outline as pinned at its RTL freeze: 186.57 x 116.64 um
# die, 1.6:1 with the long side east-west, sized for 54% starting
# utilisation of the 182.25 x 112.32 um core
[[goal]]
figure = "die_area_um2"
max = 21761.6
