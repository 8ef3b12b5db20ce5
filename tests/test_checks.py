import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "gated_flops.py"

NETLIST = """
module small (clk, enable, d, q);
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated),
    .SCE(1'b0)
  );
  sg13g2_buf_4 u_tree (
    .A(gated),
    .X(gated_leaf)
  );
  sg13g2_dfrbpq_1 behind (
    .CLK(gated_leaf),
    .D(d),
    .Q(q),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 free (
    .CLK(clk),
    .D(d),
    .Q(q2),
    .RESET_B(1'b1)
  );
endmodule
"""


def run(tmp_path, minimum):
    netlist = tmp_path / "small.v"
    netlist.write_text(NETLIST)
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--minimum", str(minimum)],
                          capture_output=True, text=True)


def test_gated_share_fails_below_minimum(tmp_path):
    result = run(tmp_path, 95)
    assert result.returncode == 1
    assert "FAIL gated_flops: 1 of 2 flops (50.0%)" in result.stdout


def test_gated_share_passes_through_tree_buffers(tmp_path):
    result = run(tmp_path, 50)
    assert result.returncode == 0
    assert "PASS gated_flops: 1 of 2" in result.stdout
