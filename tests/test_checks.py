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


SCAN_SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "scan_shift.py"

SCAN_NETLIST = """
module small (clk, cfg_clk, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input [1:0] scan_in;
  output [1:0] scan_out;

  sg13g2_buf_8 u_root (.A(clk), .X(clk_leaf));
  sg13g2_slgcp_1 u_gate (.CLK(cfg_clk), .GATE(enable), .GCLK(cfg_gated), .SCE(1'b1));
  sg13g2_sdfrbpq_1 first (.CLK({first_clock}), .D(d), .Q(first_q), .RESET_B(1'b1),
    .SCD({first_scan}), .SCE(1'b1));
  sg13g2_sdfrbpq_1 \\sync.stage$_DFF_PN0_  (.CLK(clk_leaf), .D(first_q), .Q(\\sync.stage ), .RESET_B(1'b1),
    .SCD({stage_scan}), .SCE(1'b1));
  sg13g2_sdfrbpq_1 \\sync.released$_DFF_PN0_  (.CLK(clk_leaf), .D(\\sync.stage ), .Q(released), .RESET_B(1'b1),
    .SCD({released_scan}), .SCE(1'b1));
  sg13g2_dlygate4sd3_1 hold (.A({chain_end}), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 bus (.CLK(cfg_gated), .D(d), .Q(scan_out[1]), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(1'b1));
endmodule
"""

# chain 0 runs first, the synchronizer's stage and its released flop on clk, chain 1 one flop on cfg_clk
SCAN_CHAINS = dict(first_clock="clk_leaf", first_scan="scan_in[0]", stage_scan="first_q",
                   released_scan="\\sync.stage ", chain_end="released")


def scan_run(tmp_path, clocks, **changes):
    netlist = tmp_path / "small.v"
    netlist.write_text(SCAN_NETLIST.format(**{**SCAN_CHAINS, **changes}))
    return subprocess.run([sys.executable, str(SCAN_SCRIPT), "--top", "small", "--chains", "2", "--chain-clocks",
                           clocks, "--bench", str(tmp_path / "small_scan_tb.sv"), "--build", str(tmp_path / "scan"),
                           str(netlist)], capture_output=True, text=True)


def test_scan_chain_fails_on_two_clocks(tmp_path):
    result = scan_run(tmp_path, "clk,cfg_clk", first_clock="cfg_gated")
    assert result.returncode == 1
    assert "FAIL scan_chains small: chain 0: 3 flops on more than one clock: 1 on cfg_clk (first first)" \
        in result.stdout
    assert "PASS scan_chains small: chain 1, 1 flops on cfg_clk" in result.stdout


def test_scan_chain_fails_on_another_clock_than_expected(tmp_path):
    result = scan_run(tmp_path, "clk,clk")
    assert result.returncode == 1
    assert "PASS scan_chains small: chain 0, 3 flops on clk" in result.stdout
    assert "FAIL scan_chains small: chain 1: 1 flops on cfg_clk, clk expected" in result.stdout


def test_scan_chain_fails_between_synchronizer_stages(tmp_path):
    result = scan_run(tmp_path, "clk,cfg_clk", stage_scan="scan_in[0]", first_scan="\\sync.stage ",
                      released_scan="first_q")
    assert result.returncode == 1
    assert "goes from the synchronizer stage \\sync.stage$_DFF_PN0_ to first, while its Q drives " \
        "\\sync.released$_DFF_PN0_" in result.stdout


def test_scan_chain_fails_on_synchronizer_stage_at_its_end(tmp_path):
    result = scan_run(tmp_path, "clk,cfg_clk", released_scan="first_q", stage_scan="released",
                      chain_end="\\sync.stage ")
    assert result.returncode == 1
    assert "chain from scan_in[0] ends on the synchronizer stage \\sync.stage$_DFF_PN0_" in result.stdout
