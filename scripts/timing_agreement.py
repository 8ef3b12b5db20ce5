#!/usr/bin/env python3
"""Compare the flow's last read-back of the top with the sign-off's timing, corner by corner.

The flow writes the ten worst endpoints of each kind at each of its corners (report_endpoints in
flow/top/setup.tcl). The sign-off's timing folder holds one table for each mode and corner. The
script prints, for each corner and kind, the worst slack of both and their difference, and the ten
worst endpoints of each side with the other side's slack where that side lists the endpoint.
"""

import argparse
import csv
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
KINDS = {"setup": "setup", "hold": "hold", "output setup": "output_setup", "output hold": "output_hold"}


def read_flow(path):
    rows = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != ["corner", "kind", "endpoint", "slack_ns"]:
            sys.exit(f"timing_agreement: {path} has the columns {reader.fieldnames}")
        for row in reader:
            if row["corner"] not in CORNERS or row["kind"] not in KINDS.values():
                sys.exit(f"timing_agreement: unknown corner or kind in {path}: {row}")
            rows.setdefault((row["corner"], row["kind"]), []).append((row["endpoint"], float(row["slack_ns"])))
    return rows


def read_signoff(folder, mode, corner):
    path = pathlib.Path(folder) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not path.exists():
        sys.exit(f"timing_agreement: {path} is missing")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"timing_agreement: unparsed line in {path}: {line}")
        kind = KINDS.get(fields[2])
        if kind is None:
            continue
        endpoint, slack = fields[5], float(fields[4])
        table = worst.setdefault(kind, {})
        table[endpoint] = min(slack, table.get(endpoint, slack))
    if not worst:
        sys.exit(f"timing_agreement: {path} has no slack rows")
    return {kind: sorted(table.items(), key=lambda item: item[1]) for kind, table in worst.items()}


def show(value):
    return "" if value is None else f"{value:+.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's endpoint table (6_final_endpoints.tsv)")
    parser.add_argument("signoff", help="the sign-off's output folder of the top")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    print(f"# written by scripts/timing_agreement.py from {arguments.flow} and {arguments.signoff} (mode {arguments.mode})")
    print(f"{'corner':6} {'kind':13} {'flow':>9} {'sign-off':>9} {'difference':>10}")
    details = []
    for corner in CORNERS:
        signoff = read_signoff(arguments.signoff, arguments.mode, corner)
        for kind in KINDS.values():
            ours = flow.get((corner, kind), [])
            theirs = signoff.get(kind, [])
            if not ours or not theirs:
                sys.exit(f"timing_agreement: no {kind} endpoints at the {corner} corner on one side")
            difference = ours[0][1] - theirs[0][1]
            print(f"{corner:6} {kind:13} {ours[0][1]:+9.4f} {theirs[0][1]:+9.4f} {difference:+10.4f}")
            ours_by_name = dict(ours)
            theirs_by_name = dict(theirs)
            details.append(f"\n{corner} {kind}: ten worst of the sign-off, with the flow's slack where listed")
            for endpoint, slack in theirs[:arguments.count]:
                details.append(f"  {slack:+.4f} {show(ours_by_name.get(endpoint)):>8} {endpoint}")
            details.append(f"{corner} {kind}: ten worst of the flow, with the sign-off's slack")
            for endpoint, slack in ours[:arguments.count]:
                details.append(f"  {slack:+.4f} {show(theirs_by_name.get(endpoint)):>8} {endpoint}")
    print("\n".join(details))


if __name__ == "__main__":
    main()
