#!/usr/bin/env python3
"""Each of the project's own layout checks passes a small sound input and fails a tampered copy of it."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
TESTS = os.path.join(ROOT, "tests")

SDC = """\
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group core_clk -group fabric_clk -group reg_clk
set_timing_derate -late 1.11 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.16 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]
"""

CLOCKS = ("core_clk", "fabric_clk", "reg_clk")


def tiny_def(trunk_layer):
    """Three clock ports, each with a buffer and a flop, the port nets routed on one layer."""
    components, pins, nets = [], [], []
    for index, clock in enumerate(CLOCKS):
        y = 2160 + index * 2160
        components.append(f"- {clock}_buffer BUFx4_ASAP7_75t_R + PLACED ( 2000 {y} ) N ;")
        components.append(f"- {clock}_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 {y} ) N ;")
        pins.append(f"- {clock} + NET {clock} + DIRECTION INPUT + USE CLOCK\n"
                    f"  + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 {y + 100} ) N ;")
        nets.append(f"- {clock} ( PIN {clock} ) ( {clock}_buffer A ) + USE CLOCK\n"
                    f"  + ROUTED {trunk_layer} ( 24 {y + 100} ) ( 2100 * ) ;")
        nets.append(f"- {clock}_leaf ( {clock}_buffer Y ) ( {clock}_flop CLK ) + USE CLOCK\n"
                    f"  + ROUTED M2 ( 2300 {y + 100} ) ( 12100 * ) ;")
    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fpn_corrector ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 10000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def one_clock_under_def():
    """The tiny layout with core_clk's trunk 52 um long and reg_clk's on M3, so that the pooled
    share passes and reg_clk alone is under the target."""
    text = tiny_def("M6")
    text = text.replace("+ ROUTED M6 ( 24 2260 ) ( 2100 * ) ;", "+ ROUTED M6 ( 24 2260 ) ( 2100 * ) NEW M6 ( 2100 2260 ) ( * 52260 ) ;")
    return text.replace("+ ROUTED M6 ( 24 6580 ) ( 2100 * ) ;", "+ ROUTED M3 ( 24 6580 ) ( 2100 * ) ;")


def tiny_gated_def(gate_output_layer):
    """The tiny layout with core_clk through a clock gate that drives a buffer, and a leaf
    buffer that feeds only a gate that clocks a register; only the first gate's output
    net is routed on the given layer."""
    text = tiny_def("M6")
    components = [
        "- top_gate ICGx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;",
        "- gated_buffer BUFx4_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;",
        "- leaf_gate ICGx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;",
        "- gated_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 9500 2160 ) N ;",
    ]
    nets = [
        "- gate_feed ( core_clk_buffer Y ) ( top_gate CLK ) + USE CLOCK\n"
        "  + ROUTED M6 ( 2300 2260 ) ( 4000 * ) ;",
        "- gate_output ( top_gate GCLK ) ( gated_buffer A ) + USE CLOCK\n"
        f"  + ROUTED {gate_output_layer} ( 4300 2260 ) ( 16000 * ) ;",
        "- gated_leaf ( gated_buffer Y ) ( leaf_gate CLK ) + USE CLOCK\n"
        "  + ROUTED M2 ( 6300 2260 ) ( 9000 * ) ;",
        "- gated_flop_clock ( leaf_gate GCLK ) ( gated_flop CLK ) + USE CLOCK\n"
        "  + ROUTED M2 ( 9300 2260 ) ( 9500 * ) ;",
    ]
    return add_entries(add_entries(text, "COMPONENTS", components), "NETS", nets)


def tiny_tree_def():
    """The tiny layout with core_clk grown into a small tree: its leaf buffer also feeds a leaf
    gate, an SRAM buffer and a gate that drives an upper and a leaf buffer in turn."""
    text = tiny_def("M6").replace("( core_clk_flop CLK )",
                                  "( core_clk_flop CLK ) ( leaf_gate CLK ) ( clkbuf_sram0 A ) ( top_gate CLK )")
    components = [
        "- leaf_gate ICGx2_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;",
        "- gated_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9500 2160 ) N ;",
        "- gated_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 9500 3240 ) N ;",
        "- clkbuf_sram0 BUFx12f_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;",
        "- ram0 fakeram_256x64 + PLACED ( 14000 5000 ) N ;",
        "- top_gate ICGx8DC_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;",
        "- upper_buffer BUFx16f_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;",
        "- deep_buffer BUFx6f_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;",
    ] + [f"- deep_flop_{index} DFFHQNx1_ASAP7_75t_R + PLACED ( 8500 {1080 * index} ) N ;" for index in range(3)]
    nets = [
        "- leaf_gated ( leaf_gate GCLK ) ( gated_flop_0 CLK ) ( gated_flop_1 CLK ) + USE CLOCK\n"
        "  + ROUTED M2 ( 9300 2260 ) ( 14300 * ) ;",
        "- clknet_sram0 ( clkbuf_sram0 Y ) ( ram0 clk ) + USE CLOCK\n"
        "  + ROUTED M4 ( 4300 3340 ) ( 9300 * ) ;",
        "- top_gated ( top_gate GCLK ) ( upper_buffer A ) + USE CLOCK\n"
        "  + ROUTED M6 ( 4300 2260 ) ( 14300 * ) ;",
        "- upper_out ( upper_buffer Y ) ( deep_buffer A ) + USE CLOCK\n"
        "  + ROUTED M7 ( 6300 2260 ) ( 26300 * ) ;",
        "- deep_leaf ( deep_buffer Y ) ( deep_flop_0 CLK ) ( deep_flop_1 CLK ) ( deep_flop_2 CLK ) + USE CLOCK\n"
        "  + ROUTED M3 ( 8300 2260 ) ( 13300 * ) ;",
    ]
    return add_entries(add_entries(text, "COMPONENTS", components), "NETS", nets)


def without_port(text, port):
    """A DEF without the given port in its PINS section."""
    head, _, rest = text.partition("END PINS")
    entries = re.split(r"^(?=- )", head, flags=re.M)
    kept = [entry for entry in entries if not entry.startswith(f"- {port} ")]
    count = int(re.search(r"^PINS (\d+) ;", head, re.M).group(1))
    return re.sub(r"^PINS \d+ ;", f"PINS {count - 1} ;", "".join(kept), flags=re.M) + "END PINS" + rest


def add_entries(text, name, entries):
    """A DEF with the entries appended to one section and its count raised to match."""
    head, _, rest = text.partition(f"END {name}")
    count = int(re.search(rf"^{name} (\d+) ;", head, re.M).group(1))
    head = re.sub(rf"^{name} {count} ;", f"{name} {count + len(entries)} ;", head, flags=re.M)
    return head + "\n".join(entries) + f"\nEND {name}" + rest


def cut_def(text):
    """A DEF that stops inside its NETS section."""
    return text[:text.index("END NETS")]


def short_nets_def(text):
    """A DEF whose NETS section lacks its last entry while its count still includes it."""
    head, _, rest = text.partition("END NETS")
    return head[:head.rindex("\n- ") + 1] + "END NETS" + rest


def tiny_spef(leaf_ff):
    """Parasitics of the leaf nets of the tiny layout, each with the given capacitance."""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "fpn_corrector"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"',
             '*VERSION "0"', '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for clock in CLOCKS:
        net = f"{clock}_leaf"
        lines += [f"*D_NET {net} {leaf_ff}", "*CONN", f"*I {clock}_buffer:Y O", f"*I {clock}_flop:CLK I",
                  "*CAP", f"1 {net}:1 {leaf_ff}", "*RES", f"1 {clock}_buffer:Y {net}:1 10",
                  f"2 {net}:1 {clock}_flop:CLK 10", "*END", ""]
    return "\n".join(lines)


def tiny_netlist(slvt_cells, other_cells):
    cells = [f"  INVx1_ASAP7_75t_SL u_slvt_{i} (.A(a), .Y(y));" for i in range(slvt_cells)]
    cells += [f"  INVx1_ASAP7_75t_R u_rvt_{i} (.A(a), .Y(y));" for i in range(other_cells)]
    return "\n".join(["module fpn_corrector (a, y);", "  input a;", "  output y;", *cells, "endmodule", ""])


def scan_netlist(chains, flops, tie_one_enable=False):
    """A stand-in top with the real ports and short scan chains of SDFH flops."""
    ports = ("core_clk, fabric_clk, reg_clk, core_rst_n, fabric_rst_n, reg_rst_n, pix_in_valid, pix_in_data, "
             "pix_in_frame_start, pix_in_line_start, pix_in_ob_row, pix_out_valid, pix_out_data, pix_out_frame_start, "
             "pix_out_line_start, pix_out_ob_row, map_tvalid, map_tready, map_tdata, map_tlast, map_tuser, reg_req, "
             "reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, test_mode, scan_in, scan_out")
    lines = [f"module fpn_corrector ({ports});",
             " input core_clk, fabric_clk, reg_clk, core_rst_n, fabric_rst_n, reg_rst_n;",
             " input pix_in_valid, pix_in_frame_start, pix_in_line_start, pix_in_ob_row;",
             " input [127:0] pix_in_data;",
             " output pix_out_valid, pix_out_frame_start, pix_out_line_start, pix_out_ob_row;",
             " output [127:0] pix_out_data;",
             " input map_tvalid, map_tlast, map_tuser;", " output map_tready;", " input [127:0] map_tdata;",
             " input reg_req, reg_write;", " input [15:0] reg_addr;", " input [31:0] reg_wdata;",
             " output reg_ack;", " output [31:0] reg_rdata;",
             " input scan_en, test_mode;", " input [15:0] scan_in;", " output [15:0] scan_out;"]
    for chain in range(chains):
        previous = f"scan_in[{chain}]"
        for flop in range(flops):
            enable = "1'b0" if tie_one_enable and chain == 3 and flop == 1 else "scan_en"
            lines.append(f" SDFHx1_ASAP7_75t_R flop_{chain}_{flop} (.CLK(core_clk), .D(1'b0), .SE({enable}), "
                         f".SI({previous}), .QN(q_{chain}_{flop}));")
            previous = f"q_{chain}_{flop}"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def handoff_folder(folder):
    """A hand-off folder of both grades with every expected view present, each a line or two long."""
    files = ["fpn_corrector.gds", "fpn_corrector.lef", "fpn_corrector.v", "sdc/func.sdc", "sdc/shift.sdc",
             "sdc/func_1100.sdc", "sdc/shift_1100.sdc", "reports/clock_layers.rpt", "spare_gates.csv",
             "regmap/fpn_corrector_regs.csv", "regmap/fpn_corrector_regs.h"]
    files += [f"spef/fpn_corrector_{corner}.spef" for corner in ("SS", "TT", "FF")]
    files += [f"reports/{grade}/{report}" for grade in ("1000", "1100") for report in ("timing_aged.rpt", "port_timing.rpt")]
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        write(folder, name, f"{name}\n")
    for grade in ("1000", "1100"):
        for corner in ("SS", "TT", "FF"):
            os.makedirs(os.path.join(folder, "lib"), exist_ok=True)
            write(folder, f"lib/fpn_corrector_{grade}_{corner}.lib",
                  f"library (fpn_corrector_{grade}_{corner}) {{\n  comment : \"fpn_corrector at {corner}, grade {grade}, "
                  "from its func SDC\";\n}\n")
    write(folder, "MANIFEST.txt", "".join(f"grade {grade}: sign-off run: build/signoff/run_{grade}\n"
                                          for grade in ("1000", "1100")))
    return folder


def expect_lines(command, expected):
    """Run a report and fail unless it holds each expected line, spacing aside."""
    code, output = run(command)
    lines = {" ".join(line.split()) for line in output.splitlines()}
    missing = [line for line in expected if line not in lines]
    if code == 0 and missing:
        return 1, output + "\n".join(f"missing line: {line}" for line in missing)
    return code, output


def failing_on(command, marker):
    """Run a check that must fail on the marked item, and report a failure that does not name it as a pass."""
    code, output = run(command)
    if code != 0 and marker not in output:
        return 0, output + f"\nthe failure does not name {marker}"
    return code, output


def then(first, second):
    """Run the second command only when the first, which prepares its input, succeeded."""
    code, output = run(first)
    if code != 0:
        return 0, f"could not prepare the input: {output}"
    return run(second)


def tool_command(variable):
    text = subprocess.run(["make", "-s", "-f", os.path.join(ROOT, "tools", "checks.mk"), "--eval",
                           f"print-command: ; @echo $({variable})", "print-command"],
                          capture_output=True, text=True, check=True).stdout
    return text.split()


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=env)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    outcomes = []
    with tempfile.TemporaryDirectory() as folder:
        good_sdc = write(folder, "good.sdc", SDC)
        bad_sdc = write(folder, "bad.sdc", SDC + "set_timing_derate -late 1.05 -cell_delay\n")
        derates = [sys.executable, os.path.join(SCRIPTS, "sdc_derates.py")]
        outcomes.append(("SDC derates", run(derates + [good_sdc]), run(derates + [bad_sdc])))

        good_netlist = write(folder, "good.v", tiny_netlist(3, 7))
        bad_netlist = write(folder, "bad.v", tiny_netlist(4, 6))
        share = [sys.executable, os.path.join(SCRIPTS, "slvt_share.py")]
        outcomes.append(("SLVT share", run(share + [good_netlist]), run(share + [bad_netlist])))

        good_def = write(folder, "good.def", tiny_def("M6"))
        bad_def = write(folder, "bad.def", tiny_def("M3"))
        layers = [sys.executable, os.path.join(SCRIPTS, "clock_layers.py")]
        outcomes.append(("clock trunk layers", run(layers + [good_def]), run(layers + [bad_def])))

        one_under = write(folder, "one_under.def", one_clock_under_def())
        outcomes.append(("clock trunk layers, reg_clk alone under", run(layers + [good_def]),
                         failing_on(layers + [one_under], "FAIL reg_clk")))

        via_wire = write(folder, "via_wire.def", tiny_def("M6").replace(
            "+ ROUTED M6 ( 24 2260 ) ( 2100 * ) ;", "+ ROUTED M6 ( 24 2260 ) ( 2100 * ) VIA67 ( * 3000 ) ;"))
        outcomes.append(("clock trunk layers, wire after a via in one statement", run(layers + [good_def]),
                         run(layers + [via_wire])))

        good_gated = write(folder, "good_gated.def", tiny_gated_def("M7"))
        bad_gated = write(folder, "bad_gated.def", tiny_gated_def("M4"))
        outcomes.append(("clock trunk layers, gate output on M4", run(layers + [good_gated]), run(layers + [bad_gated])))

        short = write(folder, "short.def", short_nets_def(tiny_def("M6")))
        outcomes.append(("clock trunk layers, a net missing from NETS", run(layers + [good_def]), run(layers + [short])))

        tree_def = write(folder, "tree.def", tiny_tree_def())
        tree = [sys.executable, os.path.join(SCRIPTS, "clock_tree_report.py")]
        tree_lines = [
            "upper 0 0 0 0 0", "leaf 1 1 0 0 0", "SRAM 1 0 0 1 0", "upper below gates 1 0 0 0 1",
            "leaf below gates 1 0 1 0 0", "total 4 1 1 1 1",
            "leaf buffers: fanout 3 / 3.5 / 4 (min / median / max), driving 4 flops, 1 leaf gates, "
            "1 SRAM buffers, 1 higher gates",
            "SRAM buffers fed from 1 leaf buffers",
            "leaf 1 1 0 2 / 2 / 2", "higher 1 0 1 3 / 3 / 3", "total 2 1 1 2 / 2.5 / 3",
            "flops behind a gate: 5 of 6 (83.3%)", "sinks: 6 flops, 1 SRAM clock pins",
            "wire: trunk 3 nets 32 um, leaf 4 nets 25 um",
            "levels from the port to a flop: 1 / 3 / 4 (min / median / max)",
        ]
        sound_tree = expect_lines(tree + [tree_def], tree_lines)
        no_port = write(folder, "no_port.def", without_port(tiny_tree_def(), "reg_clk"))
        cut_tree = write(folder, "cut_tree.def", cut_def(tiny_tree_def()))
        short_tree = write(folder, "short_tree.def", short_nets_def(tiny_tree_def()))
        outcomes.append(("clock tree report, missing DEF", sound_tree, run(tree + [os.path.join(folder, "none.def")])))
        outcomes.append(("clock tree report, no reg_clk port", sound_tree, run(tree + [no_port])))
        outcomes.append(("clock tree report, DEF cut inside NETS", sound_tree, run(tree + [cut_tree])))
        outcomes.append(("clock tree report, a net missing from NETS", sound_tree, run(tree + [short_tree])))

        moved_def = os.path.join(folder, "moved.def")
        move = [sys.executable, os.path.join(TESTS, "move_clock_wires.py"), good_def, moved_def]
        outcomes.append(("clock trunk layers, trunk moved to M5", run(layers + [good_def]),
                         then(move, layers + [moved_def])))

        views = [sys.executable, os.path.join(ROOT, "flow", "handoff.py"), "check"]
        good_views = handoff_folder(os.path.join(folder, "handoff_good"))
        empty_views = handoff_folder(os.path.join(folder, "handoff_empty"))
        open(os.path.join(empty_views, "spef", "fpn_corrector_TT.spef"), "w").close()
        missing_views = handoff_folder(os.path.join(folder, "handoff_missing"))
        os.remove(os.path.join(missing_views, "regmap", "fpn_corrector_regs.h"))
        missing_grade = handoff_folder(os.path.join(folder, "handoff_missing_grade"))
        os.remove(os.path.join(missing_grade, "sdc", "shift_1100.sdc"))
        outcomes.append(("hand-off views, one empty", run(views + [good_views]), run(views + [empty_views])))
        outcomes.append(("hand-off views, one missing", run(views + [good_views]), run(views + [missing_views])))
        outcomes.append(("hand-off views, a grade's SDC missing", run(views + [good_views]),
                         run(views + [missing_grade])))
        missing_model = handoff_folder(os.path.join(folder, "handoff_missing_model"))
        os.remove(os.path.join(missing_model, "lib", "fpn_corrector_1100_FF.lib"))
        outcomes.append(("hand-off views, the 1.1 GHz FF model missing", run(views + [good_views]),
                         run(views + [missing_model])))

        check_tcl = tool_command("CHECK_TCL")
        slew = check_tcl + [os.path.join(SCRIPTS, "clock_slew.tcl")]
        env = dict(os.environ, LAYOUT_DIR=folder, FINAL_DEF=good_def, SDC_FILE=good_sdc, SHIFT_SDC_FILE=good_sdc)
        good_spef = write(folder, "good.spef", tiny_spef(2.0))
        bad_spef = write(folder, "bad.spef", tiny_spef(300.0))
        outcomes.append(("clock slew", run(slew, dict(env, SPEF_FILE=good_spef)), run(slew, dict(env, SPEF_FILE=bad_spef))))

        sim = [os.path.join(SCRIPTS, "scan_shift_sim.sh")]
        good_scan = write(folder, "good_scan.v", scan_netlist(16, 3))
        bad_scan = write(folder, "bad_scan.v", scan_netlist(16, 3, tie_one_enable=True))
        outcomes.append(("scan shift", run(sim + [good_scan, os.path.join(folder, "good_sim")]),
                         run(sim + [bad_scan, os.path.join(folder, "bad_sim")])))

    passed = failed = 0
    for name, (good_code, good_output), (bad_code, bad_output) in outcomes:
        for label, ok, output in ((f"{name} passes the sound input", good_code == 0, good_output),
                                  (f"{name} fails the tampered input", bad_code != 0 and "FAIL" in bad_output, bad_output)):
            if ok:
                passed += 1
                print(f"PASS {label}")
            else:
                failed += 1
                print(f"FAIL {label}")
                print("\n".join("     " + line for line in output.strip().splitlines()[-15:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
