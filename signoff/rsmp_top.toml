include = "signoff/rsmp_top.limits.toml"
design = "designs/rsmp_top.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 4

[vars]
build = "build"

[files]
synth = "$build/top/1_synth.v"
odb = "$build/top/6_final.odb"
gds = "$build/top/6_final.gds"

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
