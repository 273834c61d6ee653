# Gated-flop count and pin activity

import os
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
