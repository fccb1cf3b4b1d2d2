include = "signoff/fpn_corrector.limits.toml"
design = "design.json"

# The build folder and the layout stage that is judged; make passes its own build folder.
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Shift mode keeps the functional port budgets, except that the register port keeps its share of
# the period (40%), since 4 ns of a 5 ns shift period would leave 1 ns inside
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
plusargs = ["+test=tracker_pairs", "+test=held_beat_reset"]

# Views made by make regmap: the register map from the interface document's register table, and
# the test cases from the model
[[rebuilt]]
committed = "doc/regmap/*"
built = "$build/regmap/*"

[[rebuilt]]
committed = "tests/cases/*/*.txt"
built = "$build/cases/*/*.txt"

# Planted faults for the project's own checks
[[fault]]
patch = "tests/faults/fifo_pointer_without_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# The config case takes its expectations from the register table, so a table that disagrees with the
# RTL must fail the bench once the case is made again.
[[fault]]
patch = "tests/faults/regmap_field_read_only.patch"
build = "python3 -m model.generate config"
fails = "bench:run/test=config"

# Revision 02's status rule: the old rule put back must fail the bench's run of the new rule.
[[fault]]
patch = "tests/faults/missing_without_correction.patch"
fails = "bench:run/test=missing_rule"

# Revision 03's clear-once rule: revision 02's sticky TRACK_RESTART put back must fail the config run.
[[fault]]
patch = "tests/faults/sticky_restart.patch"
fails = "bench:run/test=config"

# A clear that any completing write stops, and not only a CTRL write, must fail it too.
[[fault]]
patch = "tests/faults/restart_clear_any_write.patch"
fails = "bench:run/test=config"
