# ----------------------------------------------------------------------
# zfa_top.limits.toml
# Sign-off limits of the frame assembler top
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 28000

[limits]
derate_percent = 5
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*", "patch_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, from the sustained workload's FIGURE lines bytes_per_cycle and lanes
[[goal]]
figure = "bytes_per_cycle_per_lane"
value = "bench_bytes_per_cycle / bench_lanes"
min = 8.0

# Outline at RTL freeze: six lanes in two rows, 2:1
[[goal]]
figure = "die_area_um2"
max = 332000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
