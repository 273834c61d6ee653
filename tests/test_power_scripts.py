# Gated-flop count and pin activity

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
           / "sg13g2_stdcell_typ_1p20V_25C.lib")

GATED = """module smu_small (clk, enable, d, q);
 input clk;
 input enable;
 input [1:0] d;
 output [1:0] q;
 wire gated_clk;
 wire gated_copy;
 sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
 assign gated_copy = gated_clk;
 sg13g2_dfrbpq_1 \\q_reg[0]  (.CLK(gated_copy), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
 sg13g2_dfrbpq_1 \\q_reg[1]  (.CLK(gated_clk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
endmodule
"""

BLOCK = """module block (a, y);
 input a;
 output y;
 sg13g2_inv_1 u_inv (.A(a), .Y(y));
endmodule
module chip (a, y);
 input a;
 output [1:0] y;
 wire \\mid.net ;
 sg13g2_buf_1 u_buf (.A(a), .X(\\mid.net ));
 block u_block_0 (.a(\\mid.net ), .y(y[0]));
 block u_block_1 (.a(\\mid.net ), .y(y[1]));
endmodule
"""

NET_ACTIVITY = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000)
(INSTANCE tb
(INSTANCE dut
(NET
(a (T0 500) (T1 500) (TX 0) (TC 10))
(mid\\.net (T0 500) (T1 500) (TX 0) (TC 10))
(y\\[0\\] (T0 500) (T1 500) (TX 0) (TC 10))
(y\\[1\\] (T0 400) (T1 500) (TX 100) (TC 9))
)
(INSTANCE u_block_0
(NET
(a (T0 500) (T1 500) (TX 0) (TC 10))
(y (T0 500) (T1 500) (TX 0) (TC 10))
)
)
(INSTANCE u_block_1
(NET
(a (T0 500) (T1 500) (TX 0) (TC 10))
(y (T0 400) (T1 500) (TX 100) (TC 9))
)
)
)
)
)
"""


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *arguments]
    print("running", script, " ".join(arguments))
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_ungated_netlist_fails():
    result = run("gated_flops.py", "--netlist", str(ROOT / "tests" / "cases" / "ungated_flops" / "smu_small.v"),
                 "--top", "smu_small", "--liberty", str(LIBERTY), "--limit", "90")
    assert result.returncode == 1
    assert "gated-flops: 1 of 5 flops behind a clock gate, 20.0%" in result.stdout


def test_gate_through_assign_passes(tmp_path):
    netlist = tmp_path / "gated.v"
    netlist.write_text(GATED)
    result = run("gated_flops.py", "--netlist", str(netlist), "--top", "smu_small", "--liberty", str(LIBERTY),
                 "--limit", "90")
    assert result.returncode == 0
    assert "gated-flops: 2 of 2 flops behind a clock gate, 100.0%" in result.stdout


def test_net_activity_reaches_every_pin(tmp_path):
    netlist = tmp_path / "chip.v"
    netlist.write_text(BLOCK)
    activity = tmp_path / "nets.saif"
    activity.write_text(NET_ACTIVITY)
    pins = tmp_path / "pins.saif"
    result = run("saif_pins.py", str(activity), "--netlist", str(netlist), "--top", "chip", "--scope", "tb/dut",
                 "-o", str(pins))
    assert result.returncode == 0
    assert "activity: 3 cells, 9 pins: 9 given their net's activity" in result.stdout
    text = pins.read_text()
    assert "(INSTANCE u_block_1\n(INSTANCE u_inv\n(NET\n(A (T0 500) (T1 500) (TX 0) (TC 10))\n" \
           "(Y (T0 400) (T1 500) (TX 100) (TC 9))" in text
    assert "(y\\[1\\] (T0 400)" in text


def test_activity_of_another_design_fails(tmp_path):
    netlist = tmp_path / "chip.v"
    netlist.write_text(BLOCK.replace("u_block_1", "u_block_2"))
    activity = tmp_path / "nets.saif"
    activity.write_text(NET_ACTIVITY)
    result = run("saif_pins.py", str(activity), "--netlist", str(netlist), "--top", "chip", "--scope", "tb/dut",
                 "-o", str(tmp_path / "pins.saif"))
    assert result.returncode != 0
    assert "no activity for instance u_block_2" in result.stderr


UNITS_NETLIST = """module part (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output q;
 wire gated_clk;
 sg13g2_slgcp_1 \\clockgate$_1  (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
 sg13g2_dfrbpq_1 \\q_reg  (.CLK(gated_clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
module chip (clk, a, y);
 input clk;
 input a;
 output y;
 wire clk_leaf;
 wire a_inverted;
 wire captured;
 sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clk_leaf));
 sg13g2_inv_1 _10_ (.A(a), .Y(a_inverted));
 sg13g2_dfrbpq_1 \\u_pins.capture_reg  (.CLK(clk_leaf), .D(a_inverted), .RESET_B(1'b1), .Q(captured));
 part u_part_0 (.clk(clk_leaf), .enable(captured), .d(captured), .q(y));
endmodule
"""

CELL_POWER = """   Internal  Switching    Leakage      Total
------------------------------------------------------------
 2.0e-04 1.0e-04 0.0e+00 3.0e-04 clkbuf_0_clk
 0.0e+00 1.0e-05 0.0e+00 1.0e-05 _10_
 1.0e-04 0.0e+00 0.0e+00 1.0e-04 u_pins.capture_reg
 5.0e-05 0.0e+00 0.0e+00 5.0e-05 u_part_0/clockgate$_1
 4.0e-05 0.0e+00 0.0e+00 4.0e-05 u_part_0/q_reg
design total 5.0e-04
"""


def units_run(tmp_path, units):
    netlist = tmp_path / "chip.v"
    netlist.write_text(UNITS_NETLIST)
    power = tmp_path / "cells.txt"
    power.write_text(CELL_POWER)
    units_file = tmp_path / "units.txt"
    units_file.write_text(units)
    report = tmp_path / "units_report.txt"
    result = run("power_units.py", "--netlist", str(netlist), "--top", "chip", "--liberty", str(LIBERTY),
                 "--units", str(units_file), "--run", f"idle={power}", "--report", str(report))
    return result, report


def test_power_by_unit(tmp_path):
    result, report = units_run(tmp_path, "pins u_pins.*\npartition u_part_*/*\n")
    assert result.returncode == 0
    text = report.read_text()
    # the inverter joins the flop it drives, the gate the flop below it
    assert re.search(r"^pins\s+2\s+1\s+1\s+0\.110\s", text, re.M)
    assert re.search(r"^partition\s+2\s+1\s+0\s+0\.090\s", text, re.M)
    assert re.search(r"^clock, top clk free\s+1\s+0\s+0\s+0\.300\s", text, re.M)
    assert re.search(r"^top\s+clk\s+1\s+free\s+1\s+0\.300$", text, re.M)


def test_unit_that_names_no_cell_fails(tmp_path):
    result, _ = units_run(tmp_path, "pins u_pins.*\npartition u_part_*/*\nnowhere u_nowhere.*\n")
    assert result.returncode == 1
    assert "power-units: FAIL, pattern u_nowhere.* of unit nowhere matches no cell" in result.stderr
