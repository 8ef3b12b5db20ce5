import collections
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
GATES = re.compile(r"sg13g2_s?lgcp\w*")
FLOPS = re.compile(r"sg13g2_s?df\w*")
SRAMS = re.compile(r"RM_IHPSG13_\w+")
SRAM_CLOCKS = {"A_CLK", "B_CLK"}
OUTPUTS = {"X", "Y", "GCLK"}
DRIVERS = OUTPUTS | {"Q", "Q_N"}
TIES = {"L_HI", "L_LO"}
TILE = "rsmp_tile"

# the gate cell of an rsmp_clock_root, as g_tile_root[0].u_root or u_feed_root
ROOT_GATE = re.compile(r"(g_(\w+)_root\[(\d+)\]\.u_root|u_(\w+)_root)\.u_gate\.u_cell")

# parts of the clock network in report order, with the branches of the root gates in place of "branches"
TOP_PARTS = ["root gates", "root enables", "trunk", "branches", "SRAM leads", "tile leads", "no load", "leaf gates",
             "below leaf gates"]
TILE_PARTS = ["trunk", "no load", "leaf gates", "below leaf gates"]
REGISTER_PARTS = {"root enables"}


class ClockError(Exception):
    pass


def plain(name):
    return name.lstrip("\\").strip()


def read(path):
    instances = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((plain(name), pin))
    return instances, loads


def output_of(cell, pins):
    if GATES.fullmatch(cell):
        return pins.get("GCLK")
    return pins.get("X", pins.get("Y"))


def sink_kind(cell, pin):
    if GATES.fullmatch(cell) and pin == "CLK":
        return "gate"
    if FLOPS.fullmatch(cell) and pin == "CLK":
        return "flop"
    if SRAMS.fullmatch(cell) and pin in SRAM_CLOCKS:
        return "sram"
    if cell == TILE and pin == "clk":
        return "tile"
    if cell == "sg13g2_antennanp":
        return None
    return "other"


def branch_of(match):
    if match.group(2):
        return f"branch {match.group(2)} {match.group(3)}"
    return f"branch {match.group(4)}"


# The enable registers are found by structure, because synthesis names them after the nets that they drive: they
# are the flops in the fan-in of the gate's GATE pin through buffers and logic (the term registers of each region
# and the hang-over counter, which an OR joins ahead of the gate).
def enable_registers(gate, instances, loads):
    found = set()
    seen = set()
    pending = [instances[gate][1].get("GATE")]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > 256:
            raise ClockError(f"root gate {gate}: the fan-in of its GATE pin runs past 256 nets before the registers")
        if any(pin in TIES for _, pin in loads.get(net, [])):
            continue
        drivers = [name for name, pin in loads.get(net, []) if pin in DRIVERS]
        if len(drivers) != 1:
            raise ClockError(f"root gate {gate}: net {net} in the fan-in of its GATE pin has {len(drivers)} drivers")
        cell, pins = instances[drivers[0]]
        if FLOPS.fullmatch(cell):
            found.add(drivers[0])
            continue
        if GATES.fullmatch(cell) or SRAMS.fullmatch(cell) or cell == TILE:
            raise ClockError(f"root gate {gate}: {drivers[0]} ({cell}) drives its GATE pin")
        pending.extend(net for pin, net in pins.items() if pin not in DRIVERS and not net.startswith("1'b"))
    if not found:
        raise ClockError(f"root gate {gate}: no enable register drives its GATE pin")
    return sorted(found)


def classify(path, clocks):
    instances, loads = read(path)
    roots = {}
    for name, (cell, _) in instances.items():
        match = ROOT_GATE.fullmatch(name)
        if match is None:
            continue
        if not GATES.fullmatch(cell):
            raise ClockError(f"{name} is a {cell}, not a clock gate")
        roots[name] = branch_of(match)

    parts = {}
    regions = {}
    cones = {}

    # a cell's cone is the set of load kinds that it clocks, up to and including the first clock gate
    def cone(net, region):
        kinds = set()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin in OUTPUTS:
                continue
            if PASSING.fullmatch(cell) and pin == "A":
                if name not in cones:
                    regions[name] = region
                    cones[name] = set()
                    cones[name] = cone(output_of(cell, pins), region)
                kinds |= cones[name]
                continue
            kind = sink_kind(cell, pin)
            if kind is None:
                continue
            if kind == "other":
                raise ClockError(f"the clock reaches pin {pin} of {name} ({cell}), "
                                 "which fits no part of the clock network")
            kinds.add(kind)
            if kind != "gate" or name in parts:
                continue
            if name in roots:
                if region != "trunk":
                    raise ClockError(f"root gate {name} is clocked from the {region}, not from the trunk")
                parts[name] = "root gates"
                cone(output_of(cell, pins), roots[name])
            else:
                parts[name] = "leaf gates"
                cone(output_of(cell, pins), "leaf gates")
        return kinds

    for clock in clocks:
        cone(clock, "trunk")

    for name in roots:
        if name not in parts:
            raise ClockError(f"root gate {name} is not reached from {', '.join(clocks)}")
        for register in enable_registers(name, instances, loads):
            parts[register] = "root enables"

    for name, region in regions.items():
        kinds = cones[name]
        if not kinds:
            parts[name] = "no load"
        elif region == "leaf gates":
            parts[name] = "below leaf gates"
        elif kinds == {"sram"}:
            parts[name] = "SRAM leads"
        elif kinds == {"tile"}:
            parts[name] = "tile leads"
        else:
            parts[name] = region

    tiles = [name for name, (cell, _) in instances.items() if cell == TILE]
    return parts, tiles, sorted(roots.values())


# report order of a level's parts, which fails on a part found that has no place in it
def order(found, names, branches=()):
    names = [name for part in names for name in (branches if part == "branches" else [part])]
    unknown = set(found) - set(names)
    if unknown:
        raise ClockError(f"clock parts {', '.join(sorted(unknown))} have no place in the report")
    return names


def family(name):
    return re.sub(r"_?\d.*", "", name)
