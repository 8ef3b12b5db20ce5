#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))", re.S)
KIT_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# cells that carry the scan data unchanged from A to X
PASSING = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
FLOP = re.compile(r"sg13g2_s?df\w+")
SPARE_FLOP = re.compile(r"spare_\d\d_flop\d+")
SPARE_CELL = re.compile(r"spare_\d\d_\w+")
STAGE = re.compile(r"\.stage\$")

# clock tree cells with their clock input and output, and whether they invert
CLOCK_CELLS = [
    (re.compile(r"sg13g2_slgcp_\d+"), "CLK", "GCLK", False),
    (PASSING, "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
]


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        position = match.end()
        if match.group(1):
            line += match.group(1).count("\n")
            continue
        tokens.append((match.group(match.lastindex), line))
    if text[position:].strip():
        raise NetlistError(f"{path}:{line}: unparsed text")
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(open(path).read(), path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: unparsed line, expected '{expected}' at '{value}'")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def name(self):
        value = self.take()
        if not (value[0].isalpha() or value[0] in "_\\"):
            raise NetlistError(f"{self.path}:{self.line()}: unparsed line, expected a name at '{value}'")
        # An escaped name keeps its backslash, since the escaped net \cfg_rdata[12] and the port bit cfg_rdata[12]
        # are two nets (a register and its port buffer's output in the ECO's netlist).
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # nets as bits, MSB first
    def net(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.net(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.net(module)
            self.take("}")
            return bits
        value = self.peek() or ""
        if "'" in value or value.isdigit():
            self.take()
            return [f"const:{value}"]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = low = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.widths and module.widths[name] is not None:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range()
            names = [self.name()]
            while self.peek() == ",":
                self.take(",")
                names.append(self.name())
            self.take(";")
            for name in names:
                module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            self.take()
            left = self.net(module)
            self.take("=")
            right = self.net(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}:{self.line()}: assign of unequal widths")
            module.aliases += list(zip(right, left))
        else:
            cell = self.name()
            name = self.name()
            self.take("(")
            pins = {}
            while self.peek() == ".":
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = self.net(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))


def bus_bits(modules, cell, pin, bits):
    module = modules.get(cell)
    if module is None or module.widths.get(pin) is None:
        return {pin: bits[0]} if len(bits) == 1 else {}
    high, low = module.widths[pin]
    step = -1 if high >= low else 1
    indices = list(range(high, low + step, step))
    if len(indices) != len(bits):
        raise NetlistError(f"{cell}.{pin}: {len(bits)} bits connected to a {len(indices)}-bit port")
    return {f"{pin}[{index}]": bit for index, bit in zip(indices, bits)}


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.outputs = {}
        self.drivers = {}
        self.sources = {}
        self.memo = {}
        self.chained = {}
        for name, module in modules.items():
            sinks = {}
            outputs = {}
            drivers = {}
            for cell, instance, pins in module.instances:
                for pin, bits in pins.items():
                    for port_bit, net in bus_bits(modules, cell, pin, bits).items():
                        sinks.setdefault(net, []).append((cell, instance, port_bit))
                        outputs[(instance, port_bit)] = net
                for pattern, clock_input, clock_output, inverting in CLOCK_CELLS:
                    if pattern.fullmatch(cell) and (instance, clock_output) in outputs:
                        drivers[outputs[(instance, clock_output)]] = (instance, clock_input, inverting)
            for source, target in module.aliases:
                sinks.setdefault(source, []).append(("assign", target, "A"))
            self.sinks[name] = sinks
            self.outputs[name] = outputs
            self.drivers[name] = drivers
            self.sources[name] = {target: source for source, target in module.aliases}

    # the input port behind a clock pin, and whether it arrives inverted
    def clock(self, module, instance, pin):
        net = self.outputs[module].get((instance, pin))
        inverted = False
        seen = set()
        while self.modules[module].ports.get(net) != "input":
            if net in seen or not (net in self.sources[module] or net in self.drivers[module]):
                raise NetlistError(f"{module}: the clock of {instance}.{pin} stops at {net or 'an open pin'}, which no "
                                   f"port, clock gate, buffer or inverter drives")
            seen.add(net)
            if net in self.sources[module]:
                net = self.sources[module][net]
                continue
            driver, clock_input, inverting = self.drivers[module][net]
            inverted ^= inverting
            net = self.outputs[module].get((driver, clock_input))
        return net, inverted

    # flops whose D a net reaches through buffers, delay cells and assigns
    def loads(self, module, net):
        found = set()
        for cell, instance, pin in self.sinks[module].get(net, []):
            if cell == "assign":
                found |= self.loads(module, instance)
            elif PASSING.fullmatch(cell) and pin == "A":
                output = self.outputs[module].get((instance, "X"))
                if output is not None:
                    found |= self.loads(module, output)
            elif SCAN_FLOP.fullmatch(cell) and pin == "D":
                found.add(instance)
        return found

    # the next chain element reached from a net, through buffers and assigns only
    def next_elements(self, module, net, seen=None):
        seen = seen or set()
        if net in seen:
            raise NetlistError(f"{module}: loop through buffers at {net}")
        seen.add(net)
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net) and self.modules[module].ports.get("scan_out") == "output":
            found.append(("port", net, None))
        for cell, instance, pin in self.sinks[module].get(net, []):
            if cell == "assign":
                found += self.next_elements(module, instance, seen)
            elif PASSING.fullmatch(cell) and pin == "A":
                output = self.outputs[module].get((instance, "X"))
                if output is not None:
                    found += self.next_elements(module, output, seen)
            elif SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append(("flop", instance, None))
            elif cell in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", instance, (cell, pin)))
        return found

    # length, exit pin and clocks of the chain from one scan input, with each clock's flop count and first flop
    def trace(self, module, start):
        key = (module, start)
        if key in self.memo:
            return self.memo[key]
        length = 0
        clocks = {}
        net = start
        where = f"{module}.{start}"
        stage = None
        while True:
            found = self.next_elements(module, net)
            if not found:
                raise NetlistError(f"{module}: chain from {start} ends after {where}")
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found)
                raise NetlistError(f"{module}: chain from {start} forks after {where} to {names}")
            kind, name, detail = found[0]

            # A synchronizer's first stage may pass its bit only to the flop that its Q drives, never to another
            # flop or a chain end.
            if stage is not None:
                followers = sorted(self.loads(module, self.outputs[module].get((stage, "Q"))))
                if kind == "port":
                    raise NetlistError(f"{module}: chain from {start} ends on the synchronizer stage {stage}")
                if kind != "flop" or name not in followers:
                    target = f"{name}.{detail[1]}" if kind == "block" else name
                    raise NetlistError(f"{module}: chain from {start} goes from the synchronizer stage {stage} to "
                                       f"{target}, while its Q drives {', '.join(followers) or 'no flop'}")

            if kind == "port":
                self.memo[key] = (length, name, clocks)
                return length, name, clocks
            if kind == "flop":
                self.chained.setdefault(module, set()).add(name)
                length += 1
                clock = self.clock(module, name, "CLK")
                count, first = clocks.get(clock, (0, name))
                clocks[clock] = (count + 1, first)
                stage = name if STAGE.search(name) else None
                net = self.outputs[module].get((name, "Q"))
                where = name
                if net is None:
                    raise NetlistError(f"{module}: scan flop {name} has no Q net")
            else:
                cell, pin = detail
                inner, leaving, inner_clocks = self.trace(cell, pin)
                length += inner
                for (port, inverted), (inner_count, inner_first) in inner_clocks.items():
                    source, outer_inverted = self.clock(module, name, port)
                    clock = (source, inverted != outer_inverted)
                    count, first = clocks.get(clock, (0, f"{name}/{inner_first}"))
                    clocks[clock] = (count + inner_count, first)
                net = self.outputs[module].get((name, leaving))
                where = f"{name}.{leaving}"
                if net is None:
                    raise NetlistError(f"{module}: {name}.{leaving} is not connected")


def clock_name(clock):
    return f"{clock[0]} inverted" if clock[1] else clock[0]


# one PASS or FAIL line per chain, on its length, end and clock
def check_chains(netlists, top, chains, expected, label, used):
    modules = {}
    for path in netlists:
        modules.update(Parser(path).parse())
    if top not in modules:
        raise NetlistError(f"module {top} is not in {', '.join(netlists)}")
    unknown = sorted(name for name in used if not SPARE_CELL.fullmatch(name))
    unknown += sorted(used - {name for _, name, _ in modules[top].instances} - set(unknown))
    if unknown:
        raise NetlistError(f"the used spare cells {' '.join(unknown)} are not spare cells of {top}")
    width = modules[top].widths.get("scan_in")
    if width is None:
        raise NetlistError(f"{top} has no scan_in bus")
    if max(width) - min(width) + 1 != chains:
        raise NetlistError(f"{max(width) - min(width) + 1} chains found, {chains} expected")
    if expected is not None and len(expected) != chains:
        raise NetlistError(f"{len(expected)} chain clocks given for {chains} chains")
    tracer = Tracer(modules)
    lengths = []
    failed = 0
    for chain in range(min(width), max(width) + 1):
        try:
            length, end, clocks = tracer.trace(top, f"scan_in[{chain}]")
            if end != f"scan_out[{chain}]":
                raise NetlistError(f"leaves at {end}")
            if length == 0:
                raise NetlistError("holds no flop")
            if len(clocks) > 1:
                counts = ", ".join(f"{count} on {clock_name(clock)} (first {first})"
                                   for clock, (count, first) in sorted(clocks.items()))
                raise NetlistError(f"{length} flops on more than one clock: {counts}")
            clock = clock_name(next(iter(clocks)))
            if expected is not None and clock != expected[chain - min(width)]:
                raise NetlistError(f"{length} flops on {clock}, {expected[chain - min(width)]} expected")
        except NetlistError as error:
            print(f"FAIL {label}: chain {chain}: {error}")
            failed += 1
            continue
        print(f"PASS {label}: chain {chain}, {length} flops on {clock}")
        lengths.append(length)
    if failed:
        raise NetlistError(f"{failed} of {chains} chains fail")
    check_off_chain(modules, top, tracer.chained, label, used)
    return lengths


# Spare flops stay off the chains, so that a metal change can take them without breaking one. Every other flop of
# each level must be on a chain, a spare flop that a change has used among them.
def check_off_chain(modules, top, chained, label, used):
    levels = [top]
    for module in levels:
        for cell, _, _ in modules[module].instances:
            if cell in modules and cell not in levels:
                levels.append(cell)
    failures = []
    for module in levels:
        flops = {name for cell, name, _ in modules[module].instances if FLOP.fullmatch(cell)}
        on_chain = chained.get(module, set())
        taken = used if module == top else set()
        spares = sorted(name for name in flops if SPARE_FLOP.fullmatch(name) and name not in taken)
        if taken & flops:
            print(f"{label}: {module}: used spare flops {' '.join(sorted(taken & flops))} checked as functional")
        failures += [f"{module}: spare flop {name} is on a chain" for name in spares if name in on_chain]
        failures += [f"{module}: flop {name} is on no chain" for name in sorted(flops - on_chain) if name not in spares]
        print(f"{label}: {module}: {len(flops & on_chain)} flops on the chains, {len(spares)} spare flops off them")
        if spares:
            print(f"{label}: {module}: spare flops {' '.join(spares)}")
    for failure in failures[:50]:
        print(f"FAIL {label}: {failure}")
    if failures:
        raise NetlistError("every flop but the unused spares must be on a chain, and no unused spare on one")


def kit_cells(build):
    # Delay Q of every flop by 1 ns, because the cells have no delay and a flop behind a clock gate or tree would
    # otherwise take the value that its neighbour clocked in the same time step.
    source = os.path.join(os.environ["PDK_ROOT"], KIT_VERILOG, "sg13g2_stdcell.v")
    text = open(source).read()
    text, count = re.subn(r"buf \((Q_?N?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
    if count == 0:
        raise NetlistError(f"no flop output found to delay in {source}")
    cells = os.path.join(build, "sg13g2_stdcell_delayed.v")
    with open(cells, "w") as handle:
        handle.write(text)
    return [cells, os.path.join(os.environ["PDK_ROOT"], KIT_VERILOG, "sg13g2_udp.v")]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-clocks", help="clock port of each chain, comma separated, from chain 0")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--used-spares", help="spare cells of the top level that a change has used, one a line")
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()
    label = f"scan_shift {arguments.top}"
    expected = arguments.chain_clocks.split(",") if arguments.chain_clocks else None

    try:
        for path in arguments.netlist:
            if not os.path.isfile(path):
                raise NetlistError(f"missing netlist {path}")
        used = set()
        if arguments.used_spares:
            with open(arguments.used_spares) as handle:
                used = {line.strip() for line in handle if line.strip()}
        lengths = check_chains(arguments.netlist, arguments.top, arguments.chains, expected,
                               f"scan_chains {arguments.top}", used)

        os.makedirs(arguments.build, exist_ok=True)
        sram = [os.path.join(os.environ["PDK_ROOT"], SRAM_VERILOG, name) for name in SRAM_MODELS]
        program = os.path.join(arguments.build, "scan.vvp")
        compile_log = os.path.join(arguments.build, "compile.log")
        command = ["iverilog", "-g2012", "-o", program, "-s", f"{arguments.top}_scan_tb", arguments.bench,
                   *arguments.netlist, *kit_cells(arguments.build), *sram]
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            raise NetlistError(f"compile failed, see {compile_log}")

        plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
        result = subprocess.run(["vvp", "-n", program, *plusargs], capture_output=True, text=True,
                                timeout=arguments.timeout)
        with open(os.path.join(arguments.build, "scan.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        print(result.stdout, end="")
        lines = result.stdout.splitlines()
        if result.returncode != 0 or "SCAN PASS" not in lines or "SCAN FAIL" in lines:
            raise NetlistError("the pattern did not come out intact on every chain")
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: time-out after {arguments.timeout} s")
        return 1
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    print(f"PASS {label}: {len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops shifted intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
