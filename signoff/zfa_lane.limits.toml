# ----------------------------------------------------------------------
# zfa_lane.limits.toml
# Sign-off limits of the lane partition
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 44000

[limits]
derate_percent = 5
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 0.8

# Outline at RTL freeze: 53% utilization, 2:1
[[goal]]
figure = "die_area_um2"
max = 34800

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
