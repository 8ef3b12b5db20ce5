include = "signoff/rsmp_tile.limits.toml"
design = "designs/rsmp_tile.json"

[vars]
build = "build"

[files]
synth = "$build/tile/1_synth.v"
odb = "$build/tile/6_final.odb"
gds = "$build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsmp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the tile releases its reset through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer is bypassed and rst_n is held inactive by the tester"

# the tile's own port budget: the top's register and the wire to the pin take 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[coverage.exclude]]
module = "rsmp_tile_params"
text = ["assign setup_next = setup_base == 4'(LAST_CENTRE)"]
reason = "the line setup reads the last centre only for a span beyond it, and no legal header gives one, because with u0 at 48, -48, -16 or -112 and the first column at 22 or less every span ends before centre p0 + 3"

[[coverage.exclude]]
module = "rsmp_tile_segment"
text = ["next_index <= load_index == 4'(LAST_CENTRE)"]
reason = "a walker is loaded at centre index 3 or lower, because with u0 at 48, -48, -16 or -112 and the first column at 22 or less every span ends before centre p0 + 3"

# clk stopped in random gaps wherever the interface allows it
[[extra_bench]]
top = "rsmp_tile_tb"
files = ["tb/rsmp_tile_tb.sv"]
plusargs = ["+test=stops +case=tile_offsets +seed=6"]
