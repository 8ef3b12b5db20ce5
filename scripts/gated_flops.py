#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

# cells that pass a clock through unchanged
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
GATES = re.compile(r"sg13g2_s?lgcp\w*")
FLOPS = re.compile(r"sg13g2_s?df\w*")


def read(path, blocks=()):
    text = open(path).read()
    drivers = {}
    flops = []
    instances = []
    for module in blocks:
        pattern = re.compile(r"^\s*%s\s+(\\\S+|\w+)\s*\((.*?)\);" % re.escape(module), re.S | re.M)
        for name, body in pattern.findall(text):
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instances.append((module, name, pins.get("clk")))
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if GATES.fullmatch(cell):
            drivers[pins.get("GCLK")] = ("gate", None)
        elif PASSING.fullmatch(cell):
            output = pins.get("X", pins.get("Y"))
            drivers[output] = ("pass", pins.get("A"))
        elif FLOPS.fullmatch(cell):
            flops.append((name, pins.get("CLK")))
    return drivers, flops, instances


def gated(net, drivers):
    for _ in range(64):
        kind, source = drivers.get(net, ("other", None))
        if kind == "gate":
            return True
        if kind != "pass":
            return False
        net = source
    return False


def main():
    parser = argparse.ArgumentParser(description="share of flops behind clock gates in a netlist")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--minimum", type=float, default=95.0)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block instantiated in the netlists, counted once per instance")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        drivers, flops, _ = read(path)
        blocks[module] = (len(flops), sum(gated(clock, drivers) for _, clock in flops))

    total = 0
    behind = 0
    for path in arguments.netlist:
        drivers, flops, instances = read(path, blocks)
        count = sum(gated(clock, drivers) for _, clock in flops)
        print(f"{path}: {count} of {len(flops)} flops behind clock gates")
        total += len(flops)
        behind += count

        # a block whose clock pin is driven by a gate has every flop behind it
        for module, name, clock in instances:
            size, own = blocks[module]
            inside = size if gated(clock, drivers) else own
            print(f"{path}: {name} ({module}): {inside} of {size} flops behind clock gates")
            total += size
            behind += inside

    if total == 0:
        print("FAIL gated_flops: no flops found")
        return 1
    share = 100.0 * behind / total
    verdict = "PASS" if share >= arguments.minimum else "FAIL"
    print(f"{verdict} gated_flops: {behind} of {total} flops ({share:.1f}%) behind clock gates, at least {arguments.minimum:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
