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
TILE = "rsmp_tile"

# parts of the clock network, in report order
TOP_PARTS = ["trunk", "SRAM leads", "tile leads", "no load", "clock gates", "below gates"]
TILE_PARTS = ["trunk", "no load", "clock gates", "below gates"]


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


def classify(path, roots):
    instances, loads = read(path)
    parts = {}
    cones = {}
    ends = collections.Counter()

    # a cell's cone is the set of load kinds that it clocks, up to and including the first clock gate
    def cone(net, below):
        kinds = set()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin in OUTPUTS:
                continue
            if PASSING.fullmatch(cell) and pin == "A":
                if name not in cones:
                    cones[name] = set()
                    parts[name] = "below gates" if below else None
                    cones[name] = cone(output_of(cell, pins), below)
                kinds |= cones[name]
                continue
            kind = sink_kind(cell, pin)
            if kind is None:
                continue
            ends[("below" if below else "above", kind, cell if kind == "other" else "")] += 1
            kinds.add(kind)
            if kind == "gate" and name not in parts:
                parts[name] = "clock gates"
                cone(output_of(cell, pins), True)
        return kinds

    for root in roots:
        cone(root, False)

    for name, part in parts.items():
        kinds = cones.get(name)
        if kinds is not None and not kinds:
            parts[name] = "no load"
        elif part is not None:
            continue
        elif kinds == {"sram"}:
            parts[name] = "SRAM leads"
        elif kinds == {"tile"}:
            parts[name] = "tile leads"
        else:
            parts[name] = "trunk"
    tiles = [name for name, (cell, _) in instances.items() if cell == TILE]
    return parts, ends, tiles


def family(name):
    return re.sub(r"_?\d.*", "", name)
