#!/usr/bin/env python3
"""Fit the capacitance of each routing layer to an extraction.

Reads a routed DEF and the SPEF extracted from it (nominal, C_UNIT 1 PF), takes every net with 20 um of
wire or more, and solves by least squares for the capacitance per micron of Metal2 to Metal5 that best
gives each net's total extracted capacitance (ground and coupling) from its wire length on each layer.
The flow's estimates use these figures in place of the platform's (flow/top/setup.tcl, set_top_layers).

    python3 scripts/fit_layer_rc.py build/top/5_3_route.spef build/top/5_3_route.def
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal2": 1.69121e-04, "Metal3": 1.82832e-04, "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}
MIN_LENGTH_UM = 20.0


def spef_caps(path):
    names, caps = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"FAIL fit_layer_rc: {path} gives capacitance in {' '.join(line.split()[1:])}, not 1 PF")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if line.startswith("*"):
                    in_map = False
            if line.startswith("*D_NET"):
                _, name, cap = line.split()
                caps[names.get(name, name).replace("\\", "")] = float(cap)
    return caps


def def_lengths(path):
    with open(path) as design:
        text = design.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL fit_layer_rc: no NETS section in {path}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL fit_layer_rc: no UNITS in {path}")
    dbu = float(units.group(1))
    segment = re.compile(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
    lengths = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        length = dict.fromkeys(LAYERS, 0.0)
        for layer, x1, y1, x2, y2 in segment.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if layer in length:
                length[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
        lengths[name] = length
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_layer_rc.py SPEF DEF")
    caps = spef_caps(sys.argv[1])
    lengths = def_lengths(sys.argv[2])
    rows, totals = [], []
    for name, length in lengths.items():
        if name in caps and sum(length.values()) >= MIN_LENGTH_UM:
            rows.append([length[layer] for layer in LAYERS])
            totals.append(caps[name])
    if len(rows) < 100:
        sys.exit(f"FAIL fit_layer_rc: only {len(rows)} nets matched between the SPEF and the DEF")
    a = np.array(rows)
    c = np.array(totals)
    fit, *_ = np.linalg.lstsq(a, c, rcond=None)
    residual = np.sqrt(np.mean(((a @ fit - c) / c) ** 2))
    platform = a @ np.array([PLATFORM[layer] for layer in LAYERS])
    print(f"nets: {len(c)} of {MIN_LENGTH_UM:.0f} um or more")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer}: {value:.3e} pF/um (platform {PLATFORM[layer]:.3e})")
    print(f"rms relative error of the fit: {residual:.3f}")
    print(f"median estimate / extracted: fit {np.median(a @ fit / c):.3f}, platform {np.median(platform / c):.3f}")


if __name__ == "__main__":
    main()
