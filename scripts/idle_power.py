#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import signal
import subprocess
import sys

import clock_tree
import gated_flops

KIT = "ihp-sg13g2/libs.ref"
TYPICAL = "typ_1p20V_25C"
CORNERS = {"slow": "slow_1p08V_125C", "typical": TYPICAL}
JUDGED = "slow"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
SCOPE = "rsmp_power_trace/bench/dut"
RUNS = [("idle", "idle_start_ns", "idle_end_ns"), ("workload", "full_load_start_ns", "full_load_end_ns")]
GROUPS = [("Clock", "clock network"), ("Sequential", "registers"), ("Combinational", "combinational")]
KINDS = ["internal", "switching", "leakage", "total"]
TOP_ROOTS = ["clk", "cfg_clk"]
TILE_ROOTS = ["clk"]
PARTS_TOLERANCE = 2e-6


class CheckError(Exception):
    pass


# each tool runs in its own process group, so that a time-out also ends the compilers that Verilator starts
def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise
    if process.returncode != 0:
        raise CheckError(f"{command[0]} failed, see {log}")
    return open(log).read()


def kit_path(*parts):
    return os.path.join(os.environ["PDK_ROOT"], KIT, *parts)


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def build_model(arguments, build):
    # The kit's Verilog cells never clock in Verilator, because their delayed nets are driven only by timing checks,
    # so the cells are written from the typical Liberty view instead. Only their functions are used.
    cells = os.path.join(build, "sg13g2_cells.v")
    typical = kit_path("sg13g2_stdcell/lib", f"sg13g2_stdcell_{TYPICAL}.lib")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {typical}; write_verilog -noattr {cells}"],
        os.path.join(build, "cells.log"), arguments.timeout)

    design = json.load(open("designs/rsmp_top.json"))
    bench = design["bench"]
    srams = [kit_path("sg13g2_sram/verilog", f"{name}.v") for name in SRAMS]
    srams += [kit_path("sg13g2_sram/verilog", name) for name in SRAM_CORES]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-O1",
               "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", "rsmp_power_trace",
               "-Mdir", os.path.join(build, "model")]
    command += [f"-I{directory}" for directory in bench.get("inc", [])]
    command += ["scripts/idle_power.sv", *bench["files"], arguments.top, arguments.tile, cells, *srams]
    run(command, os.path.join(build, "verilator.log"), arguments.timeout)
    return os.path.join(build, "model", "Vrsmp_power_trace")


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}


# Verilator counts T0 from time 0 however late the trace starts, while T1 and TC start with the trace, so the
# duration and T0 are cut back to the window and every net must then add up to it.
def cut_saif(path, start_ps, window_ps):
    text = open(path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if duration is None:
        raise CheckError(f"{path} has no DURATION")
    if int(duration.group(1)) != start_ps + window_ps:
        raise CheckError(f"{path} lasts {duration.group(1)} ps, not {start_ps + window_ps}")

    def cut(match):
        times = dict(re.findall(r"\((T0|T1|TX|TZ|TB|TC) (\d+)\)", match.group(0)))
        low = int(times["T0"]) - start_ps
        if low < 0 or low + int(times["T1"]) + int(times.get("TX", 0)) + int(times.get("TZ", 0)) != window_ps:
            raise CheckError(f"{path}: the times of '{match.group(0).strip()}' do not add up to the window")
        return match.group(0).replace(f"(T0 {times['T0']})", f"(T0 {low})")

    text, count = re.subn(r"\(T0 \d+\)[^\n]*", cut, text)
    text = text.replace(duration.group(0), f"(DURATION {window_ps})", 1)
    if count == 0:
        raise CheckError(f"{path} holds no net")
    window = path.replace(".saif", "_window.saif")
    with open(window, "w") as handle:
        handle.write(text)
    return window, count


def simulate(model, build, test, start_name, end_name, timeout):
    text = run([model, f"+test={test}"], os.path.join(build, f"{test}.log"), timeout)
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"the bench fails +test={test} on the netlist, see {build}/{test}.log")
    found = figures(text)
    if start_name not in found or end_name not in found:
        raise CheckError(f"+test={test} printed no FIGURE {start_name} and {end_name}")
    start = found[start_name]
    end = found[end_name]
    if end <= start:
        raise CheckError(f"+test={test}: empty window {start} to {end} ns")

    saif = os.path.join(build, f"{test}.saif")
    run([model, f"+test={test}", f"+trace_file={saif}", f"+trace_from_ns={start}", f"+trace_to_ns={end}"],
        os.path.join(build, f"{test}_trace.log"), timeout)
    window, nets = cut_saif(saif, start * 1000, (end - start) * 1000)
    print(f"{test}: window {start} to {end} ns, {nets} nets traced")
    return window


# every flop of a tile whose clk pin is driven by a gate is behind that gate
def gated_share(arguments):
    drivers, flops, _ = gated_flops.read(arguments.tile)
    size = len(flops)
    own = sum(gated_flops.gated(clock, drivers) for _, clock in flops)
    print(f"{arguments.tile}: {own} of {size} flops behind clock gates")

    drivers, flops, tiles = gated_flops.read(arguments.top, [clock_tree.TILE])
    behind = sum(gated_flops.gated(clock, drivers) for _, clock in flops)
    total = len(flops)
    print(f"{arguments.top}: {behind} of {total} flops behind clock gates")
    for _, name, clock in tiles:
        inside = size if gated_flops.gated(clock, drivers) else own
        print(f"{arguments.top}: {name}: {inside} of {size} flops behind clock gates")
        behind += inside
        total += size
    if total == 0:
        raise CheckError("no flops found")
    return behind, total, len(tiles)


def clock_parts(arguments, build):
    top_parts, tiles, branches = clock_tree.classify(arguments.top, TOP_ROOTS)
    tile_parts, inner, tile_branches = clock_tree.classify(arguments.tile, TILE_ROOTS)
    if not tiles:
        raise CheckError(f"{arguments.top} holds no {clock_tree.TILE}")
    if inner or tile_branches:
        raise CheckError(f"{arguments.tile} holds a {clock_tree.TILE} or a root gate of its own")

    cells = {name: ("top", part) for name, part in top_parts.items()}
    for tile in tiles:
        cells.update({f"{tile}/{name}": (tile, part) for name, part in tile_parts.items()})
    levels = [("top", clock_tree.order(top_parts.values(), clock_tree.TOP_PARTS, branches))]
    levels += [(tile, clock_tree.order(tile_parts.values(), clock_tree.TILE_PARTS)) for tile in tiles]
    with open(os.path.join(build, "clock_cells.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in cells)
    return cells, levels


def read_power(build, corner, test, cells):
    report = json.load(open(os.path.join(build, f"{corner}_{test}_power.json")))
    groups = {group: {kind: float(report[group][kind]) for kind in KINDS} for group in ["Macro"] + [g for g, _ in GROUPS]}

    parts = collections.defaultdict(float)
    families = collections.defaultdict(float)
    found = 0
    # sta writes escaped names as they stand (u_tile0/g_tap\[0\]), which JSON does not allow, so the escapes go first
    text = open(os.path.join(build, f"{corner}_{test}_clock.json")).read()
    for entry in json.loads(re.sub(r'\\(?!["\\/bfnrtu])', "", text)):
        name = entry["name"]
        if name not in cells:
            raise CheckError(f"{corner} {test}: clock cell {name} was not asked for")
        level, part = cells[name]
        parts[(level, part)] += float(entry["total"])
        if part in ("trunk", "no load") or part.startswith("branch "):
            kind = "branches" if part.startswith("branch ") else part
            families[("top" if level == "top" else "tile", kind, clock_tree.family(name.split("/")[-1]))] += \
                float(entry["total"])
        found += 1
    if found != len(cells):
        raise CheckError(f"{corner} {test}: power of {found} of {len(cells)} clock cells reported")
    return groups, parts, families


def power_corner(arguments, build, corner, windows, spef, cells):
    liberty = [kit_path("sg13g2_stdcell/lib", f"sg13g2_stdcell_{CORNERS[corner]}.lib")]
    sram_views = {}
    for name in SRAMS:
        path = kit_path("sg13g2_sram/lib", f"{name}_{CORNERS[corner]}.lib")
        sram_views[name] = CORNERS[corner]
        if not os.path.isfile(path):
            path = kit_path("sg13g2_sram/lib", f"{name}_{TYPICAL}.lib")
            sram_views[name] = TYPICAL
        liberty.append(path)
    for path in liberty:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    spef_top, spef_tile = spef.get(corner, ("", ""))
    environment = dict(os.environ, LIBERTY=" ".join(liberty), NETLISTS=f"{arguments.top} {arguments.tile}",
                       SPEF_TOP=spef_top, SPEF_TILE=spef_tile, SCOPE=SCOPE, CORNER=corner,
                       SDC="constraints/rsmp_top.func.sdc", SAIF_IDLE=windows["idle"], SAIF_LOAD=windows["workload"],
                       CLOCK_CELLS=os.path.join(build, "clock_cells.txt"), REPORTS=build)
    log = os.path.join(build, f"{corner}_power.log")
    text = run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                "scripts/idle_power.tcl"], log, arguments.timeout, environment)
    if re.search(r"^Error", text, re.M):
        raise CheckError(f"sta reported an error, see {log}")
    if f"clock cells: {len(cells)} of {len(cells)} found" not in text:
        raise CheckError(f"sta did not find every clock cell, see {log}")
    annotations = re.findall(r"^activity (\w+):\nsaif +(\d+)\nunannotated +(\d+)$", text, re.M)
    if len(annotations) != 2:
        raise CheckError(f"no activity annotation reported, see {log}")
    for test, annotated, missing in annotations:
        coverage = 100.0 * int(annotated) / max(1, int(annotated) + int(missing))
        print(f"{corner} {test}: activity of {annotated} pins annotated, {missing} without ({coverage:.1f}%)")
        if coverage < 95.0:
            raise CheckError(f"the trace of +test={test} covers only {coverage:.1f}% of the pins")

    results = {test: read_power(build, corner, test, cells) for test in ("idle", "workload")}
    estimate = any(view != CORNERS[corner] for view in sram_views.values())
    return results, estimate


def print_corner(corner, results, estimate, cells, levels):
    print(f"{corner} corner, standard cells and SRAM macros (mW)")
    print(f"  {'group':<22}{'run':<10}" + "".join(f"{kind:>10}" for kind in KINDS))
    totals = {}
    for test in ("idle", "workload"):
        groups = results[test][0]
        standard = {kind: sum(groups[group][kind] for group, _ in GROUPS) for kind in KINDS}
        totals[test] = standard["total"]
        rows = [(label, groups[group]) for group, label in GROUPS] + [("standard cells", standard)]
        rows.append(("SRAM macros (estimate)" if estimate else "SRAM macros", groups["Macro"]))
        for label, values in rows:
            print(f"  {label:<22}{test:<10}" + "".join(f"{values[kind] * 1e3:10.3f}" for kind in KINDS))

    print(f"{corner} corner, clock network by part (mW)")
    print(f"  {'level':<10}{'part':<18}{'cells':>7}{'idle':>10}{'workload':>10}")
    counts = collections.Counter(cells.values())
    for level, names in levels:
        for part in names:
            idle = results["idle"][1].get((level, part), 0.0)
            load = results["workload"][1].get((level, part), 0.0)
            print(f"  {level:<10}{part:<18}{counts[(level, part)]:>7}{milliwatts(idle):>10}{milliwatts(load):>10}")

    # The enable registers of the root gates are in the register group, so they are left out of the sum. A sum short
    # of the clock group means a clock cell outside every part.
    for test in ("idle", "workload"):
        parts = sum(value for (_, part), value in results[test][1].items() if part not in clock_tree.REGISTER_PARTS)
        group = results[test][0]["Clock"]["total"]
        print(f"{corner} {test}: clock parts add up to {parts * 1e3:.3f} mW, the clock group is {group * 1e3:.3f} mW")
        if abs(parts - group) > PARTS_TOLERANCE:
            raise CheckError(f"{corner} {test}: the clock parts miss {(group - parts) * 1e3:.3f} mW of the clock group")

    print(f"{corner} corner, above the leaf gates by cell name (mW, idle, all tiles together)")
    families = results["idle"][2]
    for (level, part, family), value in sorted(families.items(), key=lambda item: -item[1]):
        print(f"  {level:<6}{part:<10}{family:<34}{milliwatts(value)}")
    return totals


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle run against the workload")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--gated-minimum", type=float, default=95.0)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--spef", nargs=3, action="append", default=[], metavar=("CORNER", "TOP", "TILE"))
    arguments = parser.parse_args()
    status = 0

    try:
        for path in (arguments.top, arguments.tile):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        for name in os.listdir(build):
            if name.endswith((".saif", ".json", ".log", ".txt")):
                os.remove(os.path.join(build, name))
        cells, levels = clock_parts(arguments, build)
        behind, total, copies = gated_share(arguments)
    except (CheckError, clock_tree.ClockError, OSError, RecursionError) as error:
        print(f"FAIL gated_flops: {error}")
        print(f"FAIL idle_power: {error}")
        return 1
    share = 100.0 * behind / total
    verdict = "PASS" if share >= arguments.gated_minimum else "FAIL"
    status |= verdict != "PASS"
    print(f"{verdict} gated_flops: {behind} of {total} flops ({share:.1f}%) behind clock gates, "
          f"{copies} tile copies, at least {arguments.gated_minimum:g}%")

    try:
        spef = {corner: (top, tile) for corner, top, tile in arguments.spef}
        unknown = set(spef) - set(CORNERS)
        if unknown:
            raise CheckError(f"no corner {', '.join(sorted(unknown))}")
        if spef and set(spef) != set(CORNERS):
            raise CheckError(f"SPEF must be given for every corner ({', '.join(CORNERS)}) or for none")
        for path in [path for pair in spef.values() for path in pair]:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        model = build_model(arguments, build)
        windows = {test: simulate(model, build, test, start, end, arguments.timeout) for test, start, end in RUNS}
        shares = {}
        summary = {}
        for corner in CORNERS:
            results, estimate = power_corner(arguments, build, corner, windows, spef, cells)
            totals = print_corner(corner, results, estimate, cells, levels)
            if totals["workload"] <= 0:
                raise CheckError(f"no full-load power at the {corner} corner")
            shares[corner] = (totals["idle"], totals["workload"], 100.0 * totals["idle"] / totals["workload"])
            summary[corner] = {test: {"groups": results[test][0],
                                      "parts": {f"{level} {part}": value for (level, part), value in results[test][1].items()}}
                               for test in results}
            summary[corner]["sram_estimate"] = estimate
        with open(os.path.join(build, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
    except subprocess.TimeoutExpired as error:
        print(f"FAIL idle_power: time-out after {error.timeout:.0f} s in {error.cmd[0]}")
        return 1
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL idle_power: {error}")
        return 1

    for corner, (idle, load, share) in shares.items():
        if corner == JUDGED:
            verdict = "PASS" if share <= arguments.limit else "FAIL"
            status |= verdict != "PASS"
        else:
            verdict = "INFO"
        print(f"{verdict} idle_power {corner}: idle {idle * 1e3:.3f} mW is {share:.1f}% of full load "
              f"{load * 1e3:.3f} mW (limit {arguments.limit:g}% at the {JUDGED} corner)")
    return status


if __name__ == "__main__":
    sys.exit(main())
