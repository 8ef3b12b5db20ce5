# compass-rsmp

compass-rsmp is the reference resampler of an inspection front-end ASIC. It
shifts the rendered reference image of one 1,920-pixel sensor line by the
measured sub-pixel misalignment, with a vertical and a horizontal filter at
sixteen phases, so that the comparator sees reference and sensor on the same
grid. It is one hard macro on IHP SG13G2 at 115 MHz: four identical hardened
tiles (`rsmp_tile`), nine SRAM macros and the top-level logic (`rsmp_top`).

Release 1.0 is commit 9543c66, built by one `make signoff` from a clean
checkout at 8 threads (run T12, 2 h 40 min). The tile is **signed off**:
SIGNOFF PASS in that run (S15) and again under `signoff run --release`.
The top is **not signed off**. Its layout meets hold, the port-register
skew, slew, capacitance, DRC, LVS, IR drop and gate-level simulation, and
misses setup by 0.101 ns at the slow corner on two endpoints of the
interpolator's edge slope. With that miss and the tool item of its mutant
check in `signoff/pending`, its sign-off gives **SIGNOFF OPEN** (S17);
`signoff run --release`, which allows nothing open, gives SIGNOFF FAIL. The
top holds twelve root clock gates, at the head of its clock branches (each
tile, each feeder with its SRAMs, the feed, the offsets, the interpolator
and the pixel lanes), which stop those branches between swaths: idle power
is 3.7% of full load at the slow corner. See Release 1.0 and Status.

![routed top](doc/images/rsmp_top_final.png)

The picture is `build/top/rsmp_top_final.png` of run T12, drawn by
`flow/top/image.tcl` (`make top-gds`) without the power grid and the
fillers. `doc/images/rsmp_top_band.png`, from the same script, is a close
view of the band around the root gates.

## Targets and results

Figures are from the runs named in `runs/` (runs/runs.rst gives each run's
commit). Both levels' figures are from release run T12 (commit 9543c66):
the tile's from its sign-off S15, the top's from its sign-off S16 and S17
and the project's own checks in the same run.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup | 8.6956 ns (115 MHz) at 1.08 V, 125 C, 5% OCV, 260 ps uncertainty | tile +0.184 ns; top -0.101 ns (2 of 8,530 endpoints, the interpolator's edge slope, TNS -0.142 ns), routed and extracted at max RC; flat across both levels -0.101 ns (`make check-flat-timing`) | S15, S16 | tile met; top missed by 0.101 ns, listed |
| hold | 50 ps uncertainty, slow and fast corners | tile +0.033 ns (fast); top +0.029 ns slow, +0.027 ns typical, +0.019 ns fast; flat +0.029 ns slow and +0.019 ns fast | S15, S16 | met |
| register clock | 57.5 MHz, divided from clk, synchronous | `cfg_clk` 17.3912 ns, timed with `clk` as one pair | SDC | met in constraints |
| scan shift | 25 MHz | shift-mode SDC at 40 ns on both clocks; sign-off times shift at every corner (setup +11.445 ns, hold +0.026 ns) | S15, S16 | met |
| port budgets | reference 3.5 ns, offsets 4.7 ns, AXI4-Lite 8.7 ns, pixels 3.9 ns | as required, from the mean clock arrival at the port registers; port registers within 0.5 ns of that mean: 0.477 ns at the slow corner (185 registers on `clk`), 0.269 ns typical, 0.173 ns fast; 0.042 ns on `cfg_clk` | S16 | met |
| clock slew | 150 ps at the typical corner (sign-off's bar) | tile 143 ps, top 86 ps at the worst register clock pin | S15, S16 | met |
| modes | func and shift, full scan, clock gating at two levels | two SDCs per level; every flop a scan flop; all 11 chains of the top (its own three and the tiles' eight) shift intact on the final netlists (`make check-scan-top`) | T12, own checks | met |
| flops behind clock gates | at least 95% | 99.5% of 18,810 flops in the final netlists of four tiles and the top, counting root and leaf gates (`make check-idle-power`) | T12, own checks | met |
| idle power | at most 15% of full load (standard cells), slow corner | 3.7% (2.911 of 78.208 mW) at the slow corner on the final netlists with max-RC parasitics, 3.5% at the typical corner (`make check-idle-power`); the clock network draws 2.39 mW at idle, against 19.38 mW in T10, which had no root gates | T12, own checks | met |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.033%, top 0.092% (top: supplies ideal at the TopMetal2 pins) | S15, S16 | met |
| outline | about 2:1, tiles south, SRAMs north; die area goals of the floorplan | top 3,420 x 1,798 um (1.90:1, 6,149,160 um2 against 6,150,000); tile 772.32 x 950.46 um (734,059 um2 against 734,100); floorplan check passes on T12's final database | S15, S16 | met |
| tile utilization | 58% at the start of placement | 58.2% (70.3% with the tree, repairs and ties in S5) | P6, S5 | met |
| channels | plain channels at most 30 um | 29.76 um | P7 | met |
| pins | west interfaces, lanes under their tiles, clock between tiles 1 and 2 | floorplan check passes | T12 | met |
| layers | tiles Metal1 to Metal4; top Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required; routing check passes at both levels | S15, S16 | met |
| DRC and LVS | the kit's decks, no waiver | both pass at both levels, 0 router violations; the top's density was not checked by sign-off | S15, S16 | met |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, unreachable code excluded with reasons | S15, S16 | met, in CI |
| TopMetal2 wide-line spacing | 5 um beside lines wider than 5 um over 50 um | 5.000 um closest on T12's final database | T12 | met |
| latency | issue to output at most 11 cycles | 7 to the tile pin (tile bench `test=latency`), plus the top's pin register | S15 | met |
| throughput | one 1,920-pixel line every 512 cycles at slopes within 1/32 | every line spacing 512 in the top workload (`bench_line_cycles` 512); every tile line within 1/32 in 512 (tile bench) | S15, S16 | met |
| size | about 78,000 placed cells (17,000 a tile, 10,000 top) | 28,890 a tile and 21,608 at the top, diodes and ties included (137,168 in all); by class for T11 in `runs/cell_classes.rst` | S15, S16 | planned size corrected in the specification |

## Release 1.0

Release 1.0 is commit 9543c66. Run T12 built it with `make -k signoff` from
a clean checkout of that commit, with `build/` linked to an empty folder and
the default of 8 threads, in 2 h 40 min (9,619 s). The `-k` lets the own
checks and the hand-off views run after a failing sign-off. The run took
both levels from the sources to GDS, through the top's ECO rounds, both
sign-off runs, the own checks and `make handoff`.

| Level | Sign-off in the run | With the pending list of the docs commit | `signoff run --release` |
|---|---|---|---|
| `rsmp_tile` | S15: SIGNOFF PASS, 29 passed, lock compared | the same | S18: SIGNOFF PASS, 29 passed |
| `rsmp_top` | S16: SIGNOFF FAIL (slack, clocks, record; mutants open) | S17: SIGNOFF OPEN, 28 passed; open: mutants, slack | S19: SIGNOFF FAIL: mutants, slack, clocks, record |

S16 failed three checks. Setup missed by 0.101 ns at the slow corner. The
release commit's pending list still held the port-skew row of T11, which
had nothing left to fail (0.477 ns against 0.5). The record check compared
the layout with T11's recorded figures. In the commit after it, the pending
list drops the port-skew row and holds the setup miss, and S17 (`signoff run
--record` on the same build) records T12's figures in `runs/signoff.csv`.
The release sign-off allows nothing open, so it fails the top on the two
pending items, and on the stale row and the record as in S16.

The open rows of `signoff/pending`:

- `rsmp_top:slack:setup/func/slow_1p08V_125C`: -0.101 ns, two endpoints of
  the interpolator's edge slope. Every ECO round's repair estimated the path
  met and each extraction put it back near -0.1 ns; a fifth round outside
  the flow routed to -0.111 ns.
- `rsmp_top:mutants:all`: a tool item; five survivors only move a root
  gate's edges, which no port shows, and `make check-root-gates` catches
  each of them.

The hand-off views of both levels were built by `make handoff` in the run
(section Hand-off views), and every check of the views passed. Building the
release again takes `git checkout 9543c66`, an empty `build/`, and `make -k
signoff`; `make handoff` alone rebuilds the views from an existing build.

## Status

Both levels' RTL is complete at full size, `HTAPS` is 4, and both benches
pass with full coverage under `signoff run --only
lock,design,bench,coverage,mutants`, which CI runs. The tile's mutants pass
(26 of 30); the top's stand at 23 of 30 against 26 and are listed as a tool
item.

Landed in this pass:

- each root gate's terms are registered by region in term registers, and
  the gate sees their OR with its hang-over counter. The enable is the same
  in every cycle (`make check-root-gates` gives the same edge and stop
  counts in all 12 runs) and the feed root's terms no longer cross the die
  in one cycle;
- the top's tree lays the tiles' lines of repeaters before the balance,
  whose target covers the latest tile, counts the registers at the scan
  outputs as port registers (T11's only skew miss was one of them), puts
  the trunk's balance stages in front of its register buffer only, and
  stops when a branch is left past its target;
- the routing stage repairs hold to 0 at global route and prints the port
  registers' and the tiles' arrivals there;
- runs T12a (a preview on the tile of S5) and T12 (the release) were laid
  out; the port-register skew is met in both at sign-off (0.461 and
  0.477 ns), and T12 misses setup by 0.101 ns;
- after the release, the clock round puts an early net's delay stages in
  front of its registers only, which on T12a's data kept every port
  register within 0.25 ns of the mean (`runs/top_clock_tree.rst`). Release
  1.0 does not contain it.

Open:

- the top's setup miss and its mutant item, as listed above;
- at global route of T12, 54 of the 185 port registers lay more than 0.4 ns
  from the mean, against none at the tree stage, so that bar for starting
  detailed routing was not met; the clock round brought them within
  -0.262 to +0.347 ns, and sign-off within 0.477 ns;
- tile 1's registers read 0.444 ns before the mean on the flow's last
  extraction of T12; flat timing across both levels meets hold.

Weaknesses found and not yet resolved:

- A vertical drift of `dy` that raises `Dmax` faster than the writer's lead
  over the read rule holds a line back until the next input line arrives, so
  line spacings then exceed 512 cycles. The eight-line store cannot hide it.
- The top bench cannot see whether a read takes the write-through, so only
  the coverage data show that `test=write_through` takes it.
- The port registers spread again between the tree stage and global
  route, because the mean clock arrival moves later by about 0.14 ns and
  their nets are routed on other layers than estimated: at the global route
  of T12, 54 of 185 lay more than 0.4 ns from the mean, against none at the
  tree stage. Only the clock round on extraction brings them back.
- The tile's tree stage does not repeat: the builds of T12b and T12, at 8
  threads from the same inputs, have identical databases up to scan
  insertion and differ from `5_2_cts` on (setup +0.157 against +0.184 ns
  at sign-off, the same two figures as C2 and S5). Both tiles signed off.
- Feeder 0's leaf-gate enable `control_active` stuck at 1 survives the
  top's control draw of mutants. It is equivalent in function: while the
  enable is low every bit of that bank already holds what it would load
  (`runs/root_gating.rst`), so only the power changes, and no test can
  catch it.
- The flow extracts once and scales only the capacitance for the slow
  corner, while sign-off extracts each corner itself. They agree on the
  mean clock arrival of T11 (4.189 ns) but put registers up to about
  0.18 ns apart, which is why the clock round now holds early registers to
  0.25 ns.
- Every ECO round's `repair_design` stops at the same net (RSZ-0074, a
  global route that reaches one of its two pins), and the timing repair's
  estimate of one net misses its driver's pin (EST-0026), so the repair
  read -1.2 ns on a path that extraction put at +0.019 ns. The electrical
  round after the clock round covers slew and capacitance in their place.
- The strip between the tiles and the SRAMs carries most of the top's
  wiring, and routing changes into its finished wires stalls, so the first
  ECO round routes the design afresh (31 minutes at 4 threads in T11). The
  stalled violations of T11 were Metal2 and Metal3 shorts among the
  interpolator's logic and its repair buffers, not clock or hold cells
  (`runs/top_clock_tree.rst`, section Causes read from T11's routed
  layout). Global-route adjustments of 0.65, 0.5 and 0.15 routed the
  design afresh in 10.6 minutes with 10% more wire in one experiment, whose
  timing was not extracted.
- The synthesis script's mapping ignores the delay target that Yosys passes
  to ABC (`map -B 0.9` without `-D`), so depth is not traded for area even
  where a path is long. It is unchanged. The tile meets timing with it, and
  the top's one setup miss is on the interpolator's edge slope.
- The fitted layer capacitance leaves a 22% rms error per net; the estimate
  is still not extraction.
- The tile's surviving mutants sit in logic that no legal parameter header
  reaches, and one in the release of a parameter slot that the last-pixel
  hold makes unobservable. The top's include a reset of `floor_end`, which is
  always loaded before it is read.

## RTL freeze

The RTL of both levels was frozen at commit b17368d, where `HTAPS` was set
to 4. Two changes have been made since, each from a report: the tile holds
each line's last pixel until the line's column 511 has been taken (the
workload's largest line spacing was 513 cycles against 512, commit 9aa97bc,
record `runs/line_cycles.rst`), and the interpolator's arithmetic has four
register stages (sign-off S4 missed setup by 0.368 ns on it, record
`runs/interp_pipeline.rst`). Both levels were rebuilt from them. A third
change adds the root clock gates at the top, from the idle-power report of
T10 (26.6% against 15%); the tile's RTL is unchanged by it, and only the top
is rebuilt (`runs/root_gating.rst`). A fourth splits each root gate's enable
register into term registers by region, from the routed setup report of
T11, where the feed root's terms missed by 0.762 ns across the die; the
enable is the same in every cycle (specification, section Clock gating).

## Using it

The tools are the ones on the IHP SG13G2 machine image: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
`signoff`, the machine's sign-off command, which the project needs and which
alone decides sign-off. The kit is read from `$PDK_ROOT/ihp-sg13g2` and the
platform views from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, both testbenches with mutants, the root gate check (`make check-root-gates`), model tests, the tile through global placement with the flow gate, the early sign-off of both levels and the floorplan check; ends with `N passed, N failed` |
| `make tile-place`, `make top-place` | a level through placement, one script per stage, each saving a database under `build/` |
| `make tile-abstract` | the placed tile's LEF and Liberty at each corner, under `build/tile/abstract`, for the top's early stages and CI |
| `make tile-gds`, `make top-gds` | a level through scan, clock tree, routing, fill and GDS (the top needs the routed tile) |
| `make signoff` | every level from the sources to GDS, both sign-off runs and the project's own checks |
| `make check-scan-top`, `make check-idle-power`, `make check-flat-timing` | the project's own checks on the final netlists (`scripts/checks.mk`) |
| `make top-fit-layer-rc` | fits each routing layer's capacitance to the routed top's extraction; `set_top_layers` in `flow/top/setup.tcl` holds the figures |
| `signoff run signoff/rsmp_tile.toml` | the sign-off of a level (the same for `rsmp_top`) |

A stage is redone when the content of its inputs changes, not their dates.
The stamps also hold the thread count, so a run with another `THREADS` than
the default of 8 rebuilds every stage from synthesis. Release 1.0 was built
with the default.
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

The checks read every view back. The tile's models go through the top's netlist at each corner, the top's models are linked in a wrapper of one instance, and each SDC is read with its netlist and parasitics. A check fails on any warning, an unlinked instance, an unconstrained endpoint or a port without an arc (the constant outputs and unread inputs allowed in `signoff/rsmp_top.toml` aside), and on a fast model whose clock-to-output is not below the slow one. In `make handoff` of release run T12, the top's netlist with the tile's models read setup -0.101 ns at the slow corner and hold +0.029, +0.027 and +0.019 ns at the slow, typical and fast corners, as sign-off S16 did, and the fast models' clock-to-output was 0.40 to 0.43 times the slow ones'.

## Documents

- `doc/specification.rst`: the function, number formats, window rules,
  throughput, latency, clocking, resets and floorplan.
- `doc/interface.rst`: ports, registers, bus formats, reset behaviour and
  what happens where requests meet.
- `doc/clock_gating.rst`: the root clock gating as planned, with its
  activity terms, hang-overs, reset, scan and SRAM clock rules and the idle
  estimate. It is in the RTL and in the layouts of runs T11 and T12.
- `doc/design_review.rst`: the review of the architecture and of the planned
  root clock gating, and where each finding is tested.
- `doc/integration.rst`: pin plan, clocks and insertion delays, resets, port
  budgets, latency, scan, supply and IR-drop share, and the hand-off views,
  for chip integration.
- `runs/`: the table of flow runs and a record of each run that decided
  something.
