#!/bin/bash
# Scan shift simulation through every chain of a stitched fpn_corrector netlist
#
# Usage: scripts/scan_shift_sim.sh [NETLIST] [WORK_FOLDER]
# The simulator command comes from SCAN_SHIFT_SIM, or else from tools/checks.mk.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${1:-build/layout/final.v}")
work=${2:-build/scan_shift}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
if [ -z "${SCAN_SHIFT_SIM:-}" ]; then
  SCAN_SHIFT_SIM=$(make -s -f "$root/tools/checks.mk" --eval 'print-command: ; @echo $(SCAN_SHIFT_SIM)' print-command)
fi
mkdir -p "$work"
work=$(realpath "$work")

# Chains
# Each chain is followed from scan_in[i] through SI and QN, and through any buffer or
# inverter that repair put on the way, to scan_out[i]. Every SDFH stage inverts, since
# the kit's scan flop has QN only, so each chain's polarity is counted as well.
python3 - "$netlist" "$work/chains.txt" <<'EOF'
import collections
import re
import sys

netlist, chains_file = sys.argv[1], sys.argv[2]
text = open(netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
loads = collections.defaultdict(list)
pins = {}
masters = {}
for master, name, body in instance.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", body))
    masters[name], pins[name] = master, connections
    for pin, net in connections.items():
        loads[net].append((name, pin))
aliases = {port: net for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

# Spare flops stay off the chains until an ECO uses them; scripts/spare_list.py holds their pins to ties.
spare_flops = {name for name in scan_flops if name.startswith("spare_")}
scan_flops -= spare_flops

def next_stage(net, chain):
    """The SI or scan_out reached from a net through buffers and inverters, with the inversions on the way."""
    pending, found = [(net, 0)], []
    while pending:
        net, inversions = pending.pop()
        if aliases.get(f"scan_out[{chain}]") == net or net == f"scan_out[{chain}]":
            found.append(("scan_out", inversions))
        for name, pin in loads.get(net, []):
            master = masters[name]
            if name in scan_flops and pin == "SI":
                found.append((name, inversions))
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                pending.append((pins[name]["Y"], inversions + master.startswith("INV")))
    return found

lines, on_chains, faults = [], set(), []
chain = 0
while f"scan_in[{chain}]" in loads:
    net, length, inversions = f"scan_in[{chain}]", 0, 0
    while True:
        found = next_stage(net, chain)
        if len(found) != 1:
            faults.append(f"chain {chain} after {length} flops reaches {len(found)} next stages")
            break
        stage, extra = found[0]
        inversions += extra
        if stage == "scan_out":
            break
        if stage in on_chains:
            faults.append(f"chain {chain} comes back to {stage}")
            break
        on_chains.add(stage)
        length += 1
        inversions += 1
        net = pins[stage]["QN"]
    lines.append(f"{chain} {length} {inversions % 2}")
    print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    chain += 1

missed = len(scan_flops - on_chains)
if chain == 0:
    faults.append("no scan_in port drives anything")
if missed:
    faults.append(f"{missed} of {len(scan_flops)} scan flops are on no chain")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
open(chains_file, "w").write("\n".join(lines) + "\n")
print(f"{chain} chains hold all {len(scan_flops)} scan flops; {len(spare_flops)} spare flops stay off them")
EOF

# Cell models
# The kit's behavioural models cover the RVT cells only, and each file repeats the
# same primitives. One file is built here with every primitive once and each module in
# the three flavors, plus empty modules for the taps, which have no model.
python3 - "$platform/verilog/stdcell" "$netlist" "$work/cells.v" <<'EOF'
import glob
import os
import re
import sys

model_dir, netlist, out_file = sys.argv[1:4]
primitives, modules = {}, {}
for path in sorted(glob.glob(os.path.join(model_dir, "*_RVT_*.v"))):
    text = open(path).read()
    for name, body in re.findall(r"^primitive\s+(\w+)(.*?)^endprimitive", text, re.M | re.S):
        primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
    for name, body in re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b(.*?)^endmodule", text, re.M | re.S):
        modules.setdefault(name, body)
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(netlist).read(), re.M))
with open(out_file, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.writelines(primitives.values())
    for flavor in ("R", "L", "SL"):
        for name, body in modules.items():
            renamed = name[:-1] + flavor
            out.write(f"module {renamed}{body.replace(name, renamed)}endmodule\n")
    for name in sorted(used - {name[:-1] + flavor for name in modules for flavor in ("R", "L", "SL")}):
        if not name.startswith("TAPCELL"):
            sys.exit(f"no model for {name}")
        out.write(f"module {name};\nendmodule\n")
EOF

# Simulation
cat > "$work/files.f" <<EOF
$work/cells.v
$root/tb/models/fakeram_256x64.sv
$root/tb/models/fakeram_256x128.sv
$netlist
$root/scripts/scan_shift_tb.sv
EOF
cd "$work"
$SCAN_SHIFT_SIM -f "$work/files.f" "+chains=$work/chains.txt" | tee "$work/sim.log"
grep -q "^SCAN SHIFT PASS" "$work/sim.log"
