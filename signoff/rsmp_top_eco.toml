include = "signoff/rsmp_top_eco.limits.toml"
name = "rsmp_top_eco"
design = "$build/eco/rsmp_top.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 4

[vars]
build = "build"

[files]
synth = "$build/eco/1_synth.v"
odb = "$build/eco/top/6_final.odb"
gds = "$build/eco/top/6_final.gds"

# The routed top of release 1.5, built by the same make, which the change keeps but for its metal. The layers
# named here are held unchanged. The change needs Metal1 to Metal4 and Via1 to Via3: its Via1 land on cell pins,
# and the nets that it touches lose their old wires on Metal4.
[frozen]
start = "$build/top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the change's own targets: no cell added, removed, resized or moved, and no net rerouted beyond the 24 that the
# edit touches on release 1.5's top
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

[[mode]]
name = "func"
sdc = ["constraints/rsmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "rsmp_tile"
lef = "$build/tile/rsmp_tile.lef"
gds = "$build/tile/6_final.gds"
lib = { slow = "$build/tile/rsmp_tile_slow.lib", typical = "$build/tile/rsmp_tile_typ.lib", fast = "$build/tile/rsmp_tile_fast.lib" }
report = "$build/signoff/rsmp_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are added by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only (Interface, Registers), so bit 0 of both is always 0"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the widest register field is 24 bits (EVENT_COUNT), so read data above bit 23 is always 0 (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "address bits [1:0] are ignored (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "data bits above a register's fields are ignored and no writable field reaches bit 12, so the upper byte lanes' strobes select nothing (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ofs_data[12]", "ofs_data[13]", "ofs_data[14]", "ofs_data[15]", "ofs_data[28]", "ofs_data[29]", "ofs_data[30]", "ofs_data[31]", "ofs_data[44]", "ofs_data[45]", "ofs_data[46]", "ofs_data[47]", "ofs_data[60]", "ofs_data[61]", "ofs_data[62]", "ofs_data[63]"]
reason = "bits 15:12, 31:28, 47:44 and 63:60 of an offset word are ignored (Interface, Offset stream)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile0.rst_n", "u_tile1.rst_n", "u_tile2.rst_n", "u_tile3.rst_n"]
modes = ["func"]
reason = "each tile releases rst_n through a two-stage synchronizer of its own on clk, which the tile's own crossings check judges as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is released by a two-stage synchronizer in its own domain and carried into the other domain by one there"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed and both resets are held inactive by the tester"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# the bench of release 1.5, unchanged, on the changed RTL
[[extra_bench]]
top = "rsmp_top_tb"
files = ["tb/rsmp_top_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=offsets",
  "+test=spread",
  "+test=backpressure",
  "+test=write_through",
  "+test=registers",
  "+test=random +seed=1",
  "+test=random +seed=2 +ofs_delay=20000",
  "+test=idle",
  "+test=reset_traffic",
  "+test=reset_crossing",
  "+test=gating",
]

[[coverage.exclude]]
module = "rsmp_tile_params"
text = ["assign setup_next = setup_base == 4'(LAST_CENTRE)"]
reason = "the line setup reads the last centre only for a span beyond it, and the interpolator never gives one, because with u0 at 48, -48, -16 or -112 and the first column at 22 or less every span ends before centre p0 + 3"

[[coverage.exclude]]
module = "rsmp_tile_segment"
text = ["next_index <= load_index == 4'(LAST_CENTRE)"]
reason = "a walker is loaded at centre index 3 or lower, because with u0 at 48, -48, -16 or -112 and the first column at 22 or less every span ends before centre p0 + 3"

[[coverage.exclude]]
module = "rsmp_interp"
text = ["if (rows_held != 2'd0) begin", "if (rows_ready) begin", "if (load_item) begin"]
reason = "in IDLE, ROWS and HANDOVER the centre pipeline is empty and no read is granted, so the sequence clock gate opens only when the tested condition holds, and the else arms are never clocked"

[[coverage.exclude]]
module = "rsmp_interp"
text = ["default: begin"]
reason = "the sequencer assigns only its six named states, so codes 6 and 7 never occur"
