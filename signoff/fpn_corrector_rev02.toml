include = "signoff/fpn_corrector.limits.toml"
name = "fpn_corrector-rev02"
design = "$build/eco/design.json"

# Revision 02: the status rule change, made as an ECO on release 1.1's final layout. The
# sources are the patched copy that make writes into the build folder.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/fpn_corrector.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

# Release 1.1's final layout, as make builds it, is the start. The ECO may add cells and route
# their nets, and nothing else of the base may move.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "a functional ECO on the released layout, which chip integration already holds"

# Goals of the ECO's plan: 11 new gates (3 for the event term, 8 for the ID bits), with room
# for up to 9 buffers that repair may put on their nets, and 34 nets whose pins change
# (11 new, 23 that gain or lose a pin), with room for the buffers' nets.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45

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

# The revision 02 register view, made from the interface document by the patched generator
[[rebuilt]]
committed = "eco/regmap/*"
built = "$build/eco/regmap/*"

# The old status rule put back must fail the bench's run of the new rule.
[[fault]]
patch = "eco/faults/missing_without_correction.patch"
fails = "bench:run/test=missing_rule"
