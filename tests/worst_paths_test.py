#!/usr/bin/env python3
"""The worst-path summary reads a short run of path reports and stops on each kind of broken report."""

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "worst_paths.py")
RULE = "-" * 85

CAPTURE = f"""
                              1.0000    1.0000   clock core_clk (rise edge)
                              0.0000    1.0000   clock source latency
     1    4.9131    0.0237    0.0085    1.0085 ^ core_clk (in)
     3   21.4219    0.0244    0.0293    1.0378 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
    12    5.5109    0.0123    0.0176    1.0554 ^ clkbuf_leaf_8_core_clk/Y (BUFx12f_ASAP7_75t_L)
                    0.0125    0.0008    1.0562 ^ {{end}}/CLK (SDFHx4_ASAP7_75t_R)
                             -0.0300    1.0262   clock uncertainty
                             -0.0366    0.9896   library setup time
                                        0.9896   data required time
{RULE}
                                        0.9896   data required time
                                       -{{arrival}}   data arrival time
{RULE}
                                        {{slack}}   slack (MET)
"""

# A lane register to register path behind a clock gate
FLOP_PATH = f"""Startpoint: {{start}}
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: {{end}}
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: {{kind}}

Fanout       Cap      Slew     Delay      Time   Description
{RULE}
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    5.4810    0.0252    0.0105    0.0105 ^ core_clk (in)
     3   23.1763    0.0258    0.0350    0.0455 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     4   22.0017    0.0342    0.0254    0.0709 ^ slice[7].u_slice.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                    0.0247    0.0010    0.0719 ^ {{start}}/CLK (SDFHx4_ASAP7_75t_R)
     3    1.7224    0.0257    0.0836    0.1555 v {{start}}/QN (SDFHx4_ASAP7_75t_R)
     1    0.5849    0.0474    0.0267    0.1822 ^ slice[7].u_slice.u_gain_fifo._0564_/CON (FAx1_ASAP7_75t_L)
     1    1.8935    0.0177    0.0336    0.2158 ^ load_slew88788/Y (BUFx2_ASAP7_75t_L)
     2    1.0159    0.0243    0.0686    0.2844 v slice[7].u_slice.u_gain_fifo._0681_/Y (AO332x1_ASAP7_75t_R)
                    0.0169    0.0001    {{arrival}} v {{end}}/D (SDFHx4_ASAP7_75t_R)
                                        {{arrival}}   data arrival time
{CAPTURE}

"""

# A reset port bounded by a path delay, whose port line is not a cell
PORT_PATH = f"""Startpoint: reg_rst_n (input port)
Endpoint: u_status_cdc.snapshot_frame_count[10]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: path delay
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
{RULE}
                              0.0000    0.0000 v input external delay
     1    1.3739    0.0141    0.0023    0.0023 v reg_rst_n (in)
     4    4.1474    0.0122    0.0240    0.0264 v input80691/Y (BUFx6f_ASAP7_75t_L)
     9    8.8662    0.0313    0.0536    0.0800 ^ u_status_cdc._1004_/Y (OR2x6_ASAP7_75t_R)
     1    0.5541    0.0191    0.0451    0.1251 ^ u_status_cdc._1034_/Y (AO32x1_ASAP7_75t_R)
                    0.0191    0.0000    0.1251 ^ u_status_cdc.snapshot_frame_count[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        0.1251   data arrival time

                              1.0000    1.0000   max_delay
                             -0.0361    0.9639   library setup time
                                        0.9639   data required time
{RULE}
                                        0.9639   data required time
                                       -0.1251   data arrival time
{RULE}
                                        0.8388   slack (MET)

"""

# A row decoder register into an SRAM's address pin
SRAM_PATH = f"""Startpoint: u_store.bank[3].decoder[1].entry_row[3]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_store.bank[3].u_sram.u_ram
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
{RULE}
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    5.3742    0.0127    0.0050    0.0050 ^ core_clk (in)
    10    5.1293    0.0103    0.0134    0.0184 ^ u_store.clockgate$_42/GCLK (ICGx4_ASAP7_75t_SL)
                    0.0104    0.0005    0.0189 ^ u_store.bank[3].decoder[1].entry_row[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
     2    1.7027    0.0191    0.0330    0.0519 ^ u_store.bank[3].decoder[1].entry_row[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
     1    0.9000    0.0150    0.0250    0.0769 ^ hold106263/Y (HB2xp67_ASAP7_75t_R)
     1    0.8000    0.0130    0.0170    0.0939 v u_store._1336_/Y (OA222x2_ASAP7_75t_R)
                    0.0134    0.0020    0.0959 v u_store.bank[3].u_sram.u_ram/addr_in[3] (fakeram_256x64)
                                        0.0959   data arrival time

                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    5.9360    0.0135    0.0061    0.0061 ^ core_clk (in)
                    0.0179    0.0051    0.0680 ^ u_store.bank[3].u_sram.u_ram/clk (fakeram_256x64)
                              0.0080    0.0760   clock uncertainty
                              0.0063    0.0823   library hold time
                                        0.0823   data required time
{RULE}
                                        0.0823   data required time
                                       -0.0959   data arrival time
{RULE}
                                        0.0136   slack (MET)

"""


def flop_paths(kind, slacks):
    paths = []
    for number, slack in enumerate(slacks):
        arrival = 0.9896 - slack
        paths.append(FLOP_PATH.format(
            start=f"slice[7].u_slice.u_gain_decoder.code_zeros[{number}]$_DFFE_PP_",
            end=f"slice[7].u_slice.u_gain_fifo.slot[{number}][0]$_DFFE_PP_",
            kind=kind, arrival=f"{arrival:.4f}", slack=f"{slack:.4f}"))
    return paths


SETUP = "".join([PORT_PATH] + flop_paths("max", [0.1300, 0.1287, 0.1500, 0.1295, 0.1400]))
HOLD = "".join([SRAM_PATH] + flop_paths("min", [0.0298, 0.0310, 0.0400, 0.0350, 0.0330]))

RUN = {"name": "fpn_corrector", "verdict": "PASS", "release": True,
       "inputs": {"build/layout/final.def": "c6ebfe81", "build/layout/final.gds": "e9ad6f8d"}}


class WorstPathsTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="worst_paths_")
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                self.write(f"timing/{mode}/{corner}/setup.rpt", SETUP)
                self.write(f"timing/{mode}/{corner}/hold.rpt", HOLD)
        self.write("report.json", json.dumps(RUN))

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, relative, text):
        path = os.path.join(self.folder, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as output:
            output.write(text)

    def summary(self, *arguments):
        return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)

    def assert_fails(self, message, *arguments):
        result = self.summary(*(arguments or ("--run", self.folder)))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr)
        self.assertEqual(result.stdout, "")

    def test_one_report(self):
        result = self.summary(os.path.join(self.folder, "timing/func/SS/setup.rpt"), "--count", "3")
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(len(lines), 12)
        self.assertEqual(lines[0], "1. slack +128.7 ps  group core_clk")
        self.assertEqual(lines[1], "   from slice[7].u_slice.u_gain_decoder.code_zeros[1]$_DFFE_PP_")
        self.assertEqual(lines[2], "   to   slice[7].u_slice.u_gain_fifo.slot[1][0]$_DFFE_PP_")
        self.assertEqual(lines[3], "   depth 4 cells (1 buffers); largest stages (ps): "
                                   "SDFHx4_ASAP7_75t_R 84, AO332x1_ASAP7_75t_R 69, BUFx2_ASAP7_75t_L 34")
        self.assertEqual(lines[4], "2. slack +129.5 ps  group core_clk")

        # The reset port starts the path on a line of its own, which is no cell.
        result = self.summary(os.path.join(self.folder, "timing/shift/SS/setup.rpt"), "--group", "path delay",
                              "--count", "1")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("   depth 3 cells (1 buffers); largest stages (ps): "
                      "OR2x6_ASAP7_75t_R 54, AO32x1_ASAP7_75t_R 45, BUFx6f_ASAP7_75t_L 24", result.stdout)

    def test_sram_is_an_estimate(self):
        result = self.summary(os.path.join(self.folder, "timing/func/FF/hold.rpt"), "--count", "2")
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "1. slack +13.6 ps  group core_clk")
        self.assertEqual(lines[3], "   depth 3 cells (1 buffers); largest stages (ps): "
                                   "SDFHx4_ASAP7_75t_R 33, HB2xp67_ASAP7_75t_R 25, OA222x2_ASAP7_75t_R 17")
        self.assertEqual(lines[4], "   estimate: through u_store.bank[3].u_sram.u_ram, whose view is typical only")
        self.assertEqual(lines[5], "2. slack +29.8 ps  group core_clk")
        self.assertNotIn("estimate", "\n".join(lines[5:]))

    def test_whole_run(self):
        result = self.summary("--run", self.folder)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "Run fpn_corrector, release bars, verdict PASS, final.def c6ebfe81")
        titles = [line for line in lines if line and not line[0].isdigit() and not line.startswith(" ")]
        self.assertEqual(titles[1:], ["Setup at SS, func mode", "Setup at SS, shift mode", "Hold at FF, func mode",
                                      "Hold at FF, shift mode", "Hold at SS, func mode", "Hold at SS, shift mode"])
        self.assertEqual(sum(1 for line in lines if ". slack " in line), 18)

    def test_two_grades(self):
        other = os.path.join(self.folder, "grade_1100")
        shutil.copytree(self.folder, other, ignore=shutil.ignore_patterns("grade_1100"))
        shifted = SETUP.replace("0.1287   slack", "0.0377   slack")
        with open(os.path.join(other, "timing/func/SS/setup.rpt"), "w") as output:
            output.write(shifted)
        with open(os.path.join(other, "report.json"), "w") as output:
            output.write(json.dumps(dict(RUN, name="fpn_corrector_1100")))
        result = self.summary("--run", self.folder, "--run", other)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[1], "Run fpn_corrector_1100, release bars, verdict PASS, final.def c6ebfe81")
        setup = lines.index(f"Setup at SS, func mode, {os.path.basename(self.folder)} / grade_1100")
        self.assertEqual(lines[setup + 1], "1. slack +128.7 / +37.7 ps  group core_clk")
        self.assertEqual(lines[setup + 5], "2. slack +129.5 / +129.5 ps  group core_clk")
        self.assertIn("Hold at FF, func mode", lines)

        # Paths that differ between the runs print for each run.
        with open(os.path.join(other, "timing/func/FF/hold.rpt"), "w") as output:
            output.write(HOLD.replace("code_zeros[1]", "code_zeros[9]"))
        result = self.summary("--run", self.folder, "--run", other)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("Hold at FF, func mode, grade_1100", result.stdout.splitlines())

    def test_missing_report(self):
        os.remove(os.path.join(self.folder, "timing/shift/SS/hold.rpt"))
        self.assert_fails("missing report")

    def test_missing_run_report(self):
        os.remove(os.path.join(self.folder, "report.json"))
        self.assert_fails("missing run report")

    def test_run_without_layout(self):
        self.write("report.json", json.dumps(dict(RUN, inputs={"build/layout/final.gds": "e9ad6f8d"})))
        self.assert_fails("0 final.def inputs, not one")

    def test_empty_report(self):
        self.write("timing/func/SS/setup.rpt", "No paths found.\n")
        self.assert_fails("no path in")

    def test_no_arrival_section(self):
        self.write("timing/func/FF/hold.rpt", HOLD.replace("   data arrival time", "   data time", 1))
        self.assert_fails("no column header, data arrival and data required time in order")

    def test_unparsed_stage(self):
        broken = SETUP.replace("(AO32x1_ASAP7_75t_R)", "AO32x1_ASAP7_75t_R", 1)
        self.write("timing/func/SS/setup.rpt", broken)
        self.assert_fails("line 13: cannot parse")

    def test_wrong_path_type(self):
        self.write("timing/shift/FF/hold.rpt", SETUP)
        self.assert_fails("is of type max, not min")

    def test_too_few_paths(self):
        self.write("timing/func/SS/hold.rpt", SRAM_PATH)
        self.assert_fails("1 paths, 5 asked for")

    def test_missing_group(self):
        self.assert_fails("no path of group reg_clk", os.path.join(self.folder, "timing/func/SS/setup.rpt"),
                          "--group", "reg_clk")


if __name__ == "__main__":
    unittest.main()
