#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib


def read_model(path):
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text).group(1)
    widths = {}
    bus_type = r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);'
    for name, start, end in re.findall(bus_type, text):
        widths[name] = (int(start), int(end))

    ports = collections.OrderedDict()
    buses = {}
    port = None
    bus = None
    timing = None
    table = None
    depth = 0
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            bus = match.group(1)
            buses[bus] = {"depth": depth, "type": None, "direction": None}
        match = re.match(r'bus_type\s*:\s*"?(\w+)"?', line)
        if match and bus:
            buses[bus]["type"] = match.group(1)
        match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', line)
        if match:
            port = ports[match.group(1)] = {"direction": None, "arcs": [], "bus": bus}
        match = re.match(r'direction\s*:\s*(\w+)', line)
        if match:
            if port is not None:
                port["direction"] = match.group(1)
            elif bus:
                buses[bus]["direction"] = match.group(1)
        if re.match(r'timing\s*\(\s*\)', line) and port is not None:
            timing = {"related": None, "type": "combinational", "cell_rise": None, "cell_fall": None}
            port["arcs"].append(timing)
        match = re.match(r'related_pin\s*:\s*"?([\w\[\]]+)"?', line)
        if match and timing is not None:
            timing["related"] = match.group(1)
        match = re.match(r'timing_type\s*:\s*(\w+)', line)
        if match and timing is not None:
            timing["type"] = match.group(1)
        match = re.match(r'(cell_rise|cell_fall)\s*\(', line)
        if match and timing is not None:
            table = match.group(1)
        match = re.match(r'values\s*\(\s*"([^"]*)"', line)
        if match and timing is not None and table:
            timing[table] = [float(value) for value in match.group(1).split(",")]
            table = None
        depth += line.count("{") - line.count("}")
        if port is not None and depth <= (buses[bus]["depth"] + 1 if bus else 1):
            port = None
            timing = None
        if bus and depth <= buses[bus]["depth"]:
            bus = None
    return cell, ports, buses, widths


def clock_to_output(port):
    for arc in port["arcs"]:
        if arc["type"] in ("rising_edge", "falling_edge") and arc["cell_rise"] and arc["cell_fall"]:
            return arc["related"], max(arc["cell_rise"][0], arc["cell_fall"][0])
    return None, None


def write_wrapper(path, cell, ports, buses, widths, unchecked):
    # Every checked pin gets a scalar port of its own, and the pins that need no arc are left on open wires, so
    # that an output without an arc shows as an unconstrained endpoint.
    names = []
    declarations = []
    connections = []
    for name, bus in buses.items():
        start, end = widths[bus["type"]]
        step = -1 if start >= end else 1
        bits = []
        for index in range(start, end + step, step):
            bit = f"{name}_{index}"
            if f"{name}[{index}]" in unchecked:
                declarations.append(f"  wire {bit};")
            else:
                names.append(bit)
                declarations.append(f"  {bus['direction']} {bit};")
            bits.append(bit)
        connections.append(f"    .{name}({{{', '.join(bits)}}})")
    for name, port in ports.items():
        if port["bus"] is None and name not in unchecked:
            names.append(name)
            declarations.append(f"  {port['direction']} {name};")
            connections.append(f"    .{name}({name})")
    with open(path, "w") as file:
        file.write(f"module {cell}_wrapper ({', '.join(names)});\n")
        file.write("\n".join(declarations) + "\n")
        file.write(f"  {cell} u_{cell} (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="arcs of timing models and their clock to output by corner")
    parser.add_argument("--wrapper", help="write a Verilog wrapper of one instance of the first model")
    parser.add_argument("--show", type=int, default=6, help="outputs listed in the table")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"], help="pins that need no arc")
    parser.add_argument("--allowed", help="sign-off configuration whose constant outputs and unread inputs need no arc")
    parser.add_argument("libraries", nargs="+", help="models in the order slow, typical, fast")
    args = parser.parse_args()

    allowed = set(args.supplies)
    if args.allowed:
        with open(args.allowed, "rb") as file:
            for entry in tomllib.load(file).get("allow", []):
                if entry.get("what") in ("constant_output", "unread_input"):
                    allowed.update(entry["names"])

    models = [(path, *read_model(path)) for path in args.libraries]
    failed = False
    for path, cell, ports, buses, widths in models:
        types = collections.Counter(arc["type"] for port in ports.values() for arc in port["arcs"])
        bare = [name for name, port in ports.items() if not port["arcs"]]
        print(f"{path}: cell {cell}, {len(ports)} pins, {sum(types.values())} arcs "
              f"({', '.join(f'{kind} {count}' for kind, count in sorted(types.items()))})")
        signals = [name for name in bare if name not in allowed]
        print(f"  pins without an arc: {len(bare) - len(signals)} supplies, constant outputs and unread inputs, "
              f"{len(signals)} others")
        if signals:
            print(f"FAIL liberty_arcs: {path}: pins without an arc: {' '.join(signals)}")
            failed = True
        outputs = [name for name, port in ports.items() if port["direction"] == "output" and name not in allowed]
        missing = [name for name in outputs if clock_to_output(ports[name])[1] is None]
        if missing:
            print(f"FAIL liberty_arcs: {path}: outputs without clock to output: {' '.join(missing)}")
            failed = True

    # A view written with several corners loaded repeats the slow clock to output, so every output must be
    # faster at the fast corner than at the slow one.
    slow = models[0][2]
    fast = models[-1][2]
    outputs = [name for name, port in slow.items() if port["direction"] == "output" and name not in allowed]
    shown = outputs[:: max(1, len(outputs) // args.show)][: args.show]
    print("clock to output at the smallest load (ns): "
          + " ".join(f"{name}@{clock_to_output(slow[name])[0]}" for name in shown))
    for path, cell, ports, buses, widths in models:
        print(f"  {path}: " + " ".join(f"{clock_to_output(ports[name])[1]:.3f}" for name in shown))
    slower = [name for name in outputs
              if name in fast and clock_to_output(fast[name])[1] >= clock_to_output(slow[name])[1]]
    if slower:
        print(f"FAIL liberty_arcs: {len(slower)} outputs not faster at the fast corner, such as {slower[0]}")
        failed = True
    else:
        ratios = [clock_to_output(fast[name])[1] / clock_to_output(slow[name])[1] for name in outputs if name in fast]
        print(f"PASS liberty_arcs: fast over slow clock to output {min(ratios):.2f} to {max(ratios):.2f} "
              f"on {len(ratios)} outputs")

    if args.wrapper:
        write_wrapper(args.wrapper, *models[0][1:], allowed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
