#!/usr/bin/env python3
"""The power breakdown explains a tiny sign-off run and stops on each kind of broken input."""

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

NETLIST = r"""module fpn_corrector (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input [1:0] d;
 output q;

 wire clknet_0_clk;
 wire gclk;
 wire gclk_leaf;
 wire en_buf;
 wire d_hold;
 wire q0;
 wire q1;
 wire q1_buf;
 wire r0;
 wire r1;
 wire q_pre;
 wire \slice[0].u_slice.u_lane._01_ ;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \slice[0].u_slice.u_clock_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(en_buf),
    .SE(1'b0),
    .GCLK(gclk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_gclk (.A(gclk),
    .Y(gclk_leaf));
 BUFx2_ASAP7_75t_R input1 (.A(en),
    .Y(en_buf));
 INVx1_ASAP7_75t_R \slice[0].u_slice.u_lane._02_  (.A(d[0]),
    .Y(\slice[0].u_slice.u_lane._01_ ));
 BUFx2_ASAP7_75t_R hold2 (.A(\slice[0].u_slice.u_lane._01_ ),
    .Y(d_hold));
 SDFHx1_ASAP7_75t_R \slice[0].u_slice.u_lane.data[0]$_DFFE_PP_  (.CLK(gclk_leaf),
    .D(d_hold),
    .QN(q0),
    .SE(en_buf),
    .SI(d[1]));
 DFFHQNx1_ASAP7_75t_R \u_regs.ctrl[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(d[1]),
    .QN(q1));
 BUFx2_ASAP7_75t_R load_slew3 (.A(q1),
    .Y(q1_buf));
 fakeram_256x64 \u_store.bank[0].u_sram.u_ram  (.clk(clknet_0_clk),
    .ce_in(q1_buf),
    .we_in(q0),
    .addr_in({q0,
    q1_buf}),
    .wd_in({q0,
    q0}),
    .rd_out({r1,
    r0}));
 AND2x2_ASAP7_75t_R remap4 (.A(r0),
    .B(r1),
    .Y(q_pre));
 BUFx2_ASAP7_75t_R output5 (.A(q_pre),
    .Y(q));
endmodule
"""

# Instance, cell and total power in microwatts
CELLS = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 40.0),
    ("slice[0].u_slice.u_clock_gate.u_icg", "ICGx1_ASAP7_75t_R", 5.0),
    ("clkbuf_leaf_0_gclk", "BUFx4_ASAP7_75t_R", 30.0),
    ("input1", "BUFx2_ASAP7_75t_R", 1.0),
    ("slice[0].u_slice.u_lane._02_", "INVx1_ASAP7_75t_R", 2.0),
    ("hold2", "BUFx2_ASAP7_75t_R", 3.0),
    ("slice[0].u_slice.u_lane.data[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 50.0),
    ("u_regs.ctrl[0]$_DFFE_PP_", "DFFHQNx1_ASAP7_75t_R", 20.0),
    ("load_slew3", "BUFx2_ASAP7_75t_R", 4.0),
    ("u_store.bank[0].u_sram.u_ram", "fakeram_256x64", 700.0),
    ("remap4", "AND2x2_ASAP7_75t_R", 6.0),
    ("output5", "BUFx2_ASAP7_75t_R", 2.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0),
    ("TAP_TAPCELL_ROW_0_2", "TAPCELL_ASAP7_75t_R", 0.0),
]

# 0.863 mW of cells and 3 mW added for the one fakeram_256x64
POWER_MW = 3.863

ACTIVITY = r"""set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(slice\[0\].u_slice.u_clock_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(slice\[0\].u_slice.u_clock_gate.u_icg.ENA)" {1e+06 0.25}
set "::so::activity(slice\[0\].u_slice.u_clock_gate.u_icg.GCLK)" {5e+08 0.125}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
    }
}
"""

LIMITS = """[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }
"""


def instance_table(cells):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, master, microwatts in cells:
        watts = microwatts * 1e-6
        lines.append(f"{name}\t{master}\t{watts * 0.6!r}\t{watts * 0.3!r}\t{watts * 0.1!r}\t{watts!r}")
    return "\n".join(lines) + "\n"


class PowerBreakdownTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="power_breakdown_")
        self.run_folder = os.path.join(self.folder, "run")
        self.limits = os.path.join(self.folder, "limits.toml")
        self.write("power/instances.tsv", instance_table(CELLS))
        self.write("report.json", json.dumps({"figures": {"power_mw": POWER_MW}}))
        self.write("layout/final.v", NETLIST)
        self.write("activity/activity.tcl", ACTIVITY)
        with open(self.limits, "w") as limits:
            limits.write(LIMITS)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, relative, text):
        path = os.path.join(self.run_folder, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as output:
            output.write(text)

    def read(self, relative):
        with open(os.path.join(self.run_folder, relative)) as source:
            return source.read()

    def breakdown(self):
        report = os.path.join(self.folder, "breakdown.rst")
        gates = os.path.join(self.folder, "gates.tsv")
        result = subprocess.run([sys.executable, SCRIPT, self.run_folder, "--limits", self.limits,
                                 "--out", report, "--gates", gates], capture_output=True, text=True)
        return result, report, gates

    def assert_fails(self, message):
        result, report, _ = self.breakdown()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr)
        self.assertFalse(os.path.exists(report))

    def test_sound_run(self):
        result, report, gates = self.breakdown()
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(report) as source:
            text = source.read()
        self.assertTrue(text.startswith(".. Generated by scripts/power_breakdown.py"))
        rows = {cells[0]: cells for cells in (re.split(r"\s{2,}", line) for line in text.splitlines())}
        words = " ".join(text.split())

        # Classes
        self.assertEqual(rows["Flip-flops"][-3:], ["2", "0.070", "1.8"])
        self.assertEqual(rows["Clock tree buffers, leaf"][-3:], ["1", "0.030", "0.8"])
        self.assertEqual(rows["Clock tree buffers, upper"][-3:], ["1", "0.040", "1.0"])
        self.assertEqual(rows["SRAMs, added"][-3:], ["-", "3.000", "77.7"])
        self.assertEqual(rows["Fill and tap"][-3:], ["2", "0.000", "0.0"])
        self.assertIn("2 flip-flops, 2 (0.070 mW) carry an enable", words)
        self.assertIn("1 of those sit behind a clock gate, and the other 1 (0.020 mW) do not", words)

        # Units: the hold buffer follows the lane's inverter, the slew buffer the register flop, and the
        # remapped gate and the port buffer after it the SRAM of the store.
        self.assertEqual(rows["Lane"][1:4], ["3", "0.055", "1.4"])
        self.assertEqual(rows["Control and registers"][1:3], ["2", "0.024"])
        self.assertEqual(rows["Store and fill"][1:4], ["2", "0.008", "0.2"])
        self.assertEqual(rows["SRAMs"][1:3], ["1", "3.700"])
        self.assertEqual(rows["Not traced"][1], "0")
        self.assertEqual(rows["Total"][1:3], ["12", "3.863"])

        # Gating
        self.assertIn("1 of 2 flip-flops (50.0 %) sit behind a clock gate", words)
        self.assertEqual(rows["[0.25, 0.50)"][1:], ["1", "1", "0.080"])
        with open(gates) as source:
            lines = source.read().splitlines()
        self.assertTrue(lines[0].startswith("# Generated by scripts/power_breakdown.py"))
        self.assertEqual(lines[2].split("\t"), ["slice[0].u_slice.u_clock_gate.u_icg", "ICGx1_ASAP7_75t_R", "-",
                                                "1", "0.050", "1", "0.030", "0", "0.2500", "0.2500", "0.005"])

    def test_missing_file(self):
        os.remove(os.path.join(self.run_folder, "activity", "activity.tcl"))
        self.assert_fails("missing file")

    def test_bad_instance_line(self):
        self.write("power/instances.tsv", self.read("power/instances.tsv") + "extra\tBUFx2_ASAP7_75t_R\t1e-6\n")
        self.assert_fails("line 16: 3 fields")

    def test_bad_power_number(self):
        lines = self.read("power/instances.tsv").splitlines()
        lines[7] = lines[7] + "x"
        self.write("power/instances.tsv", "\n".join(lines) + "\n")
        self.assert_fails("line 8: a power field is not a number")

    def test_bad_activity_line(self):
        activity = self.read("activity/activity.tcl")
        self.write("activity/activity.tcl", activity.replace("{5e+08 0.125}", "{5e+08}"))
        self.assert_fails("activity.tcl line 4: cannot parse")

    def test_missing_gate_activity(self):
        activity = [line for line in ACTIVITY.splitlines() if not line.endswith("u_icg.GCLK)\" {5e+08 0.125}")]
        self.write("activity/activity.tcl", "\n".join(activity) + "\n")
        self.assert_fails("no activity for clock gate pin")

    def test_instance_missing_from_netlist(self):
        self.write("power/instances.tsv", instance_table(CELLS + [("hold9", "BUFx2_ASAP7_75t_R", 0.0)]))
        self.assert_fails("hold9 (BUFx2_ASAP7_75t_R) of instances.tsv is not in the netlist")

    def test_instance_missing_from_table(self):
        self.write("power/instances.tsv", instance_table([cell for cell in CELLS if cell[0] != "hold2"]))
        self.assert_fails("hold2 (BUFx2_ASAP7_75t_R) of the netlist is not in instances.tsv")

    def test_unparsed_netlist_statement(self):
        self.write("layout/final.v", NETLIST.replace("endmodule", " assign q = q_pre;\nendmodule"))
        self.assert_fails("cannot parse 'assign q = q_pre'")

    def test_unknown_output_pin(self):
        self.write("layout/final.v", NETLIST.replace(".Y(q_pre)", ".Z(q_pre)"))
        self.assert_fails("net q_pre has loads and no driver")

    def test_instance_in_no_unit(self):
        self.write("layout/final.v", NETLIST.replace("u_regs.ctrl", "u_spare.ctrl"))
        cells = [(name.replace("u_regs.ctrl", "u_spare.ctrl"), master, power) for name, master, power in CELLS]
        self.write("power/instances.tsv", instance_table(cells))
        self.assert_fails("instance u_spare.ctrl[0]$_DFFE_PP_ is in no known unit")

    def test_fill_with_power(self):
        cells = [(name, master, 1.0 if name == "FILLER_0_1" else power) for name, master, power in CELLS]
        self.write("power/instances.tsv", instance_table(cells))
        self.assert_fails("fill or tap cell FILLER_0_1")

    def test_total_off(self):
        self.write("report.json", json.dumps({"figures": {"power_mw": POWER_MW + 0.02}}))
        self.assert_fails("gives power_mw 3.883 mW")

    def test_sram_power_left_out(self):
        with open(self.limits, "w") as limits:
            limits.write("[power]\n")
        self.assert_fails("plus the SRAM power of the limits 0.000 mW")


if __name__ == "__main__":
    unittest.main()
