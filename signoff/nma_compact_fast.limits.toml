# faster grade of the compact derivative: the same block at 1.2 GHz in the derivative's die, at most 150 um wide, for a 150 um pitch on the chip's bumps
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.833

# core clock of the faster grade, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# register ring, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# transaction layer, west edge
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# DRAM scheduler, east edge
[[timing.port]]
name = ["mrq_*", "rdd_*", "wrd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 1.5 }

# four 128x64 and five 64x64 macros
[[goal]]
figure = "macro_area_um2"
min = 2290
max = 2300

[[goal]]
figure = "bench_decode_sectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_encode_sectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_atomics_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_dependent_issue_interval_cycles"
max = 1

# outline of the derivative: at most 150 um wide, with the released height of 140.4 um at most
[[goal]]
figure = "die_width_um"
max = 150.0

[[goal]]
figure = "die_height_um"
max = 140.4

# the outline of release 1.4's derivative, 149.904 x 140.400 um, kept so that a chip floorplanned for it takes any later base layers
[[goal]]
figure = "die_area_um2"
min = 21046
max = 21047
