# compass-rsmp

compass-rsmp is the reference resampler of an inspection front-end ASIC. It
shifts the rendered reference image of one 1,920-pixel sensor line by the
measured sub-pixel misalignment, with a vertical and a horizontal filter at
sixteen phases, so that the comparator sees reference and sensor on the same
grid. It is one hard macro on IHP SG13G2 at 115 MHz: four identical hardened
tiles (`rsmp_tile`), nine SRAM macros and the top-level logic (`rsmp_top`).

![placed top](doc/images/rsmp_top_place.png)

The design is **not signed off**. The RTL of both levels is complete at full
size, frozen, and passes its testbenches with full coverage. The tile is
routed, streamed to GDS and gives **SIGNOFF PASS** in a whole sign-off run
(setup +0.132 ns at the slow corner, hold +0.063 ns at the fast one). The
top is built through scan, clock trees and global routing; its detailed
routing, GDS and whole sign-off run are open (see Status).

## Targets and results

Figures are from the runs named in `runs/` at the commit given there; the
commit of this table is given at its end.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup | 8.6956 ns (115 MHz) at 1.08 V, 125 C, 5% OCV, 260 ps uncertainty | tile routed and extracted: +0.132 ns at max RC; top +0.087 ns after its clock tree, -2.53 ns at global route after repair | S3, T3 | tile met; top open |
| hold | 50 ps uncertainty, slow and fast corners | tile +0.063 ns fast, routed and extracted; top +0.036 ns slow and +0.042 ns fast after its clock tree, -3.96 ns against the global-route estimate | S3, T3 | tile met; top open |
| register clock | 57.5 MHz, divided from clk, synchronous | `cfg_clk` 17.3912 ns, timed with `clk` as one pair | SDC | met in constraints |
| scan shift | 25 MHz | shift-mode SDC at 40 ns on both clocks; flow gate passes in shift | P6 | met in constraints |
| port budgets | reference 3.5 ns, offsets 4.7 ns, AXI4-Lite 8.7 ns, pixels 3.9 ns | as required, with `at_mean_arrival`; early sign-off `sdc` 21 of 21 | early sign-off of P5 | met in constraints |
| modes | func and shift, full scan, clock gating | two SDCs per level; every flop a scan flop; the tile's two chains (1,907 and 1,914 flops) shift intact on its final netlist; the top's chains are stitched, not yet shifted | S3, own checks | tile met; top open |
| flops behind clock gates | at least 95% | 98.9% of 18,527 flops in the synthesized netlists of four tiles and the top (`make check-gating`) | synthesis at b17368d | met before scan and clock tree |
| idle power | at most 15% of full load (standard cells) | 7.6% (3.53 of 46.41 mW), estimate on a synthesized netlist at the typical corner without parasitics (`scripts/idle_power.py`) | synthesis at b17368d | estimate; final netlist open |
| static IR drop | 3% per rail (1% tile, 2% top) | tile passes its 1% budget in sign-off; top not analysed | S3 | tile met; top open |
| outline | about 2:1, tiles south, SRAMs north | 3,420 x 1,798 um (1.90:1); floorplan check passes | P7 | met |
| tile utilization | 58% at the start of placement | 58.2% (62% after placement repairs) | P6 | met |
| channels | plain channels at most 30 um | 29.76 um | P7 | met |
| pins | west interfaces, lanes under their tiles, clock between tiles 1 and 2 | floorplan check passes | P7 | met |
| layers | tiles Metal1 to Metal4; top Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required at placement | P6, P7 | met at placement |
| DRC and LVS | the kit's decks, no waiver | tile: both pass, 0 router violations | S3 | tile met; top open |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, unreachable code excluded with reasons (`--only coverage`) | coverage record | met, in CI |
| TopMetal2 wide-line spacing | 5 um beside lines wider than 5 um over 50 um | 5.000 um closest | P5 | met |
| latency | issue to output at most 11 cycles | 7 to the tile pin (tile bench `test=latency`), plus the top's pin register | bench | met |
| throughput | one 1,920-pixel line every 512 cycles at slopes within 1/32 | largest line spacing 513, mean 512 (top bench `test=workload`); every tile line within 1/32 in 512 (tile bench) | bench | missed by one cycle, listed |
| size | about 78,000 placed cells (17,000 a tile, 10,000 top) | synthesized 23,039 a tile at `HTAPS = 4` and 13,021 at the top, buffers and ties aside; placed 26,875 a tile (28,744 after routing) and 17,904 at the top | P6, S1, P7 | planned size corrected in the specification |

The table was last brought up to date at commit b8403ee, with the figures of the runs named (runs/runs.rst gives each run's commit).

## Status

Both levels' RTL is complete at full size, `HTAPS` is 4, and the RTL of both
levels passes its testbench under `signoff run --only lock,design,bench`
(tile: 12 runs, top: 11 runs, every pixel checked against the reference
model in `model/`), and both benches catch enough mutants (tile 27 of 30
and 18 of 20, top 26 of 30 and 19 of 20). Under `--only coverage` the
benches reach 100% of the lines and branches at both levels. The code that
no legal input reaches is excluded in the sign-off configurations, each
exclusion with its reason, and coverage joins CI at the RTL freeze. Both
levels are placed on the designed floorplan within the period.

The RTL is frozen at commit b17368d (see RTL freeze below).

Open, in the order of the work:

- the top's detailed routing, fill, GDS and its whole `signoff run`. The
  top is rebuilt by `make` through scan, its clock tree and global routing
  on a floorplan with a 14-row south strip. The routing stage has not
  yet completed: antenna repair before detailed routing ran over 50 minutes
  a round and is now left to the detailed routes, and the rerun then stopped
  on 12 capture cells that repair had upsized onto their neighbours while
  fixed at the SRAM pins. The routing and ECO stages now release them before
  repair, as the scan stage does; that change has not been run. At global route it leaves an
  overflow of 1,073 and misses setup by 2.53 ns and hold by 3.96 ns against
  the router's estimate, because clock and lane nets are detoured round the
  crowded band between the tiles and the SRAMs (record: `runs/top_routing.rst`);
- the project's own checks on the top's final netlist: the scan shift of its
  eleven chains, flat timing across both levels and idle against full-load
  power. The tile's two chains shift intact on its final netlist; the
  four-state check after reset and the share of gated flops run in CI;
- `signoff/pending` lists what is known to miss: the workload's largest line
  spacing (513 against 512), and the locked planned cell counts, which are
  twice the requirements' estimates.

Weaknesses found and not yet resolved:

- A vertical drift of `dy` that raises `Dmax` faster than the writer's lead
  over the read rule holds a line back until the next input line arrives, so
  line spacings then exceed 512 cycles. The eight-line store cannot hide it.
- The top bench cannot see whether a read takes the write-through, so only
  the coverage data show that `test=write_through` takes it (63 times with
  the reference stalls of its seed).
- Global placement of the top diverges below about 20% overflow for a reason
  not yet found, so it stops at 30%. Run on to 10%, its wirelength rose from
  1.4e6 to 3.5e7 um after iteration 300.
- The band between the tiles and the SRAMs is the top's narrowest routing
  resource. Clock nets limited to Metal4 and Metal5 were routed 4 to 6 mm
  for spans of 200 to 400 um there, and letting them use Metal2 and Metal3
  made the estimate worse, not better.
- The pixel lanes' registers come 0.26 to 0.63 ns after the mean clock
  arrival after the tree, so lane 3 may miss the port-register skew limit.
- The tile's surviving mutants sit in logic that no legal parameter header
  reaches (span beyond the last centre), and one in the release of a
  parameter slot.

## RTL freeze

The RTL of both levels is frozen at commit b17368d, where `HTAPS` was set
to 4. The first full pass through scan, clock trees, routing and sign-off
called for no RTL change: its misses are in the floorplan and the back end.
A later RTL change needs a reason from a report, a review or a failing test,
and the coverage check of both benches runs in CI from the freeze on.

## Using it

The tools are the ones on the IHP SG13G2 machine image: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
`signoff`, the machine's sign-off command, which the project needs and which
alone decides sign-off. The kit is read from `$PDK_ROOT/ihp-sg13g2` and the
platform views from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, both testbenches with mutants, model tests, the tile through global placement with the flow gate, the early sign-off of both levels and the floorplan check; ends with `N passed, N failed` |
| `make tile-place`, `make top-place` | a level through placement, one script per stage, each saving a database under `build/` |
| `make tile-abstract` | the placed tile's LEF and Liberty at each corner, under `build/tile/abstract`, for the top's early stages and CI |
| `make tile-gds`, `make top-gds` | a level through scan, clock tree, routing, fill and GDS (the top needs the routed tile) |
| `make signoff` | every level from the sources to GDS, both sign-off runs and the project's own checks |
| `signoff run signoff/rsmp_tile.toml` | the sign-off of a level (the same for `rsmp_top`) |

A stage is redone when the content of its inputs changes, not their dates.
`build/` is not committed.

## Documents

- `doc/specification.rst`: the function, number formats, window rules,
  throughput, latency, clocking, resets and floorplan.
- `doc/interface.rst`: ports, registers, bus formats, reset behaviour and
  what happens where requests meet.
- `doc/design_review.rst`: the review of the architecture and where each finding is
  tested.
- `runs/`: the table of flow runs and a record of each run that decided
  something.
