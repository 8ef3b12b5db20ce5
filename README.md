# compass-rsmp

compass-rsmp is the reference resampler of an inspection front-end ASIC. It
shifts the rendered reference image of one 1,920-pixel sensor line by the
measured sub-pixel misalignment, with a vertical and a horizontal filter at
sixteen phases, so that the comparator sees reference and sensor on the same
grid. It is one hard macro on IHP SG13G2 at 115 MHz: four identical hardened
tiles (`rsmp_tile`), nine SRAM macros and the top-level logic (`rsmp_top`).

The design is **not signed off**. The RTL of both levels is complete at full
size, frozen, and passes its testbenches with full coverage. The tile was
routed, streamed to GDS and gave **SIGNOFF PASS** in a whole sign-off run
(setup +0.132 ns at the slow corner, hold +0.063 ns at the fast one) before
its last change of RTL, and must be rebuilt from it. The
top is now built by `make` from its netlist to a routed, DRC-clean GDS
(run T6), and its whole sign-off run (S4) gives **SIGNOFF OPEN**: DRC, LVS,
IR drop, equivalence, gate-level simulation, crossings and the electrical
checks pass, and what fails is listed in `signoff/pending`: setup misses by
0.368 ns on the interpolator's arithmetic, hold by up to 0.161 ns on up to
seven endpoints a corner, and the offset intake's registers are clocked up
to 0.93 ns from the mean arrival against a 0.5 ns allowance (see Status).

![routed top](doc/images/rsmp_top_final.png)

The picture is `build/top/rsmp_top_final.png` of run T6, drawn by `make top-gds` (`flow/top/image.tcl`) without the power grid and the fillers.

## Targets and results

Figures are from the runs named in `runs/` at the commit given there; the
commit of this table is given at its end.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup | 8.6956 ns (115 MHz) at 1.08 V, 125 C, 5% OCV, 260 ps uncertainty | tile routed and extracted: +0.132 ns at max RC; top routed and extracted: -0.368 ns (6 endpoints, interpolator arithmetic) | S3, S4 | tile met; top missed, listed |
| hold | 50 ps uncertainty, slow and fast corners | tile +0.063 ns fast, routed and extracted; top -0.145 ns slow, -0.119 ns typical, -0.161 ns fast (up to 7 endpoints each) | S3, S4 | tile met; top missed, listed |
| register clock | 57.5 MHz, divided from clk, synchronous | `cfg_clk` 17.3912 ns, timed with `clk` as one pair | SDC | met in constraints |
| scan shift | 25 MHz | shift-mode SDC at 40 ns on both clocks; flow gate passes in shift | P6 | met in constraints |
| port budgets | reference 3.5 ns, offsets 4.7 ns, AXI4-Lite 8.7 ns, pixels 3.9 ns | as required, with `at_mean_arrival`; sign-off `sdc` 21 of 21; port registers within 0.5 ns of the mean arrival: 83 of 185 over at the slow corner (0.93 ns, offset intake) | S4 | constraints met; port-register skew missed, listed |
| modes | func and shift, full scan, clock gating | two SDCs per level; every flop a scan flop; all 11 chains of the top (its own three and the tiles' eight) shift intact on the final netlists (`make check-scan-top`) | S3, T6, own checks | met |
| flops behind clock gates | at least 95% | 98.9% of 18,527 flops in the final netlists of four tiles and the top (`make check-idle-power`), as in the synthesized ones (`make check-gating`) | T6, own checks | met |
| idle power | at most 15% of full load (standard cells), slow corner | 26.2% (20.19 of 77.05 mW) at the slow corner on the final netlists with max-RC parasitics, 26.6% at the typical corner (`make check-idle-power`); the clock network above the gates, the gates included, draws 95% of the idle power, the tiles' trunks 10.3 mW and the top's 6.1 mW. The synthesized estimate without clock trees was 7.6% | T6, own checks | missed, listed |
| static IR drop | 3% per rail (1% tile, 2% top) | both levels pass their budgets in sign-off (top: supplies ideal at the TopMetal2 pins) | S3, S4 | met |
| outline | about 2:1, tiles south, SRAMs north | 3,420 x 1,798 um (1.90:1); floorplan check passes | P7 | met |
| tile utilization | 58% at the start of placement | 58.2% (62% after placement repairs) | P6 | met |
| channels | plain channels at most 30 um | 29.76 um | P7 | met |
| pins | west interfaces, lanes under their tiles, clock between tiles 1 and 2 | floorplan check passes | P7 | met |
| layers | tiles Metal1 to Metal4; top Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required; routing check passes at both levels | S3, S4 | met |
| DRC and LVS | the kit's decks, no waiver | both pass at both levels, 0 router violations; the top's density was not checked by sign-off | S3, S4 | met |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, unreachable code excluded with reasons (`--only coverage`) | coverage record | met, in CI |
| TopMetal2 wide-line spacing | 5 um beside lines wider than 5 um over 50 um | 5.000 um closest | P5 | met |
| latency | issue to output at most 11 cycles | 7 to the tile pin (tile bench `test=latency`), plus the top's pin register | bench | met |
| throughput | one 1,920-pixel line every 512 cycles at slopes within 1/32 | every line spacing 512 (top bench `test=workload`, 63 steady-state lines, at commit f02e643); every tile line within 1/32 in 512 (tile bench) | bench | met |
| size | about 78,000 placed cells (17,000 a tile, 10,000 top) | synthesized 23,039 a tile at `HTAPS = 4` and 13,021 at the top, buffers and ties aside; routed 28,744 a tile and 22,747 at the top, diodes and ties included (137,723 in all) | P6, S1, T6 | planned size corrected in the specification |

The table was last brought up to date at commit e0335aa (layout of run T6, sign-off run S4), with the figures of the runs named (runs/runs.rst gives each run's commit).

## Status

Both levels' RTL is complete at full size, `HTAPS` is 4, and the RTL of both
levels passes its testbench under `signoff run --only lock,design,bench`
(tile: 12 runs, top: 11 runs, every pixel checked against the reference
model in `model/`), and both benches catch enough mutants (at commit
f02e643: tile 26 of 30 and 18 of 20, top 26 of 30 and 18 of 20). Under `--only coverage` the
benches reach 100% of the lines and branches at both levels. The code that
no legal input reaches is excluded in the sign-off configurations, each
exclusion with its reason, and coverage joins CI at the RTL freeze. Both
levels are placed on the designed floorplan within the period.

The RTL is frozen at commit b17368d (see RTL freeze below).

Open, in the order of the work:

- the top's timing. Its whole sign-off run (S4, on the layout of run T6 at
  commit e0335aa) lists these misses in `signoff/pending`: setup -0.368 ns
  at the slow corner on six endpoints of the interpolator's `dy_floor` and
  `dx_sum` arithmetic in the west column; hold -0.119 to -0.161 ns on up to
  seven endpoints per corner, from `ofs_data` into the offset intake and
  between the feed's item-credit stages; and the port-register skew, with
  the offset intake's registers up to 0.93 ns after the mean clock arrival
  against 0.5 ns. The ECO's first round took setup from -0.463 to -0.368 ns
  and hold from -0.977 to -0.145 ns; its second round, which had reached
  +0.021 ns of hold, stopped when the router refused congested guides after
  antenna repair (DRT-0352), so the first round's database stands
  (record: `runs/top_routing.rst`). The ECO now wraps antenna repair in an
  incremental global route that allows congestion; run by hand on T6's
  first-round database, the second round then finished with hold +0.050 ns
  slow and +0.001 ns fast and setup -0.373 ns. T6 and S4 predate that
  change, so the next `make top-gds` reruns the ECO;
- idle power on the final netlists: 26.2% of full load at the slow corner
  against 15%. The trees above the clock gates draw 16.4 mW of the 20.2 mW in
  idle, 6.4 mW of it in the tree builder's delay buffers, so the gates must
  move toward the roots of the trees (`runs/own_checks.rst`). Root clock
  gates that stop those trees between swaths are planned and reviewed in
  `doc/clock_gating.rst` (estimate 5.3%), but they are not in the design,
  because an implementation passed both benches and coverage and then missed
  the top's mutant bar, and it was never laid out (`runs/root_gating.rst`);
- the project's own flat timing across both levels (`make
  check-flat-timing`) now agrees with sign-off within 3 ps on every worst
  setup and hold figure of func and shift, and fails on the same misses. It
  also finds a hold miss of -0.054 ns at the slow corner on `prm_data` into
  tile 2, which the tile's timing view hides because it holds the tile's
  clock insertion without the 5% derate (`runs/own_checks.rst`). The earlier
  figures (-2.877 ns setup, -3.869 ns hold) came from a mean clock arrival
  that counted the tiles' own registers;
- the tile's layout. The tile's hold of a line's last pixel (commit
  9aa97bc) came after its layout and its sign-off run S3, so the tile must
  be rebuilt with `make tile-gds` and signed off again before the top;
- `signoff/pending` also lists the locked planned cell counts, which are
  twice the requirements' estimates.

Closed in this pass: the top is routed to 0 violations, antenna-clean and
streamed to GDS by `make top-gds`; its DRC, LVS, IR drop, equivalence,
gate-level simulation, crossings, electrical, power, coverage and mutant
checks pass in sign-off, 27 checks in all (record: `runs/top_signoff.rst`);
all eleven scan chains shift intact on the final netlists. The global-route overflow of 1,073 that had stopped the top came
from 2,004 tie cells placed far from the SRAM pins that they tie; with each
tie beside its load the overflow is 0 (`runs/top_routing.rst`).

Weaknesses found and not yet resolved:

- A vertical drift of `dy` that raises `Dmax` faster than the writer's lead
  over the read rule holds a line back until the next input line arrives, so
  line spacings then exceed 512 cycles. The eight-line store cannot hide it.
- The top bench cannot see whether a read takes the write-through, so only
  the coverage data show that `test=write_through` takes it (63 times with
  the reference stalls of its seed).
- The global-route estimate of the top, with the platform's layer figures,
  read setup 0.9 ns better than extraction, because Metal5 over the tiles
  and SRAMs has more than twice the platform's capacitance. The flow now
  uses figures fitted to the routed top (`make top-fit-layer-rc`); their
  fit leaves an rms error of 22% per net.
- The ECO's later rounds only size and swap pins, because buffering needs a
  global route of each net that it changes, and a round that stops in
  routing is dropped whole.
- The fanout split still names each buffer and its net alike; the final
  stage renames the nets before the netlist is written.
- The tile's surviving mutants sit in logic that no legal parameter header
  reaches (span beyond the last centre), and one in the release of a
  parameter slot. That slot waits for both the column input and the
  accumulator to finish its line, and since the last-pixel hold the
  accumulator always finishes second, so no test can catch a mutant that
  skips the wait for the column input.

## RTL freeze

The RTL of both levels is frozen at commit b17368d, where `HTAPS` was set
to 4. The first full pass through scan, clock trees, routing and sign-off
called for no RTL change: its misses are in the floorplan and the back end.
A later RTL change needs a reason from a report, a review or a failing test,
and the coverage check of both benches runs in CI from the freeze on.

One change has been made since. The workload's largest line spacing was 513
cycles against the locked goal of 512, because a line ended with the last
column that its last pixel reads. The tile now holds each line's last pixel
until the line's column 511 has been taken (commit 9aa97bc, record:
`runs/line_cycles.rst`).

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
| `make check-scan-top`, `make check-idle-power`, `make check-flat-timing` | the project's own checks on the final netlists (`scripts/checks.mk`) |
| `make top-fit-layer-rc` | fits each routing layer's capacitance to the routed top's extraction; `set_top_layers` in `flow/top/setup.tcl` holds the figures |
| `signoff run signoff/rsmp_tile.toml` | the sign-off of a level (the same for `rsmp_top`) |

A stage is redone when the content of its inputs changes, not their dates.
`build/` is not committed.

## Hand-off views

`make handoff` writes the views that chip integration reads, for both levels, from each level's final database (`6_final.odb`) and its final parasitics. It rebuilds no stage of the flow, and `make signoff` ends with it. The GDS, the tile's LEF and the tile's Liberty are the files that sign-off and the top's build read, linked into place. The views are not committed.

| View | File under `build/handoff/` | Target |
|---|---|---|
| layout | `rsmp_tile/rsmp_tile.gds`, `rsmp_top/rsmp_top.gds` | `handoff-tile`, `handoff-top` |
| abstract | `rsmp_tile/rsmp_tile.lef`, `rsmp_top/rsmp_top.lef` | `handoff-tile`, `handoff-top` |
| timing model at the slow, typical and fast corners | `rsmp_tile/rsmp_tile_{slow,typ,fast}.lib`, `rsmp_top/rsmp_top_{slow,typ,fast}.lib` | `handoff-tile`, `handoff-top` |
| netlist | `rsmp_tile/rsmp_tile.v`, `rsmp_top/rsmp_top.v` | `handoff-tile`, `handoff-top` |
| netlist with fillers and supplies | `rsmp_tile/rsmp_tile_physical.v`, `rsmp_top/rsmp_top_physical.v` | `handoff-tile`, `handoff-top` |
| parasitics at max and min RC | `rsmp_tile/rsmp_tile_{max,min}.spef`, `rsmp_top/rsmp_top_{max,min}.spef` | `handoff-tile`, `handoff-top` |
| constraints of the func and shift modes | `rsmp_tile/rsmp_tile_{func,shift}.sdc`, `rsmp_top/rsmp_top_{func,shift}.sdc` | `handoff-tile`, `handoff-top` |
| checks of the views | `logs/` | `handoff-check` |

Both abstracts block every layer that the level uses over the extent of its shapes and leave the pins open (`write_abstract_lef -bloat_occupied_layers`). The tile's extent is its whole outline. The top's stops 10.08 um short of its east edge and 10.335 um short of its north edge, where it has no shapes. The tile's supply pins are its Metal4 straps, and the top's are its TopMetal1 and TopMetal2 ring and straps.

Each timing model is written by `write_timing_model` in a session of its own with only that corner's libraries and parasitics loaded, because with several corners loaded every view gets the slow clock-to-output. The inputs carry no driving cell while a model is written, since the tool would count it into every arc. The test controls are left free, so the models keep the arcs of the scan ports. The top's typical model is timed on the nominal extraction (`6_final.spef`), which lies between the max and min RC files.

The logical netlist leaves out the fillers and keeps the ties and the antenna diodes, whose pins the SPEF names. The SDC of each mode is the project's own, read after the clock tree with both corners loaded and written out with every value resolved. Its port delays count from the register clock pin nearest the mean clock arrival (`-reference_pin`), so the clocks must be propagated. The bounds on the top's resets hold the slow corner's mean arrival.

The checks read every view back. The tile's models go through the top's netlist at each corner, the top's models are linked in a wrapper of one instance, and each SDC is read with its netlist and parasitics. A check fails on any warning, an unlinked instance, an unconstrained endpoint or a port without an arc (the constant outputs and unread inputs allowed in `signoff/rsmp_top.toml` aside), and on a fast model whose clock-to-output is not below the slow one. In the first run of `make handoff`, on the layout of run T6, the top's netlist with the tile's models read setup -0.368 ns at the slow corner and hold -0.145, -0.109 and -0.147 ns at the slow, typical and fast corners. The fast models' clock-to-output was 0.40 to 0.44 of the slow ones.

## Documents

- `doc/specification.rst`: the function, number formats, window rules,
  throughput, latency, clocking, resets and floorplan.
- `doc/interface.rst`: ports, registers, bus formats, reset behaviour and
  what happens where requests meet.
- `doc/clock_gating.rst`: the planned root clock gating, with its activity
  terms, hang-overs, reset, scan and SRAM clock rules and the idle estimate.
  It is not yet in the RTL or the layout.
- `doc/design_review.rst`: the review of the architecture and of the planned
  root clock gating, and where each finding is tested.
- `doc/integration.rst`: pin plan, clocks and insertion delays, resets, port
  budgets, latency, scan, supply and IR-drop share, and the hand-off views,
  for chip integration.
- `runs/`: the table of flow runs and a record of each run that decided
  something.
