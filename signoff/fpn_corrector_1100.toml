include = "signoff/fpn_corrector_1100.limits.toml"
name = "fpn_corrector_1100"
# The grade's bench runs fabric_clk and reg_clk at their own 1.25 and 10 ns beside the 0.909 ns
# core clock, on the grade's cases in tests/cases_1100
design = "design_1100.json"

# The 1.1 GHz grade judges the same synthesis, layout and GDS as signoff/fpn_corrector.toml,
# against the grade's limits and SDCs. make passes its own build folder.
[vars]
build = "build"
stage = "final"

[files]
synth = "$build/synth/fpn_corrector.v"
def = "$build/layout/$stage.def"
gds = "$build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1100.sdc"]

# SRAMs of the kit, with behavioural models that write only when enabled
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port drivers and loads, and the scan ports, which the specification leaves to the project
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Shift mode runs at 200 MHz in both grades, so its port budgets are those of the 1.0 GHz grade,
# with the register port at its functional share of the period (40%, 2 ns of 5 ns)
[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field is at most 16 bits wide, so the upper half of the write data has no destination"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode passes the reset ports around their synchronizers, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.u_fifo.write_gray", "u_fill.u_fifo.read_gray"]
reason = "Gray-coded pointers of the fabric-to-core map FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_toggle", "u_config_cdc.acknowledge_toggle", "u_status_cdc.request_toggle", "u_status_cdc.acknowledge_toggle"]
reason = "toggle handshakes of the configuration and status crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.core_alive", "u_fill.core_alive"]
reason = "levels that tell the register and fabric sides that the core side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_fill.u_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.staged_*"]
reason = "staged configuration, copied by the core only after the request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot_*"]
reason = "status snapshot, taken by the register side only after the request toggle arrives"

# Two more runs of the same testbench, beside the twelve runs that design.json allows. They count
# for coverage and mutants but not at a release, where only design.json's runs count.
# tracker_pairs: OB rows that end their update on an even beat, on a primed tracker (fpn_corrector
# plan, Black tracker). held_beat_reset: a core reset while the fill holds the first beat of a
# frame's marked block for ring space (fpn_corrector plan, Clocks and resets).
[[extra_bench]]
top = "fpn_tb"
files = ["tb/fpn_tb_pkg.sv", "tb/fpn_tb_pixel_agent.sv", "tb/fpn_tb_map_agent.sv", "tb/fpn_tb_control.sv",
         "tb/fpn_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tracker_pairs +cases=tests/cases_1100 +fabric_period_ns=1.25 +reg_period_ns=10", "+test=held_beat_reset +cases=tests/cases_1100 +fabric_period_ns=1.25 +reg_period_ns=10"]

# Views made by make regmap: the register map from the interface document's register table, and
# the test cases from the model
[[rebuilt]]
committed = "doc/regmap/*"
built = "$build/regmap/*"

[[rebuilt]]
committed = "tests/cases_1100/*/*.txt"
built = "$build/cases_1100/*/*.txt"

# Planted faults of the grade's own cases. The faults of the bench's other runs and of the own
# checks, which do not change with the grade, are planted in the 1.0 GHz configuration.

# Doubled pointer synchronizers lengthen the fill FIFO's round trip, so the map stream falls below
# the grade's rate. Frame D of the grade's blocks run must see late blocks. The fabric_reset run of
# both grades fails as well.
[[fault]]
patch = "tests/faults/fill_pointer_sync_doubled.patch"
fails = "bench:run/test=blocks,cases=cases_1100,fabric_period_ns=1.25,reg_period_ns=10"

# Decoders flushed by a fabric reset lose the maps of the line in progress, and the grade's
# fabric_reset run must fail. Its first wrong pixel is at beat 298, which the 1.0 GHz case checks too.
[[fault]]
patch = "tests/faults/flush_on_fabric_reset.patch"
fails = "bench:run/test=fabric_reset,cases=cases_1100,fabric_period_ns=1.25,reg_period_ns=10"

# A Rice parameter that the fill's reset clears leaves the rest of the line in progress decoded with
# k = 0, from beat 304. The grade's fabric_reset run must catch it after the cut point, and the
# 1.0 GHz cases pass.
[[fault]]
patch = "tests/faults/rice_parameter_fill_reset.patch"
fails = "bench:run/test=fabric_reset,cases=cases_1100,fabric_period_ns=1.25,reg_period_ns=10"

# A bit position that the fill's reset clears makes the decoders lose their place in the line in
# progress. The grade's missing_resets run must catch it after its fabric reset at beat 100. The
# fabric_reset run of both grades fails as well.
[[fault]]
patch = "tests/faults/bit_position_fill_reset.patch"
fails = "bench:run/test=missing_resets,cases=cases_1100,fabric_period_ns=1.25,reg_period_ns=10"

# runs/signoff.csv holds the figures of both configurations, each under its own name, from whole
# runs with --record on the same layout.
