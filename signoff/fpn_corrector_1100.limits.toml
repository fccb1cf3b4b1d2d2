# fpn_corrector, 1.1 GHz grade: the specification's limits (Laumontite-FPN implementation
# specification, Targets) with the core clock at 1.1 GHz. Every other target is the specification's.
kind = "block"
kit = "asap7"

# A ceiling at twice the planned 54,000 cells, as for the 1.0 GHz grade.
cells = 108000

[limits]
# Static IR drop of 2% on each rail
ir_drop_pct = 2
# Clock transition of 50 ps at SS bounds it at the typical corner too
clock_slew_ps = 50

[timing]
# Data transition of 80 ps at SS
max_slew_ns = 0.080
# Crossings stay within one core period
max_delay_ns = 0.909

# Functional clocks: core at 1.1 GHz; fabric and register clocks as in the specification
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode: the specification's delays outside the block, in picoseconds,
# since the sensor receiver and the ISP front end keep their own paths at the faster clock
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
# Signals on M1 to M7, power on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for the IR-drop analysis: the specification's 3 and 5 mW at 1.0 GHz, scaled with
# the access rate to 1.1 GHz
macro_mw = { fakeram_256x64 = 3.3, fakeram_256x128 = 5.5 }

# Throughput of 8 pixels a cycle, from the workload's FIGURE pixels_per_cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# Pixel latency of at most 12 cycles in every run, from FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# The outline fixed at the fourth RTL freeze (release 4.0, one layout for both speed grades): a
# 245.376 x 200.880 um bounding box around the L (49,291.131 um2), whose core gives 52.32%
# starting utilization with the spare gates and 52.01% without them (the specification's 52%)
[[goal]]
figure = "die_area_um2"
max = 49291.14
