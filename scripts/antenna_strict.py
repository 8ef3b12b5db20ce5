#!/usr/bin/env python3
"""Reads the report of scripts/antenna_strict.sh and lists every gate over an antenna limit.

    antenna_strict.py <antenna.lyrdb> <report> [--stand RATIO]

Each item of the report is a gate polygon with the ratios of its net. A gate is listed once, with the lowest layer at
which it breaks a limit and the highest cumulative ratio that it reaches. The metal limit (Ant.b) is 200 and the via
limit (Ant.d) is 20, both read from the item's category text; a metal ratio above the limit and up to --stand (220 by
default) is listed as standing and does not fail the check. Any other breach fails it, and so does a report that
cannot be read: an unknown category, an item without its ratio, or a run that did not finish.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
            "TopVia2": "sum_v1_tv2"}
# rules that the deck checks besides the ratios: poly and contact ratios, diode size and diode wells
OTHER_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(message):
    print(f"antenna_strict: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("report")
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.lyrdb}: {error}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"= (\d+(?:\.\d+)?)\.?$", text)
        if match:
            limits[name] = float(match.group(1))
    for layer in METALS:
        if f"Ant.b_{layer}" not in limits:
            fail(f"the report names no category Ant.b_{layer}: the run did not finish")
    for layer in VIAS:
        if f"Ant.d_{layer}" not in limits:
            fail(f"the report names no category Ant.d_{layer}: the run did not finish")

    gates = {}
    others = []
    items = root.find("items")
    if items is None:
        fail("the report has no item list")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        rule, _, layer = category.partition("_")
        if rule in OTHER_RULES:
            others.append((category, polygon))
            continue
        if rule == "Ant.b" and layer in METAL_SUMS:
            key, kind = METAL_SUMS[layer], "metal"
        elif rule == "Ant.d" and layer in VIA_SUMS:
            key, kind = VIA_SUMS[layer], "via"
        elif rule in ("Ant.e", "Ant.f"):
            # the copy sets every gate unprotected, so a rule with a diode has no item; one would mean an old deck
            fail(f"an item of {category}, which the deck copy should never give")
        else:
            fail(f"unknown category {category}")
        if polygon is None or key not in ratios:
            fail(f"an item of {category} without its polygon or its ratio {key}")
        limit = limits[category]
        entry = gates.setdefault(polygon, {"first": None, "worst": (0.0, None, None), "kinds": set()})
        ratio = ratios[key]
        order = (METALS + VIAS).index(layer)
        if entry["first"] is None or order < entry["first"][0]:
            entry["first"] = (order, layer, ratio, limit)
        if ratio / limit > entry["worst"][0] / (entry["worst"][2] or 1.0):
            entry["worst"] = (ratio, layer, limit)
        entry["kinds"].add(kind)

    standing, failing = [], []
    for polygon, entry in gates.items():
        ratio, layer, limit = entry["worst"]
        row = (ratio / limit, polygon, layer, ratio, limit, entry["first"][1])
        if entry["kinds"] == {"metal"} and ratio <= args.stand:
            standing.append(row)
        else:
            failing.append(row)
    standing.sort(reverse=True)
    failing.sort(reverse=True)

    with open(args.report, "w") as out:
        out.write(f"# antenna ratios over a limit in {args.lyrdb}, under the deck of scripts/antenna_strict.sh,\n")
        out.write("# written by scripts/antenna_strict.py\n")
        out.write(f"gates_over_a_limit {len(gates)}\n")
        out.write(f"gates_failing {len(failing)}\n")
        out.write(f"gates_standing_up_to_{args.stand:g} {len(standing)}\n")
        out.write(f"other_rule_items {len(others)}\n")
        out.write("# verdict share-of-limit gate-polygon worst-layer ratio limit first-layer-over\n")
        for verdict, rows in (("FAIL", failing), ("STAND", standing)):
            for share, polygon, layer, ratio, limit, first in rows:
                out.write(f"{verdict} {share:.2f} {polygon.replace(' ', '')} {layer} {ratio:.1f} {limit:g} {first}\n")
        for category, polygon in others:
            out.write(f"FAIL other {category} {polygon}\n")
    print(f"antenna_strict: {len(gates)} gates over a limit, {len(failing)} failing, "
          f"{len(standing)} standing up to {args.stand:g}, {len(others)} items of other rules")
    if failing or others:
        sys.exit(1)


if __name__ == "__main__":
    main()
