#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = cells[match.group(1)] = {"area": 0.0, "flop": False, "gate": False, "inputs": [], "outputs": {}}
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'area\s*:\s*([\d.eE+-]+)', line)
        if match:
            cell["area"] = float(match.group(1))
        if re.match(r'ff\s*\(', line):
            cell["flop"] = True
        if re.match(r'clock_gating_integrated_cell\s*:', line):
            cell["gate"] = True
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == "output":
                cell["outputs"][pin] = None
            else:
                cell["inputs"].append(pin)
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin in cell["outputs"]:
            cell["outputs"][pin] = match.group(1).strip()

    # a buffer drives every output with its one input, a tie with a constant
    for cell in cells.values():
        functions = set(cell["outputs"].values())
        if cell["gate"]:
            cell["kind"] = "clock gate"
        elif functions and not cell["inputs"] and functions <= {"0", "1"}:
            cell["kind"] = "tie"
        elif len(cell["inputs"]) == 1 and functions == set(cell["inputs"]):
            cell["kind"] = "buffer"
        else:
            cell["kind"] = "logic"
    return cells


def read_netlist(path):
    modules = {}
    module = None
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    for line in text.splitlines():
        match = re.match(r'\s*module\s+(\\\S+|\w+)', line)
        if match:
            module = modules.setdefault(match.group(1), collections.Counter())
            continue
        if re.match(r'\s*endmodule', line):
            module = None
            continue
        match = re.match(r'\s*(\w+)\s+(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(', line)
        if module is not None and match and match.group(1) not in ("module", "assign", "wire", "input", "output", "inout", "reg"):
            module[match.group(1)] += 1
    return modules


def flatten(modules, name, counts, factor=1):
    for master, number in modules[name].items():
        if master in modules:
            flatten(modules, master, counts, factor * number)
        else:
            counts[master] += factor * number


def main():
    default_liberty = os.path.join(os.environ.get("FLOW_HOME", ""),
                                   "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser = argparse.ArgumentParser(description="cell counts of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=default_liberty)
    parser.add_argument("--top")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    modules = read_netlist(arguments.netlist)
    instantiated = {master for counts in modules.values() for master in counts}
    tops = [arguments.top] if arguments.top else [name for name in modules if name not in instantiated]
    if len(tops) != 1 or tops[0] not in modules:
        sys.exit(f"cell_count: cannot tell the top module from {sorted(modules)}")
    counts = collections.Counter()
    flatten(modules, tops[0], counts)

    totals = collections.Counter()
    area = 0.0
    flops = 0
    macros = collections.Counter()
    for master, number in counts.items():
        if master not in cells:
            macros[master] += number
            continue
        totals[cells[master]["kind"]] += number
        area += number * cells[master]["area"]
        if cells[master]["flop"]:
            flops += number
    library_cells = sum(totals.values())

    print(f"design        {tops[0]}")
    print(f"cells         {library_cells - totals['buffer'] - totals['tie']:8d}  without buffers and ties")
    print(f"cells         {library_cells:8d}  with buffers and ties")
    print(f"buffers       {totals['buffer']:8d}")
    print(f"ties          {totals['tie']:8d}")
    print(f"flops         {flops:8d}")
    print(f"clock gates   {totals['clock gate']:8d}")
    print(f"area          {area:10.0f}  um2 of standard cells")
    for master, number in sorted(macros.items()):
        print(f"macro         {number:8d}  {master}")


if __name__ == "__main__":
    main()
