# compass-rsmp

compass-rsmp is the reference resampler of an inspection front-end ASIC. It
shifts the rendered reference image of one 1,920-pixel sensor line by the
measured sub-pixel misalignment, with a vertical 6-tap and a horizontal 4-tap
filter at sixteen phases, so that the comparator sees reference and sensor on
the same grid. It is one hard macro on IHP SG13G2 at 115 MHz: four identical
hardened tiles (`rsmp_tile`), nine SRAM macros and the top-level logic
(`rsmp_top`), built by the project's own Yosys and OpenROAD scripts under make.

The current release is 1.5, commit 121e24e. Run T20 built it with one
`make -k signoff` from a fresh checkout at 8 threads, and a second build
beside it (T20r) gave the same files at every stage of both levels. The tile
is signed off, with SIGNOFF PASS in its sign-off S46 and under
`signoff run --release` (S48). The top is not signed off. Its sign-off S47
gives SIGNOFF OPEN on the mutant tool item alone, every other check passing,
and S49 under `--release` fails on that item alone. The
[release notes](runs/release_notes.rst) cover releases 1.0 to 1.5.

![routed top](doc/images/rsmp_top_final.png)

The routed top of T20r (T20's final database file for file), drawn by
`flow/top/image.tcl` (`make top-gds`) without the power grid and fillers.

## Targets and results

The figures are release 1.5's, from run T20 of commit 121e24e (the tile's
sign-off S46, the top's S47 and the own checks), until a later release
replaces them. The tile's layout in T20 is T19's file for file. Every run is
in the [table of runs](runs/runs.rst).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| setup | 8.6956 ns at 1.08 V, 125 C, 5% OCV, 260 ps uncertainty | tile +0.118 ns, top +0.068 ns (the offsets interpolator's edge gate enable), flat across both levels +0.068 ns | S46, S47, T20 | met |
| hold | 50 ps uncertainty, slow and fast corners | tile +0.047 ns (fast); top registers +0.020 / +0.018 / +0.020 ns and outputs +0.178 / +0.098 / +0.059 ns (slow / typical / fast, func; shift within 0.3 ps); flat +0.020 ns | S46, S47, T20 | met |
| register clock | 57.5 MHz, divided from `clk`, synchronous | `cfg_clk` 17.3912 ns, timed with `clk` as one pair | SDC | met |
| scan shift | 25 MHz | 40 ns on both clocks, timed at every corner | S46, S47 | met |
| port budgets | reference 3.5, offsets 4.7, AXI4-Lite 8.7, pixels 3.9 ns | as required, from the mean arrival at the port registers, which lie within 0.377 ns of it at slow (187 registers, limit 0.5, aim 0.4), 0.227 typical, 0.177 fast, 0.011 ns on `cfg_clk` | S47 | met |
| clock slew | 150 ps at the typical corner | tile 118 ps, top 116 ps | S46, S47 | met |
| modes | func and shift, full scan, clock gating | every functional flop scanned, all 11 chains intact, spare flops off them | T20 | met |
| gated flops | at least 95% | 99.5% of 19,194, spare flops included | T20 | met |
| idle power | at most 15% of full load | 3.9% (3.149 of 80.548 mW) slow, 3.7% typical | T20 | met |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.034%, top 0.079% (supplies ideal at the TopMetal2 pins) | S46, S47 | met |
| outline | about 2:1, tiles south, SRAMs north | top 3,420 x 1,798 um (1.90:1, 6,149,160 um2), tile 772.32 x 950.46 um (734,059 um2) | S46, S47 | met |
| tile utilization | 58% at the start of placement | 58.2% before the spare islands (`make check-floorplan-tile-placement`), 62.6% without and 63.7% with them once placed | T19, T20 | met |
| spare islands | reach 150 um (tile), 250 um (top) | tile 134.9 um (22 islands), top 216.7 um (37 islands), no cell north of the SRAMs | T20 | met |
| channels | at most 30 um | 29.76 um | P7 | met |
| pins, layers | pin sides; tile Metal1 to Metal4, top Metal1 to Metal5 with the grid on Metal5, TopMetal1, TopMetal2 | floorplan and routing checks pass | S46, S47, T20 | met |
| DRC, LVS | the kit's decks, no waiver | pass at both levels, 0 router violations | S46, S47 | met |
| parasitics | every loaded net extracted | both levels, no split net | S46, S47, T20 | met |
| antennas | the kit's rules | 0 nets at both levels; worst SRAM input pin 0.462 of a limit | S46, S47 | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | 5.000 um closest | T20 | met |
| coverage | 90% of lines and branches | 100% at both levels, unreachable code excluded with reasons | S46, S47 | met |
| mutants | 26 of 30 caught | tile passes, top 23 of 30 | S46, S47 | top open |
| latency | at most 11 cycles | 7 to the tile pin, plus the top's pin register | S46 | met |
| throughput | one line every 512 cycles at slopes within 1/32 | 512 cycles for every line of the top workload and the tile bench | S46, S47 | met |
| size | about 78,000 cells (17,000 a tile, 10,000 top) | 29,450 a tile, 22,861 top, spare cells included | S46, S47 | corrected in the specification |

<!-- release 1.6 -->

## Status

At release 1.5 (commit 121e24e, run T20) the tile is signed off and the top
is not. The top passes every check of its sign-off but the mutants, and every
one of the project's own checks passes. The RTL of both levels is complete at
full size and frozen (release notes, section RTL changes after the freeze).
Both benches pass with full coverage in CI, whose last recorded run, on a
clean clone of f735a61, passed its 12 steps in 15 min 21 s.

| Open item | Figure | Run |
|---|---|---|
| top mutants, a tool item in `signoff/pending` | 23 of 30 caught against 26; five survivors only move a root gate's edges, which no port shows, and `make check-root-gates` fails on each; two lie in logic that no legal input reaches | S47 |
| top flow gate on its placed database (`make ci-top`), kept out of CI | fails on `scan_out[3]` to `scan_out[10]`, which the scan stage stitches later | CI of 78c10cb |

Known weaknesses:

- A vertical drift of `dy` that raises `Dmax` faster than the writes stay ahead of the read rule holds a line back until the next input line arrives, so that line spacing exceeds 512 cycles.
- The top bench cannot see whether a read takes the write-through. Only coverage shows that `test=write_through` takes it.
- The event counts' clear decode runs into the saturating increment through 22 gates from a `cfg_clk` register, +2.765 ns at slow in T20.
- Seven of the top's 74 spare flops arrive more than 0.2 ns from their neighbours at slow in T20, up to +1.63 ns on island 28 (record Release 1.5).
- The flow repairs hold at the slow and fast corners only. The top's register hold at typical is +0.018 ns in T20.
- The interpolator's added root-gate terms are redundant at its hang-over of 4, and feeder 0's `control_active` stuck at 1 is an equivalent mutant (records Interpolator pipeline, Root clock gates in the RTL).
- The flow's port read-backs match sign-off exactly only at the judging corner (6.7 ps apart at fast setup in T16, with over 2.5 ns of slack).
- In the top's ECO rounds `repair_design` stops at one net (RSZ-0074) and one estimate misses its driver (EST-0026), and changes in the band's finished wiring stall, so the first round routes afresh (record Port-register branches of the top's clock tree).
- Synthesis maps without a delay target (`map -B 0.9` without `-D`). No top setup path comes within 0.5 ns of its budget by logic depth at placement.
- The fitted layer capacitance of the placement estimates leaves a 22% rms error per net.
- The tile's surviving mutants lie in logic that no legal parameter header reaches, one in a slot release that the last-pixel hold hides.

## Using it

The tools are those of the IHP SG13G2 machine image: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
z3, Python 3 with pytest, and `signoff`, the sign-off command, which the
project needs and which alone decides sign-off. Only its SIGNOFF PASS counts
as signed off. The kit is read from `$PDK_ROOT/ihp-sg13g2`, the platform views
from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `.ci/run` | the CI test command: installs what is missing, checks the tools, runs `make ci` |
| `make ci` | 12 steps: lock, both benches with coverage and mutants, root gates, model tests, four-state check, the placed tile's flow gate, early sign-off of both levels, floorplan checks, gated flops; ends with `N passed, N failed` |
| `make tile-place`, `make top-place` | a level through placement, one script and one database under `build/` a stage |
| `make tile-gds`, `make top-gds` | a level through scan, clock tree, routing, ECO stage, fill and GDS (the top needs the routed tile) |
| `make signoff` | both levels to GDS, both sign-off runs, the flow against sign-off (`make agreement`), `make checks`, `make handoff` and `make spares`; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make checks` | the project's own checks (`scripts/checks.mk`, record Own checks) |
| `make spares` | island lists, pictures and spare flop arrivals |
| `make check-spare-faults` | the reach check, flow gate and hand-off check on faulty tile copies, which each must fail |
| `make eco` | a metal-only ECO under `build/eco` on the top's final database: taps found by function, the edit on spare cells (`ECO_CHANGE`, default `eco/access_error`), the touched nets routed with every other wire held, fill, GDS |
| `make eco-signoff`, `eco-checks`, `eco-handoff`, `eco-report` | the ECO's sign-off (`ECO_CONFIG`, default `signoff/rsmp_top_eco.toml`, written with the change), own checks on the patched RTL (`ECO_PATCHES`, default `eco/access_error.patch eco/access_error_bench.patch`) and the changed top, hand-off views, and the report against the start |
| `signoff run signoff/rsmp_tile.toml` | the sign-off of one level (the same for `rsmp_top`) |

A stage is redone when the content of its inputs changes, not their dates.
The stamps hold the thread count, so another `THREADS` than the default of 8
rebuilds every stage. A release is built again from its commit, an empty
`build/` and `make -k signoff`.

## Hand-off views

`make handoff` writes the views for chip integration under `build/handoff/`
from each level's final database and parasitics, rebuilds no stage, and
checks what it wrote.

| View | Files of each level (`rsmp_tile/rsmp_tile*`, `rsmp_top/rsmp_top*`) |
|---|---|
| layout, abstract | `.gds`, `.lef` |
| timing models | `_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlists, logical and with fillers and supplies | `.v`, `_physical.v` |
| parasitics at max and min RC | `_max.spef`, `_min.spef` |
| constraints of each mode | `_func.sdc`, `_shift.sdc` |
| spare islands | `_spare_islands.csv` |

`handoff-tile` and `handoff-top` write the views, the island lists come
from `make spares`, and `handoff-check` reads each view back
(`build/handoff/logs/`). A check fails on any warning, an unlinked instance,
an unconstrained endpoint, a port without an arc beyond those that the
level's sign-off configuration allows, or a fast model whose clock-to-output
is not below the slow one. The integration manual (sections Views and
corners, Port budgets) describes the views. `make eco-handoff` writes the
changed top's views under `build/eco/handoff/` in the same way, without the
checks.

## Documents

- [Specification](doc/specification.rst): function, formats, throughput,
  latency, clocking, resets, floorplan and RTL freeze.
- [Interface](doc/interface.rst): ports, registers, bus formats, reset
  behaviour and the outcome where requests meet.
- [Root clock gating](doc/clock_gating.rst): gates, activity terms,
  hang-overs, scan and the idle estimate.
- [Design review](doc/design_review.rst): each review's findings, from the
  architecture to the access error change, with the test or run covering each.
- [Integration manual](doc/integration.rst): pins, clocks, resets, port
  budgets, scan, power, spare cells and views.
- [Release notes](runs/release_notes.rst): releases 1.0 to 1.5.
- [Runs](runs/runs.rst): the table of flow runs, with a record under `runs/`
  of each run that decided something.
