import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import clock_tree  # noqa: E402

NETLIST = """
module small (clk, enable, d, q);
  sg13g2_buf_16 clkbuf_0_clk (
    .A(clk),
    .X(trunk)
  );
  sg13g2_slgcp_1 u_gate (
    .CLK(trunk),
    .GATE(enable),
    .GCLK(gated),
    .SCE(1'b0)
  );
  sg13g2_buf_8 clkbuf_0_gated (
    .A(gated),
    .X(gated_leaf)
  );
  sg13g2_dfrbpq_1 behind (
    .CLK(gated_leaf),
    .D(d),
    .Q(q),
    .RESET_B(1'b1)
  );
  sg13g2_buf_8 u_macro_clock_buffer (
    .A(trunk),
    .X(macro_clock)
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(macro_clock)
  );
  sg13g2_buf_16 \\delaybuf_0_clk  (
    .A(trunk),
    .X(delaynet_0_clk)
  );
  sg13g2_antennanp diode (
    .A(delaynet_0_clk)
  );
  rsmp_tile u_tile0 (
    .clk(tile_clock)
  );
  sg13g2_buf_16 u_tile0_clock_buffer (
    .A(tile_root_clock),
    .X(tile_clock)
  );
  sg13g2_slgcp_1 \\g_tile_root[0].u_root.u_gate.u_cell  (
    .CLK(trunk),
    .GATE(tile_enable),
    .GCLK(tile_root_clock),
    .SCE(1'b0)
  );
  sg13g2_or3_1 \\g_tile_root[0].u_root.seen  (
    .A(term_0),
    .B(term_1),
    .C(counting),
    .X(tile_enable)
  );
  sg13g2_dfrbpq_1 \\g_tile_root[0].u_root.term[0]$_DFF_PN1_  (
    .CLK(trunk),
    .D(d),
    .Q(term_0),
    .RESET_B(1'b1)
  );
  sg13g2_sdfrbpq_1 \\g_tile_root[0].u_root.term[1]$_DFF_PN1_  (
    .CLK(trunk),
    .D(d),
    .SCD(q),
    .SCE(tie_low),
    .Q(term_1),
    .RESET_B(1'b1)
  );
  sg13g2_tielo tie (
    .L_LO(tie_low)
  );
  sg13g2_buf_1 count_buffer (
    .A(count_q),
    .X(counting)
  );
  sg13g2_dfrbpq_1 \\g_tile_root[0].u_root.count$_DFF_PN1_  (
    .CLK(trunk),
    .D(d),
    .Q(count_q),
    .RESET_B(1'b1)
  );
endmodule
"""


def test_parts_of_the_clock_network(tmp_path):
    netlist = tmp_path / "small.v"
    netlist.write_text(NETLIST)
    parts, tiles, branches = clock_tree.classify(str(netlist), ["clk"])
    assert parts == {
        "clkbuf_0_clk": "trunk",
        "u_gate": "leaf gates",
        "clkbuf_0_gated": "below leaf gates",
        "u_macro_clock_buffer": "SRAM leads",
        "delaybuf_0_clk": "no load",
        "u_tile0_clock_buffer": "tile leads",
        "g_tile_root[0].u_root.u_gate.u_cell": "root gates",
        "g_tile_root[0].u_root.term[0]$_DFF_PN1_": "root enables",
        "g_tile_root[0].u_root.term[1]$_DFF_PN1_": "root enables",
        "g_tile_root[0].u_root.count$_DFF_PN1_": "root enables",
    }
    assert tiles == ["u_tile0"]
    assert branches == ["branch tile 0"]


def test_a_root_gate_without_an_enable_register_fails(tmp_path):
    netlist = tmp_path / "small.v"
    netlist.write_text(NETLIST.replace(".C(counting)", ".C(enable)").replace(".A(term_0)", ".A(enable)")
                       .replace(".B(term_1)", ".B(enable)"))
    try:
        clock_tree.classify(str(netlist), ["clk"])
    except clock_tree.ClockError as error:
        assert "fan-in of its GATE pin" in str(error)
    else:
        raise AssertionError("a GATE pin fed from a port passed")
