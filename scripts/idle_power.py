#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys

KIT = "ihp-sg13g2/libs.ref"
TYPICAL = "typ_1p20V_25C"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
SCOPE = "rsmp_power_trace/bench/dut"
RUNS = [("idle", "idle_start_ns", "idle_end_ns"), ("workload", "full_load_start_ns", "full_load_end_ns")]
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock"]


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


def build_model(arguments, build):
    # The kit's Verilog cells never clock in Verilator, because their delayed nets are driven only by timing checks,
    # so the cells are written from the typical Liberty view instead.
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
    command += ["scripts/idle_power.sv", *bench["files"], *arguments.netlist, cells, *srams]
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


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle run against the workload")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-tile", default="")
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()
    label = "idle_power"

    try:
        for path in arguments.netlist + [arguments.spef_top, arguments.spef_tile]:
            if path and not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        if bool(arguments.spef_top) != bool(arguments.spef_tile):
            raise CheckError("SPEF must be given for both levels or for neither")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        for name in os.listdir(build):
            if name.endswith((".saif", ".json", ".log")):
                os.remove(os.path.join(build, name))
        model = build_model(arguments, build)
        windows = {test: simulate(model, build, test, start, end, arguments.timeout) for test, start, end in RUNS}

        liberty = [kit_path("sg13g2_stdcell/lib", f"sg13g2_stdcell_{TYPICAL}.lib")]
        liberty += [kit_path("sg13g2_sram/lib", f"{name}_{TYPICAL}.lib") for name in SRAMS]
        environment = dict(os.environ, LIBERTY=" ".join(liberty), NETLISTS=" ".join(arguments.netlist),
                           SPEF_TOP=arguments.spef_top, SPEF_TILE=arguments.spef_tile, SCOPE=SCOPE,
                           SDC="constraints/rsmp_top.func.sdc", SAIF_IDLE=windows["idle"],
                           SAIF_LOAD=windows["workload"], REPORTS=build)
        text = run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                    "scripts/idle_power.tcl"], os.path.join(build, "power.log"), arguments.timeout, environment)
        if re.search(r"^Error", text, re.M):
            raise CheckError(f"sta reported an error, see {build}/power.log")
        for test, annotated, missing in re.findall(r"^activity (\w+):\nsaif +(\d+)\nunannotated +(\d+)$", text, re.M):
            coverage = 100.0 * int(annotated) / max(1, int(annotated) + int(missing))
            print(f"{test}: activity of {annotated} pins annotated, {missing} without ({coverage:.1f}%)")
            if coverage < 95.0:
                raise CheckError(f"the trace of +test={test} covers only {coverage:.1f}% of the pins")
        if len(re.findall(r"^activity \w+:\nsaif", text, re.M)) != 2:
            raise CheckError(f"no activity annotation reported, see {build}/power.log")

        power = {}
        for test in ("idle", "workload"):
            report = json.load(open(os.path.join(build, f"{test}_power.json")))
            power[test] = sum(float(report[group]["total"]) for group in STANDARD_GROUPS)
            macro = float(report["Macro"]["total"])
            print(f"{test}: standard cells {power[test] * 1e3:.3f} mW, SRAM macros {macro * 1e3:.3f} mW (excluded)")
        if power["workload"] <= 0:
            raise CheckError("no full-load power")
        share = 100.0 * power["idle"] / power["workload"]
    except subprocess.TimeoutExpired as error:
        print(f"FAIL {label}: time-out after {error.timeout:.0f} s in {error.cmd[0]}")
        return 1
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} {label}: idle {power['idle'] * 1e3:.3f} mW is {share:.1f}% of full load "
          f"{power['workload'] * 1e3:.3f} mW (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
