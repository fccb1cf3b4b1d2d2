include = "signoff/fpn_corrector.limits.toml"
name = "fpn_corrector-rev03"
design = "$build/eco/design.json"

# Revision 03: TRACK_RESTART acts once, made as a metal-only ECO with the spare gates on release
# 2.0's final layout. The sources are the patched copy that make writes into the build folder.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/fpn_corrector.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

# Release 2.0's final layout, as make builds it, is the start. Only metal above the base may
# change, and the ECO is drawn on M1 to M4 and their vias, so the clock trunks, the long buses
# and the power grid on M5 to M9 stay as they are.
[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_registers_sdfhx1_2"]
reason = "a metal-only ECO after the base layers of release 2.0 went to masks; the spare flop that holds busy_seen joins the reg_clk leaf of the acknowledge synchronizer, one sink more on a tree whose cells and places are unchanged"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 24 nets change pins (9 new, 6 spare tie nets, 8 base nets and one clock leaf); the held nets
# keep the router off their neighbours, and 4 more are left for any that it moves all the same.
[[goal]]
figure = "nets_rerouted"
max = 28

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

# The revision 03 register view, made from the patched interface document by the register map generator
[[rebuilt]]
committed = "eco/regmap/*"
built = "$build/eco/regmap/*"

# The sticky TRACK_RESTART of revision 02 put back must fail the bench's run of the new rule.
[[fault]]
patch = "eco/faults/sticky_restart.patch"
fails = "bench:run/test=track_restart_once"

# A clear that any completing write stops, not only a CTRL write, must fail it too.
[[fault]]
patch = "eco/faults/restart_clear_any_write.patch"
fails = "bench:run/test=track_restart_once"
