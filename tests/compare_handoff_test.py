#!/usr/bin/env python3
"""The hand-off comparison finds planted changes in small sets of one grade or two, and stops on a missing view or
an unreadable file."""

import hashlib
import re
import shutil
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_handoff.py"
TOP = "fpn_corrector"
BASE = {"cap": "0.70", "delay": "60", "pin_x": 10.0, "gate": False, "net_cap": "0.003", "period": "1.0", "day": 1,
        "early": "1'b1", "hold": "3", "fast": "50", "flag_y": 2.0, "bus_y": (6.0, 7.0), "size": "20 BY 10"}

LIBERTY = """/* small timing model */
library (fpn_corrector_CORNER) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  define (same_signal, pin, string);
  lu_table_template(delay_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("1,10");
  }
  lu_table_template(check_1) {
    variable_1 : related_pin_transition;
    index_1("5,40");
  }
  type ("pix_in_data") {
    base_type : array;
    bit_width : 1;
  }
  cell ("fpn_corrector") {
    area : 200.0;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    bus("pix_in_data") {
      bus_type : pix_in_data;
      direction : input;
    pin("pix_in_data[0]") {
      direction : input;
      capacitance : CAP;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(check_1) {
          values("10,12");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(check_1) {
          values("4,2");
        }
      }
    }
    pin("pix_in_data[1]") {
      direction : input;
      capacitance : 0.70;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(check_1) {
          values("11,9");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(check_1) {
          values("1,2");
        }
        fall_constraint(check_1) {
          values("HOLD,2");
        }
      }
    }
    }
    pin("pix_out_valid") {
      direction : output;
      same_signal : "pix_in_data[0]";
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "EARLY";
        cell_rise(delay_2) {
 values("FAST,60",\\
 "55,65");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay_2) {
 values("DELAY,70",\\
 "65,75");
        }
      }
    }
  }
}
"""

LEF = """# small abstract
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fpn_corrector
  CLASS BLOCK ;
  SIZE SIZE ;
PINS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
  END
END fpn_corrector
END LIBRARY
"""

LEF_PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  {x:g} {y:g} {right:g} {top:g} ;
    END
  END {name}
"""


def lef(values):
    pins = [("core_clk", "INPUT", values["pin_x"], 5.0), ("pix_in_valid", "INPUT", 0.0, values["flag_y"])]
    pins += [(f"pix_out_data[{bit}]", "OUTPUT", 19.8, y) for bit, y in enumerate(values["bus_y"])]
    text = "".join(LEF_PIN.format(name=name, direction=direction, x=x, y=y, right=x + 0.2, top=y + 0.024)
                   for name, direction, x, y in pins)
    return LEF.replace("SIZE SIZE", f"SIZE {values['size']}").replace("PINS\n", text)


def liberty(corner, values):
    cap = values["cap"] if corner == "TT" else BASE["cap"]
    delay = values["delay"] if corner == "SS" else BASE["delay"]
    hold, fast = (values[word] if corner == "FF" else BASE[word] for word in ("hold", "fast"))
    text = LIBERTY.replace("CORNER", corner).replace("CAP", cap).replace("DELAY", delay)
    return text.replace("EARLY", values["early"]).replace("HOLD", hold).replace("FAST", fast)


def netlist(gate):
    lines = ["module fpn_corrector (core_clk,", "    pix_in_data,", "    pix_out_valid);", " input core_clk;",
             " input [0:0] pix_in_data;", " output pix_out_valid;", " wire n1;", " wire \\u_core.q ;",
             " DFFHQNx1_ASAP7_75t_R \\u_core.q_reg  (.CLK(core_clk),", "    .D(pix_in_data[0]),", "    .QN(n1));",
             " INVx1_ASAP7_75t_R u_inv (.A(n1),", "    .Y(pix_out_valid));"]
    if gate:
        lines += [" wire gated;", " ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(n1), .SE(1'b0), .GCLK(gated));"]
    return "\n".join(lines + ["endmodule", ""])


def spef(net_cap, day):
    return "\n".join(['*SPEF "ieee 1481-1999"', '*DESIGN "fpn_corrector"', f'*DATE "10:00:00 Monday March {day}, 2027"',
                      "*C_UNIT 1 PF", "", "*NAME_MAP", "*1 core_clk", "*2 n1", "", "*D_NET *1 0.002", "*CONN",
                      "*P core_clk I", "*END", "", f"*D_NET *2 {net_cap}", "*END", ""])


def gds(day):
    def record(kind, body=b""):
        return struct.pack(">HH", len(body) + 4, kind) + body

    dates = struct.pack(">12h", 2027, 3, day, 10, 0, 0, 2027, 3, day, 10, 0, 0)
    return b"".join([record(0x0002, struct.pack(">h", 600)), record(0x0102, dates), record(0x0206, b"LIB\0"),
                     record(0x0305, bytes(16)), record(0x0502, dates), record(0x0606, b"fpn_corrector\0"),
                     record(0x0700), record(0x0400)]) + bytes(6)


def build(folder, grades=None, **changes):
    """A set of one grade, or with grades (each a grade and its own changes) a set of several."""
    values = {**BASE, **changes}
    for part in ("lib", "spef", "sdc", "regmap", "reports", "work"):
        (folder / part).mkdir(parents=True)
    for corner in ("SS", "TT", "FF"):
        if grades is None:
            (folder / "lib" / f"{TOP}_{corner}.lib").write_text(liberty(corner, values))
        (folder / "spef" / f"{TOP}_{corner}.spef").write_text(spef(values["net_cap"], values["day"]))
    for grade, own in (grades or {}).items():
        (folder / "reports" / grade).mkdir()
        (folder / "reports" / grade / "timing_aged.rpt").write_text(f"func SS setup 12.0 at grade {grade}\n")
        setup = own.get("port_setup", "0.2000")
        (folder / "reports" / grade / "port_timing.rpt").write_text(
            f"Port timing of {TOP}, grade {grade}, by port group\n\n"
            "mode   dir group                SS setup  SS hold   FF setup  FF hold   worst setup path at SS\n"
            f"func   in  pix_in_data          {setup}    0.0300    0.3000    0.0150  pix_in_data[0] to q\n"
            "func   in  scan_en                  none      none      none      none\n"
            "shift  in  pix_in_data            0.1000    0.0300    0.3000    0.0100  pix_in_data[0] to q\n\n")
        for corner in ("SS", "TT", "FF"):
            model = liberty(corner, {**values, **own}).replace(f"{TOP}_{corner}", f"{TOP}_{grade}_{corner}")
            (folder / "lib" / f"{TOP}_{grade}_{corner}.lib").write_text(model)
    (folder / f"{TOP}.lef").write_text(lef(values))
    (folder / f"{TOP}.v").write_text(netlist(values["gate"]))
    (folder / f"{TOP}.gds").write_bytes(gds(values["day"]))
    (folder / "sdc" / "func.sdc").write_text(f"create_clock -name core_clk -period {values['period']} "
                                             "[get_ports core_clk]\nset_input_delay 0.2 -clock core_clk "
                                             "[get_ports pix_in_data*]\n")
    (folder / "regmap" / f"{TOP}_regs.csv").write_text("name,offset\nCTRL,0x0\n")
    if grades is None:
        (folder / "reports" / "timing_aged.rpt").write_text("func SS setup 12.0\n")
    (folder / "work" / "scratch.log").write_text("not part of the set\n")
    write_manifest(folder)
    return folder


def write_manifest(folder):
    lines = ["# Hand-off views of fpn_corrector", "commit: 0123456789abcdef (clean)", ""]
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and not name.startswith("work/") and name != "MANIFEST.txt":
            lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.stat().st_size}  {name}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


def run(old, new):
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(new)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def row(text, name):
    return next((line for line in text.splitlines() if line.startswith(name + " ")), "")


def tables(text, heading):
    section = re.split(r"\n\S.*\n-+\n", text.partition(f"\n{heading}\n")[2])[0]
    lines = section.splitlines()
    rules = [index for index, line in enumerate(lines) if line.startswith("=")]
    return [{line.split("  ")[0]: line.split("  ", 1)[1].split()
             for line in lines[rules[first + 1] + 1:rules[first + 2]]} for first in range(0, len(rules) - 2, 3)]


def moves(text):
    return (tables(text, "Pin moves") or [{}])[0]


def main():
    failures, labels = {}, []
    with tempfile.TemporaryDirectory() as temporary:
        folder = Path(temporary)
        old = build(folder / "old")

        def expect(label, new, status_ok, *phrases):
            labels.append(label)
            status, text = run(old, new)
            if (status == 0) != status_ok or any(phrase not in text for phrase in phrases):
                failures[label] = f"exit {status}, expected {'0' if status_ok else 'non-zero'} and {phrases}\n{text}"
            return text

        # Sound sets
        text = expect("dates only", build(folder / "dates", day=2), True, "``*DATE``", "BGNLIB")
        if "differs" in text or "Pin moves" in text:
            failures["dates only"] = f"a view differs or pins moved\n{text}"
        text = expect("port budgets unchanged", folder / "dates", True, "No hold constraint at FF increased.",
                      "No minimum clock-to-output at FF decreased.")
        if tables(text, "Port timing") != [{"``pix_in_data``": ["12.0", "12.0", "0.0", "0", "4.0", "4.0", "0.0", "0"]},
                                           {"``pix_out_valid``": ["75.0", "75.0", "0.0", "50.0", "50.0", "0.0"]}]:
            failures["port budgets unchanged"] = f"port tables {tables(text, 'Port timing')}\n{text}"
        text = expect("port budgets", build(folder / "budgets", hold="7.5", fast="42.5"), True,
                      "The largest increase of a hold constraint at FF is 3.5 ps, on ``pix_in_data`` "
                      "(4.0 to 7.5 ps, now set by ``pix_in_data[1]``).",
                      "The largest decrease of a minimum clock-to-output at FF is 7.5 ps, on ``pix_out_valid`` "
                      "(50.0 to 42.5 ps).")
        if tables(text, "Port timing") != [{"``pix_in_data``": ["12.0", "12.0", "0.0", "0", "4.0", "7.5", "+3.5", "1"]},
                                           {"``pix_out_valid``": ["75.0", "75.0", "0.0", "50.0", "42.5", "-7.5"]}]:
            failures["port budgets"] = f"port tables {tables(text, 'Port timing')}\n{text}"

        # The set check stops on a missing model first, so the section is tried on its own.
        labels.append("port budgets without SS")
        sys.path.insert(0, str(SCRIPT.parent))
        import compare_handoff
        model = compare_handoff.read_liberty(old / "lib" / f"{TOP}_FF.lib")
        lines = compare_handoff.port_timing({"FF": [model, model]})
        if lines != ["Not compared, because the SS model is not in both sets."]:
            failures["port budgets without SS"] = "\n".join(lines)
        text = expect("pin capacitance", build(folder / "cap", cap="0.95"), True,
                      "capacitance up to 0.25 fF (``pix_in_data[0]`` capacitance 0.7 to 0.95)")
        if "differs" not in row(text, f"lib/{TOP}_TT.lib") or "differs" in row(text, f"lib/{TOP}_SS.lib"):
            failures["pin capacitance"] = f"not the TT model alone\n{text}"
        expect("delay", build(folder / "delay", delay="64.5"), True,
               "4.50 ps at ``pix_out_valid`` from ``core_clk`` rising_edge, cell_rise", "largest delay 4.50 ps")
        text = expect("pin moved", build(folder / "pin", pin_x=12.0), True,
                      "1 pin of other shapes (``core_clk``; ``core_clk`` M4 (10 5 10.2 5.024) to M4 (12 5 12.2 5.024))")
        if moves(text) != {"clocks and resets": ["1", "2", "0"], "not moved": ["3"]}:
            failures["pin moved"] = f"move table {moves(text)}\n{text}"
        text = expect("notch moved", build(folder / "notch", flag_y=1.5, bus_y=(5.0, 6.5), size="20 BY 9"), True,
                      "SIZE 20 BY 10 to 20 BY 9", "The die SIZE is 20 BY 10 in the old LEF and 20 BY 9 in the new one")
        if moves(text) != {"``pix_in_*`` flags": ["1", "0", "-0.5"], "``pix_out_data``": ["2", "0", "-1", "to", "-0.5"],
                           "not moved": ["1"]}:
            failures["notch moved"] = f"move table {moves(text)}\n{text}"

        # A pin widened about its centre has other shapes but did not move.
        widened = build(folder / "widened")
        view = widened / f"{TOP}.lef"
        view.write_text(view.read_text().replace("RECT  10 5 10.2 5.024", "RECT  9.9 5 10.3 5.024"))
        write_manifest(widened)
        text = expect("pin widened", widened, True, "1 pin of other shapes (``core_clk``;")
        if "Pin moves" in text:
            failures["pin widened"] = f"a move table\n{text}"
        expect("clock gate", build(folder / "gate", gate=True), True, "ICG 0 to 1",
               "``u_gate (ICGx1_ASAP7_75t_R)``", "2 to 3 instances, 1 added")
        expect("net capacitance", build(folder / "net", net_cap="0.0045"), True,
               "largest 1.5 fF on ``n1`` (3 to 4.5 fF)")
        expect("constraint", build(folder / "sdc", period="0.9"), True, "+create_clock -name core_clk -period 0.9")
        edited = build(folder / "edited")
        (edited / "regmap" / f"{TOP}_regs.csv").write_text("name,offset\nCTRL,0x4\n")
        expect("edited after its manifest", edited, True, "new file does not match its MANIFEST.txt", "+CTRL,0x4")

        # Sets of two grades against one of one grade, as release 3.0's against release 2.1's
        text = expect("two grades, models alike", build(folder / "graded", grades={"1000": {}, "1100": {}}), True,
                      "Hand-off sets", "grade 1000) and", "grades 1000 and 1100)",
                      "columns headed 1100 give the new set's model of that grade")
        for name, old_name in ((f"lib/{TOP}_1000_SS.lib", f"lib/{TOP}_SS.lib"),
                               (f"lib/{TOP}_1100_FF.lib", f"lib/{TOP}_FF.lib"),
                               ("reports/1000/timing_aged.rpt", "reports/timing_aged.rpt")):
            if f"against the old {old_name}" not in row(text, name):
                failures["two grades, models alike"] = f"{name} not paired with {old_name}\n{text}"
        if row(text, "reports/1100/timing_aged.rpt").split()[1:2] != ["only"]:
            failures["two grades, models alike"] = f"the 1.1 GHz report is not new alone\n{text}"
        if tables(text, "Port timing") != [
                {"``pix_in_data``": ["12.0", "12.0", "0.0", "0", "12.0", "4.0", "4.0", "0.0", "0", "4.0"]},
                {"``pix_out_valid``": ["75.0", "75.0", "0.0", "75.0", "50.0", "50.0", "0.0", "50.0"]}]:
            failures["two grades, models alike"] = f"port tables {tables(text, 'Port timing')}\n{text}"
        if tables(text, "Port slack by grade") != [{"``pix_in_data``": ["0.2000", "0.2000", "0.0150", "0.0150"],
                                                    "``scan_en``": ["none", "none", "none", "none"]}]:
            failures["two grades, models alike"] = f"port slack {tables(text, 'Port slack by grade')}\n{text}"
        text = expect("two grades, hold of one", build(folder / "graded_hold", grades={"1000": {}, "1100": {"hold": "9",
                                                                                    "port_setup": "0.1090"}}),
                      True, "No hold constraint at FF increased.",
                      "The largest increase of a hold constraint at FF at grade 1100, against the old set's grade "
                      "1000, is 5.0 ps, on ``pix_in_data`` (4.0 to 9.0 ps, now set by ``pix_in_data[1]``).",
                      "grade 1100, FF against the old grade 1000")
        if tables(text, "Port slack by grade")[0].get("``pix_in_data``") != ["0.2000", "0.1090", "0.0150", "0.0150"]:
            failures["two grades, hold of one"] = f"port slack {tables(text, 'Port slack by grade')}\n{text}"
        if tables(text, "Port timing")[:1] != [
                {"``pix_in_data``": ["12.0", "12.0", "0.0", "0", "12.0", "4.0", "4.0", "0.0", "0", "9.0"]}]:
            failures["two grades, hold of one"] = f"port tables {tables(text, 'Port timing')}\n{text}"
        labels.append("two grades on both sides")
        status, text = run(folder / "graded", folder / "graded_hold")
        if status != 0 or "grades 1000 and 1100) and" not in text or "against the old lib" in text \
                or "at grade 1100, against the old set's grade 1100, is 5.0 ps" not in text \
                or "differs" not in row(text, f"lib/{TOP}_1100_FF.lib") or "differs" in row(text, f"lib/{TOP}_1000_FF.lib"):
            failures["two grades on both sides"] = f"exit {status}\n{text}"

        # Bad inputs
        expect("missing folder", folder / "nowhere", False, "no hand-off folder")
        partial = build(folder / "partial", grades={"1000": {}, "1100": {}})
        (partial / "lib" / f"{TOP}_1100_FF.lib").unlink()
        write_manifest(partial)
        expect("one grade's model missing", partial, False, f"view {partial}/lib/{TOP}_1100_FF.lib is missing")
        garbled = build(folder / "garbled", grades={"1000": {}, "1100": {}})
        report = garbled / "reports" / "1100" / "port_timing.rpt"
        report.write_text(report.read_text().replace("0.0300    0.3000    0.0150", "0.0300    0.3000"))
        write_manifest(garbled)
        expect("unparsed port timing report", garbled, False, "port_timing.rpt: cannot parse")
        mixed = build(folder / "mixed", grades={"1100": {}})
        shutil.copy(old / "lib" / f"{TOP}_SS.lib", mixed / "lib" / f"{TOP}_SS.lib")
        write_manifest(mixed)
        expect("models with and without a grade", mixed, False, "models both with and without a grade")
        missing = build(folder / "missing")
        (missing / "lib" / f"{TOP}_TT.lib").unlink()
        expect("missing view", missing, False, f"lib/{TOP}_TT.lib is listed in its MANIFEST.txt but missing")
        write_manifest(missing)
        expect("missing view and entry", missing, False, f"view {missing}/lib/{TOP}_TT.lib is missing")

        cut = build(folder / "cut")
        model = cut / "lib" / f"{TOP}_FF.lib"
        model.write_text("\n".join(model.read_text().splitlines()[:40]) + "\n")
        expect("truncated Liberty", cut, False, f"{TOP}_FF.lib", "cannot parse", "truncated")
        text = liberty("FF", BASE).replace("timing() {", "internal_power() {\n      }\n      timing() {", 1)
        model.write_text(text)
        expect("unknown Liberty group", cut, False, "internal_power group holds what is not understood")
        expect("timing groups alike", build(folder / "alike", early=""), False, "two timing groups alike")

        odd = build(folder / "odd")
        lef = odd / f"{TOP}.lef"
        lef.write_text(lef.read_text().replace("RECT  0 0 20 10 ;", "POLYGON 0 0 20 0 20 10 ;"))
        expect("unknown LEF statement", odd, False, "POLYGON in OBS not understood")
        shutil.copy(old / f"{TOP}.lef", lef)
        verilog = odd / f"{TOP}.v"
        verilog.write_text(verilog.read_text().replace("endmodule\n", ""))
        expect("truncated netlist", odd, False, f"{TOP}.v", "truncated")

    for label, failure in failures.items():
        print(f"FAIL {label}: {failure}")
    print(f"{len(labels) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
