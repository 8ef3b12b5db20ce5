# compass-rsmp

compass-rsmp is the reference resampler of an inspection front-end ASIC. It
shifts the rendered reference image of one 1,920-pixel sensor line by the
measured sub-pixel misalignment, with a vertical and a horizontal filter at
sixteen phases, so that the comparator sees reference and sensor on the same
grid. It is one hard macro on IHP SG13G2 at 115 MHz: four identical hardened
tiles (`rsmp_tile`), nine SRAM macros and the top-level logic (`rsmp_top`).

The design is **not signed off**. The RTL of both levels is complete at full
size and passes its testbenches with full coverage. The top holds root clock
gates: twelve gates at the head of its clock branches (each tile, each
feeder with its SRAMs, the feed, the offsets, the interpolator and the pixel
lanes), which stop those branches between swaths. The layout with them (run
T11, on the tile of S5) is routed and has been through a whole sign-off
(S13): it meets setup, hold, slew, capacitance, DRC, LVS, IR drop and
gate-level simulation, and fails one item, the clock arrival of one port
register, 0.559 ns after the mean against 0.5 ns at the slow corner. The
top's mutant check stands as a tool item, because five of its thirty drawn
mutants only move the edges of a root gate, which no port shows and `make
check-root-gates` catches. S13 ended **SIGNOFF FAIL** on the skew, which
then entered `signoff/pending` beside the mutant item (a run of the clocks
check alone now reports it open), so the top is not signed off. The tile
gives **SIGNOFF PASS** (S5, and again in the clean run C3 on its own
rebuilt tile). See Status.

![routed top](doc/images/rsmp_top_final.png)

The picture is `build/top/rsmp_top_final.png` of run T11, drawn by `make top-gds` (`flow/top/image.tcl`) without the power grid and the fillers.

## Targets and results

Figures are from the runs named in `runs/` (runs/runs.rst gives each run's
commit). The top's figures are from the layout of run T11 and its sign-off
S13 (commit 170e49b's flow and testbench), the tile's from run S5.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup | 8.6956 ns (115 MHz) at 1.08 V, 125 C, 5% OCV, 260 ps uncertainty | tile +0.184 ns; top +0.019 ns, routed and extracted at max RC; flat across both levels +0.019 ns (T11, `make check-flat-timing`) | S5, S13 | met |
| hold | 50 ps uncertainty, slow and fast corners | tile +0.033 ns (fast); top +0.068 ns slow, +0.034 ns typical, +0.002 ns fast; flat +0.068 ns slow and +0.002 ns fast (T11) | S5, S13 | met |
| register clock | 57.5 MHz, divided from clk, synchronous | `cfg_clk` 17.3912 ns, timed with `clk` as one pair | SDC | met in constraints |
| scan shift | 25 MHz | shift-mode SDC at 40 ns on both clocks; sign-off times shift at every corner | S5, S13 | met |
| port budgets | reference 3.5 ns, offsets 4.7 ns, AXI4-Lite 8.7 ns, pixels 3.9 ns | as required, from the mean clock arrival at the port registers; port registers within 0.5 ns of that mean: 1 of 187 over at the slow corner (0.559 ns, `u_feed.u_feeder3.next_rule[6]` clocked late), 0.321 ns at the typical corner and 0.190 ns at the fast one | S13 | constraints met; port-register skew missed at the slow corner by one register, listed |
| clock slew | 150 ps at the typical corner (sign-off's bar) | 110 ps at the worst register clock pin | S13 | met |
| modes | func and shift, full scan, clock gating at two levels | two SDCs per level; every flop a scan flop; all 11 chains of the top (its own three and the tiles' eight) shift intact on the final netlists (`make check-scan-top`) | T11, own checks | met |
| flops behind clock gates | at least 95% | 99.6% of 18,792 flops in the final netlists of four tiles and the top, counting root and leaf gates (`make check-idle-power`) | T11, own checks | met |
| idle power | at most 15% of full load (standard cells), slow corner | 3.1% (2.432 of 77.607 mW) at the slow corner on the final netlists with max-RC parasitics, 2.9% at the typical corner (`make check-idle-power`); the clock network draws 1.98 mW at idle against 19.38 mW in T10, which had no root gates | T11, own checks | met |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.033%, top 0.092% (top: supplies ideal at the TopMetal2 pins) | S5, S13 | met |
| outline | about 2:1, tiles south, SRAMs north; die area goals of the floorplan | top 3,420 x 1,798 um (1.90:1, 6,149,160 um2 against 6,150,000); tile 772.32 x 950.46 um (734,059 um2 against 734,100); floorplan check passes | S5, S13 | met |
| tile utilization | 58% at the start of placement | 58.2% (70.3% with the tree, repairs and ties in S5) | P6, S5 | met |
| channels | plain channels at most 30 um | 29.76 um | P7 | met |
| pins | west interfaces, lanes under their tiles, clock between tiles 1 and 2 | floorplan check passes | P7 | met |
| layers | tiles Metal1 to Metal4; top Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | as required; routing check passes at both levels | S5, S13 | met |
| DRC and LVS | the kit's decks, no waiver | both pass at both levels, 0 router violations; the top's density was not checked by sign-off | S5, S13 | met |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, unreachable code excluded with reasons | S5, S13 | met, in CI |
| TopMetal2 wide-line spacing | 5 um beside lines wider than 5 um over 50 um | 5.000 um closest | T11 | met |
| latency | issue to output at most 11 cycles | 7 to the tile pin (tile bench `test=latency`), plus the top's pin register | S5 | met |
| throughput | one 1,920-pixel line every 512 cycles at slopes within 1/32 | every line spacing 512 in the top workload (`bench_line_cycles` 512); every tile line within 1/32 in 512 (tile bench) | S5, S13 | met |
| size | about 78,000 placed cells (17,000 a tile, 10,000 top) | routed 28,890 a tile and 21,645 at the top, diodes and ties included (137,205 in all); by class in `runs/cell_classes.rst` | S5, T11 | planned size corrected in the specification |

## Status

Both levels' RTL is complete at full size, `HTAPS` is 4, and both benches
pass with full coverage under `signoff run --only
lock,design,bench,coverage,mutants`, which CI runs. The tile's mutants pass
(26 of 30); the top's stand at 23 of 30 against 26 and are listed as a tool
item (below).

Landed in this pass:

- the ECO rounds after routing were made to converge on the root-gated top.
  Routing the changed nets into the finished wires stalled in the strip
  between the tiles and the SRAMs, so the first round now routes the whole
  design again from fresh global routes (31 minutes of detailed routing),
  and a later round that still has a violation after eight iterations does
  the same (`flow/top/eco_route.tcl`). The extraction is read with nets
  renamed apart from instances of the same name, which had cost 250 nets
  their parasitics (`flow/top/spef_names.tcl`), and every round may buffer;
- the clock round delays early port registers by clock net, at a measured
  0.14 ns a stage, and buffers SRAM inputs and register clock nets with
  too much slew; an electrical round after it sizes or buffers the drivers
  of nets left over the slew or capacitance limit, since every round's
  `repair_design` stops at one net (RSZ-0074);
- the gating test no longer checks outputs during its two shift edges, and
  both resets follow the shift: with scan flops the outputs carry shifted
  data then, which failed gate-level simulation from placement on. The
  interface document says so;
- run T11 finished: routed with no violation, setup +0.019 ns, hold
  +0.068 ns slow and +0.002 ns fast, and a whole sign-off (S13) that fails
  only the port-register skew of one register at the slow corner, with
  the flat timing, scan shift, floorplan and TopMetal2 checks passing on
  the new layout (`runs/top_clock_tree.rst`, sections ECO rounds routed
  afresh and Sign-off of T11);
- the top's mutant check was run again with `signoff` 1.6d and gives the
  same 23 of 30 (`runs/root_gating.rst`).

Open:

- port-register skew at the slow corner: `u_feed.u_feeder3.next_rule[6]`
  is clocked 0.559 ns after the mean against 0.5 ns (S13). The clock round
  found it within its allowance before its own edits, and no round after it
  judges the port registers; the row in `signoff/pending` gives the history;
- the top's mutant check: `signoff/pending` holds it with a reason that
  starts with `tool:`. The mutant runs simulate Yosys's flat netlist of the
  RTL without assertions and judge only the ports, and five survivors only
  move a root gate's edges; `make check-root-gates` stands in and catches
  all five. Assertions bound into the RTL were tried and do not reach those
  runs, and raising the configuration's `patience` does not lengthen the
  20 s limit of each equivalence proof (`runs/root_gating.rst`);
- release 1.0 is not made. A `make signoff` from a clean checkout (run C3,
  started on commit ddc3cf3 and moved forward to bd5072a before the stages
  that the later commits change, 4 threads) ran in 4 h 25 min. It rebuilt
  and signed off the tile (SIGNOFF PASS, 29 passed, the lock compared) and
  laid out the top on that tile without the electrical round and with the
  earlier gating test. The top's sign-off failed gate-level simulation
  (the shift step, since fixed), setup by 0.017 ns and hold by 0.001 ns at
  the slow corner, 325 fF on one net, the skew of the same feeder 3
  register (0.637 ns) and the record check against T10's figures, and
  make stopped there, before the own checks and the hand-off views;
- T11 was laid out on the tile of S5, which make does not rebuild exactly
  (see the weaknesses).

Weaknesses found and not yet resolved:

- A vertical drift of `dy` that raises `Dmax` faster than the writer's lead
  over the read rule holds a line back until the next input line arrives, so
  line spacings then exceed 512 cycles. The eight-line store cannot hide it.
- The top bench cannot see whether a read takes the write-through, so only
  the coverage data show that `test=write_through` takes it.
- The balance of the top's branches takes the latest branch as its target,
  not the latest tile feed, so tiles 0 and 3, 1.2 mm from the root gates,
  are clocked about 0.44 ns after the mean at the tree stage of T11.
- The feed root's terms form one OR across the four lane stages, 2.4 mm
  apart, and reach its enable register in a single cycle; at detailed route
  of T11 that path missed setup by 0.762 ns, which the ECO rounds repaired.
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
  wiring, and routing changes into its finished wires stalls, so the ECO
  rounds route afresh there (31 minutes a time). Global-route adjustments
  of 0.65, 0.5 and 0.15 routed the design afresh in 10.6 minutes with 10%
  more wire in one experiment, whose timing was not extracted.
- The tile of S5, which T11 uses, is not what make rebuilds: the clean runs
  C2 and C3 rebuilt a tile with setup +0.157 ns against +0.184 ns (one
  mirrored cell differs after the tree stage, whose log in the S5 build has
  no thread-count line). Both tiles sign off.
- The synthesis script's mapping ignores the delay target that Yosys passes
  to ABC (`map -B 0.9` without `-D`), so depth is not traded for area even
  where a path is long. It is unchanged, because the tile and the top both
  meet timing with it.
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
is rebuilt (`runs/root_gating.rst`).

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
the default of 4 rebuilds every stage from synthesis.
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

The checks read every view back. The tile's models go through the top's netlist at each corner, the top's models are linked in a wrapper of one instance, and each SDC is read with its netlist and parasitics. A check fails on any warning, an unlinked instance, an unconstrained endpoint or a port without an arc (the constant outputs and unread inputs allowed in `signoff/rsmp_top.toml` aside), and on a fast model whose clock-to-output is not below the slow one. In `make handoff` on the layout of run T10, the top's netlist with the tile's models read setup +0.060 ns at the slow corner and hold +0.073, +0.040 and +0.008 ns at the slow, typical and fast corners, as sign-off S9 did.

## Documents

- `doc/specification.rst`: the function, number formats, window rules,
  throughput, latency, clocking, resets and floorplan.
- `doc/interface.rst`: ports, registers, bus formats, reset behaviour and
  what happens where requests meet.
- `doc/clock_gating.rst`: the root clock gating, with its activity terms,
  hang-overs, reset, scan and SRAM clock rules and the idle estimate. It is
  in the RTL and in the layout of run T11.
- `doc/design_review.rst`: the review of the architecture and of the planned
  root clock gating, and where each finding is tested.
- `doc/integration.rst`: pin plan, clocks and insertion delays, resets, port
  budgets, latency, scan, supply and IR-drop share, and the hand-off views,
  for chip integration.
- `runs/`: the table of flow runs and a record of each run that decided
  something.
