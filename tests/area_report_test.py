#!/usr/bin/env python3
"""The area report explains a tiny design and its layout and stops on each kind of broken input."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "area_report.py")

NETLIST = r"""/* tiny */
module fpn_corrector(clk, d, q);
  input clk;
  input d;
  output q;
  wire \slice[0].u_slice.u_dark_decoder._01_ ;
  wire \slice[0].u_slice.u_dark_decoder._02_ ;
  INVx1_ASAP7_75t_R \slice[0].u_slice.u_dark_decoder._03_  (
    .Y(\slice[0].u_slice.u_dark_decoder._01_ ),
    .A(d)
  );
  DFFHQNx1_ASAP7_75t_R \slice[0].u_slice.u_dark_decoder.queue_word[0][0]$_DFFE_PP_  (
    .QN(\slice[0].u_slice.u_dark_decoder._02_ ),
    .CLK(clk),
    .D(\slice[0].u_slice.u_dark_decoder._01_ )
  );
  INVx1_ASAP7_75t_R \u_regs._04_  (
    .Y(q),
    .A(\slice[0].u_slice.u_dark_decoder._02_ )
  );
endmodule
"""

CELLS_BY_UNIT = """      2  slice[i].u_slice.u_dark_decoder
      1  u_regs
"""

RESULTS = """# generated-by: synthesis
cells 3
registers 1
area 0.379
"""

LIBERTY = """library (tiny) {
  cell (INVx1_ASAP7_75t_R) {
area : 0.04374
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
area : 0.08748
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (HB1xp67_ASAP7_75t_R) {
area : 0.05832
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
area : 0.2916
    ff (IQN, IQNN) {
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }
}
"""

LEF = """MACRO FILLER_ASAP7_75t_R
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_L
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
"""

DECODER = r"slice\[0\].u_slice.u_dark_decoder"
DEF = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpn_corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - {DECODER}._03_ INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - {DECODER}.queue_word\\[0\\]\\[0\\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_regs._04_ INVx1_ASAP7_75t_R + PLACED ( 15000 1000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9000 1000 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 108 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 5000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 1000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 20000 1000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( {DECODER}.queue_word\\[0\\]\\[0\\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( {DECODER}._03_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 1000 ) ( 1000 * ) ;
    - n1 ( {DECODER}._03_ Y ) ( hold2 A ) + USE SIGNAL ;
    - n1h ( hold2 Y ) ( {DECODER}.queue_word\\[0\\]\\[0\\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - n2 ( {DECODER}.queue_word\\[0\\]\\[0\\]$_DFFE_PP_ QN )
      ( load_slew1 A ) + USE SIGNAL ;
    - n2b ( load_slew1 Y ) ( u_regs._04_ A ) + USE SIGNAL
      + ROUTED M2 ( 9000 1000 ) ( 15000 * )
      NEW M2 ( 9000 1000 ) VIA12 ;
    - q ( PIN q ) ( u_regs._04_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

FINAL_NETLIST = r"""module fpn_corrector (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n1h;
 wire n2;
 wire n2b;

 INVx1_ASAP7_75t_R \slice[0].u_slice.u_dark_decoder._03_  (.A(d),
    .Y(n1));
 HB1xp67_ASAP7_75t_R hold2 (.A(n1),
    .Y(n1h));
 DFFHQNx1_ASAP7_75t_R \slice[0].u_slice.u_dark_decoder.queue_word[0][0]$_DFFE_PP_  (.CLK(clk),
    .D(n1h),
    .QN(n2));
 BUFx2_ASAP7_75t_R load_slew1 (.A(n2),
    .Y(n2b));
 INVx1_ASAP7_75t_R \u_regs._04_  (.A(n2b),
    .Y(q));
 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
endmodule
"""

LOGS = {
    "place.log": "[INFO RSZ-0038] Inserted 1 buffers in 1 nets.\n",
    "cts.log": "[INFO RSZ-0032] Inserted 1 hold buffers.\n",
    "route.log": "[INFO RSZ-0034] Found 0 slew violations.\n",
    "eco.log": "[INFO RSZ-0098] No setup violations found\n",
}

SETTINGS = {
    "settings.tcl": "set slew_margin_placed 18\nset slew_margin_global 16\nset slew_margin_routed 19\n"
                    "set slew_margin_extracted 17\nset cap_margin 10\nset hold_margin 12\nset hold_setup_margin 100\n",
    "cts.tcl": "set clock_max_slew 40\n",
    "eco.tcl": "set eco_hold_margin 15\n",
}

SDC = "set_max_transition 80 [current_design]\n"


class AreaReportTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="area_report_")
        self.write("synth/fpn_corrector.v", NETLIST)
        self.write("synth/cells_by_unit.txt", CELLS_BY_UNIT)
        self.write("synth/results.txt", RESULTS)
        self.write("kit/tiny_SS_nldm.lib", LIBERTY)
        self.write("cells.lef", LEF)
        self.write("layout/final.def", DEF)
        self.write("layout/final.v", FINAL_NETLIST)
        for name, text in LOGS.items():
            self.write(f"layout/{name}", text)
        for name, text in SETTINGS.items():
            self.write(f"flow/{name}", text)
        self.write("func.sdc", SDC)
        self.report = self.path("area.rst")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def path(self, relative):
        return os.path.join(self.folder, relative)

    def write(self, relative, text):
        os.makedirs(os.path.dirname(self.path(relative)), exist_ok=True)
        with open(self.path(relative), "w") as output:
            output.write(text)

    def run_report(self, layout=True):
        command = [sys.executable, SCRIPT, self.path("synth"), self.path("kit"), "--out", self.report]
        if layout:
            command += ["--layout", self.path("layout"), "--lef", self.path("cells.lef"),
                        "--flow", self.path("flow"), "--sdc", self.path("func.sdc")]
        return subprocess.run(command, capture_output=True, text=True)

    def assert_fails(self, message, layout=True):
        result = self.run_report(layout)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr)
        self.assertFalse(os.path.exists(self.report))

    def rows(self):
        with open(self.report) as source:
            text = source.read()
        rows = {}
        for line in text.splitlines():
            cells = re.split(r"\s{2,}", line)
            rows.setdefault(cells[0], cells)
        return text, rows

    def test_synthesis_alone(self):
        result = self.run_report(layout=False)
        self.assertEqual(result.returncode, 0, result.stderr)
        text, rows = self.rows()
        self.assertTrue(text.startswith(".. Generated by scripts/area_report.py"))
        self.assertNotIn("Layout", text)
        self.assertEqual(rows["Decoders"][1:4], ["9,500", "2", "-9,498"])
        self.assertEqual(rows["Control"][2], "1")
        self.assertEqual(rows["Standard cells"][2], "3")

        # The inverter reaches queue_word alone, so it joins the word buffer with the register.
        self.assertEqual(rows["Word buffer"][1:3], ["2", "0.3"])
        self.assertEqual(rows["Funnel shift"][1], "0")
        self.assertIn("Every cell of each decoder is counted once (2 cells in the 16", " ".join(text.split()))

    def test_layout(self):
        result = self.run_report()
        self.assertEqual(result.returncode, 0, result.stderr)
        text, rows = self.rows()
        self.assertEqual(rows["Synthesized cells"][2:4], ["3", "0.4"])
        self.assertEqual(rows["Slew and design repair buffers"][2], "1")
        self.assertEqual(rows["Hold buffers"][2], "1")
        self.assertEqual(rows["Filler cells"][2:4], ["1", "0.0"])
        self.assertEqual(rows["Placed cells"][2], "5")

        # The slew buffer's tree runs from the decoder register to the register block, 12 um apart.
        words = " ".join(text.split())
        self.assertIn("slice[i].u_slice.u_dark_decoder u_regs 1 100.0 0.1 1 1 12 12", words)
        self.assertIn("Hold is repaired to 12 ps", words)

    def test_unknown_netlist_line(self):
        self.write("synth/fpn_corrector.v", NETLIST.replace("  input d;\n", "  input d;\n  garbage here\n"))
        self.assert_fails("fpn_corrector.v line 5: line matches no known form", layout=False)

    def test_missing_file(self):
        os.remove(self.path("synth/cells_by_unit.txt"))
        self.assert_fails("missing file", layout=False)

    def test_cell_without_area(self):
        self.write("kit/tiny_SS_nldm.lib", LIBERTY.replace("area : 0.2916\n", ""))
        self.assert_fails("cell DFFHQNx1_ASAP7_75t_R has no area", layout=False)

    def test_unknown_def_line(self):
        self.write("layout/final.def", DEF.replace("END PINS\n", "END PINS\nSTRANGE 1 ;\n"))
        self.assert_fails("final.def line 31: line matches no known form")

    def test_log_disagrees(self):
        self.write("layout/cts.log", "[INFO RSZ-0032] Inserted 2 hold buffers.\n")
        self.assert_fails("the stage logs add 2 hold buffers, final.def holds 1")

    def use_setup_repair(self, removed):
        self.write("layout/final.def", DEF.replace("hold2 HB1xp67", "rebuffer2 HB1xp67").replace(
            "( hold2 ", "( rebuffer2 "))
        self.write("layout/final.v", FINAL_NETLIST.replace("hold2 (", "rebuffer2 ("))
        self.write("layout/place.log", "[INFO RSZ-0038] Inserted 2 buffers in 2 nets.\n")
        self.write("layout/cts.log", f"[INFO RSZ-0059] Removed {removed} buffers.\n[INFO RSZ-0040] Inserted 1 buffers.\n")

    def test_setup_repair_with_removal(self):
        self.use_setup_repair(1)
        result = self.run_report()
        self.assertEqual(result.returncode, 0, result.stderr)
        text, rows = self.rows()
        self.assertEqual(rows["Setup repair buffers"][2], "1")
        self.assertEqual(rows["Removed by the logs"][1], "1")
        self.assertIn("repair_timing -setup at cts (rebuffer)", text)

    def test_removal_disagrees(self):
        self.use_setup_repair(2)
        self.assert_fails("the stage logs remove 2 cells, but final.def lacks 1")

    def test_shortfall_without_removal(self):
        self.write("layout/place.log", "[INFO RSZ-0038] Inserted 2 buffers in 2 nets.\n")
        self.assert_fails("the stage logs add 2 slew and design repair and setup repair buffers, final.def holds 1")

    def test_unknown_log_line(self):
        self.write("layout/route.log", "[INFO RSZ-0077] Cloned 3 gates.\n")
        self.assert_fails("route.log line 1: a line that adds or removes cells in no known form")

    def test_closing_states_only_what_the_netlist_shows(self):
        result = self.run_report(layout=False)
        self.assertEqual(result.returncode, 0, result.stderr)
        words = " ".join(self.rows()[0].split())
        self.assertIn("because one 1-bit queue word is 1 flip-flop", words)
        self.assertNotIn("read register", words)
        self.assertNotIn("9 cycles", words)

    def test_missing_log(self):
        os.remove(self.path("layout/eco.log"))
        self.assert_fails("missing file")


if __name__ == "__main__":
    unittest.main()
