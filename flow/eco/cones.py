#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one top.

Reads the start's and the changed design's netlists (Yosys JSON, written from the synthesized Verilog) and the cell
Liberty. Every input pin of a register, clock gate or macro and every output port is an end point, and its function
of the register outputs, macro outputs and input ports is compared by simulating both netlists on the same 1,024
random vectors. An end point whose function differs, or that only the changed design has, is patched: the gates of
its fan-in cone in the changed netlist are written out as a Tcl list for flow/eco/apply.tcl, with every cone input
named by the register, macro pin or port that drives it.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys

VECTORS = 1024
MASK = (1 << VECTORS) - 1


def read_liberty(path):
    """Returns {cell: {output pin: python expression}} for combinational cells and the set of sequential ones."""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\n  cell \("?([\w]+)"?\) \{', text):
        name = match.group(1)
        start = match.end()
        following = text.find('\n  cell (', start)
        body = text[start:following if following > 0 else len(text)]
        if re.search(r'\b(ff|latch) \(|clock_gating_integrated_cell|statetable', body):
            sequential.add(name)
            continue
        pins = {}
        for pin in re.finditer(r'pin \("?(\w+)"?\) \{(.*?)\n    \}', body, re.S):
            direction = re.search(r'direction : "?(\w+)"?;', pin.group(2))
            function = re.search(r'function : "([^"]*)";', pin.group(2))
            if direction and direction.group(1) == 'output' and function:
                pins[pin.group(1)] = function.group(1)
        if pins:
            functions[name] = pins
    return functions, sequential


def smt_function(text):
    """A Liberty function as an SMT-LIB term over its pin names (operators ! * + ^ and parentheses)."""
    tokens = re.findall(r'\w+|[!*+^()]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == '!':
            return f'(not {operand()})'
        if token == '(':
            term = expression()
            take()
            return term
        if token in ('0', '1'):
            return 'true' if token == '1' else 'false'
        return '{' + token + '}'

    # inversion binds first, then exclusive or, then and, then or
    def exclusive():
        terms = [operand()]
        while peek() == '^':
            take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else '(xor ' + ' '.join(terms) + ')'

    def product():
        terms = [exclusive()]
        while peek() == '*':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

    def expression():
        terms = [product()]
        while peek() == '+':
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

    return expression()


def evaluate(text, scope):
    """A Liberty function on bit vectors, one vector per bit position."""
    term = smt_function(text)
    return evaluate_term(parse_term(term), scope)


def parse_term(term):
    tokens = re.findall(r'\(|\)|\{\w+\}|[\w]+', term)
    position = 0

    def read():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != '(':
            return token
        items = []
        while tokens[position] != ')':
            items.append(read())
        position += 1
        return items

    return read()


def evaluate_term(tree, scope):
    if isinstance(tree, str):
        if tree == 'true':
            return MASK
        if tree == 'false':
            return 0
        return scope[tree[1:-1]]
    values = [evaluate_term(item, scope) for item in tree[1:]]
    if tree[0] == 'not':
        return ~values[0] & MASK
    result = values[0]
    for value in values[1:]:
        if tree[0] == 'and':
            result &= value
        elif tree[0] == 'or':
            result |= value
        else:
            result ^= value
    return result


def leaf_value(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < VECTORS:
        block = hashlib.sha256(digest + counter.to_bytes(4, 'little')).digest()
        value = (value << 256) | int.from_bytes(block, 'little')
        counter += 1
    return value & MASK


class Netlist:
    def __init__(self, path, top, functions):
        module = json.load(open(path))['modules'][top]
        self.functions = functions
        self.cells = module['cells']
        self.ports = module['ports']
        self.names = {}
        self.all_names = {}
        for name, net in module['netnames'].items():
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    width = len(net['bits'])
                    self.all_names.setdefault(bit, []).append(
                        name if width == 1 else f'{name}[{index + net.get("offset", 0)}]')
                if isinstance(bit, int) and (bit not in self.names or self.names[bit].startswith('$')):
                    width = len(net['bits'])
                    self.names[bit] = name if width == 1 else f'{name}[{index + net.get("offset", 0)}]'
        self.driver = {}
        for name, port in self.ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.driver[bit] = ('port', port_bit(name, port, index))
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'output':
                    for bit in bits:
                        self.driver[bit] = ('cell', name, pin)
        self.values = {}
        self.signatures = {}

    def combinational(self, name):
        return self.cells[name]['type'] in self.functions

    def leaf(self, bit):
        """The key of a cone input, registers by name without their kind, or None for a gate's output."""
        key = self.source(bit)
        if key is not None and key[0] == 'cell':
            return ('cell', register_name(key[1]), key[2])
        return key

    def source(self, bit):
        """The cone input that drives a bit, by its own name, or None where a combinational gate drives it."""
        if bit in ('0', '1', 'x', 'z'):
            return ('const', 1 if bit == '1' else 0)
        driver = self.driver.get(bit)
        if driver is None:
            return ('const', 0)
        if driver[0] == 'port':
            return driver
        if self.combinational(driver[1]):
            return None
        return ('cell', driver[1], driver[2])

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.values[current] = (MASK if key[1] == 1 else 0) if key[0] == 'const' else leaf_value(key)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell = self.cells[name]
            inputs = [b for p, bits in cell['connections'].items() if cell['port_directions'][p] == 'input' for b in bits]
            pending = [b for b in inputs if b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: self.values[bits[0]] for p, bits in cell['connections'].items()
                     if cell['port_directions'][p] == 'input'}
            self.values[current] = evaluate(self.functions[cell['type']][pin], scope)
            stack.pop()
        return self.values[bit]

    def signature(self, bit):
        """A hash of the cone's structure, equal in both netlists where synthesis built the cone alike."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.signatures[current] = repr(key)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell = self.cells[name]
            inputs = sorted((p, bits[0]) for p, bits in cell['connections'].items()
                            if cell['port_directions'][p] == 'input')
            pending = [b for _, b in inputs if b not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            text = cell['type'] + '.' + pin + '(' + ','.join(p + '=' + self.signatures[b] for p, b in inputs) + ')'
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def smt(self, bit, prefix, lines, defined, leaves):
        """Appends SMT-LIB definitions of the cone's nets, inputs first, and returns the term of the bit."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                if key[0] == 'const':
                    defined[current] = 'true' if key[1] else 'false'
                else:
                    name = 'leaf_' + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
                    leaves[name] = key
                    defined[current] = name
                stack.pop()
                continue
            _, cell_name, pin = self.driver[current]
            cell = self.cells[cell_name]
            inputs = {p: bits[0] for p, bits in cell['connections'].items() if cell['port_directions'][p] == 'input'}
            pending = [b for b in inputs.values() if b not in defined]
            if pending:
                stack.extend(pending)
                continue
            term = smt_function(self.functions[cell['type']][pin])
            term = re.sub(r'\{(\w+)\}', lambda m: defined[inputs[m.group(1)]], term)
            name = f'{prefix}_{current}'
            lines.append(f'(define-fun {name} () Bool {term})')
            defined[current] = name
            stack.pop()
        return defined[bit]

    def end_points(self):
        """{(kind, name, pin): bit} for inputs of registers, gates and macros, and for output ports."""
        points = {}
        for name, cell in self.cells.items():
            if self.combinational(name):
                continue
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'input':
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f'{pin}[{index}]'
                        points[('cell', register_name(name), label)] = bit
        for name, port in self.ports.items():
            if port['direction'] == 'output':
                for index, bit in enumerate(port['bits']):
                    points[('port', port_bit(name, port, index))] = bit
        return points

    def cone(self, bit, cells, reused):
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None or reused(current):
                continue
            seen.add(current)
            name = self.driver[current][1]
            cells.add(name)
            cell = self.cells[name]
            for pin, bits in cell['connections'].items():
                if cell['port_directions'][pin] == 'input':
                    stack.extend(bits)


def prove(start, changed, start_points, changed_points, keys, path):
    """{key: True where z3 proves the two end points' functions equal, False where it finds a difference}."""
    lines = ['(set-logic QF_UF)']
    leaves = {}
    definitions = []
    start_defined = {}
    changed_defined = {}
    terms = []
    for key in keys:
        a = start.smt(start_points[key], 'start', definitions, start_defined, leaves)
        b = changed.smt(changed_points[key], 'changed', definitions, changed_defined, leaves)
        terms.append((a, b))
    lines += [f'(declare-const {name} Bool)' for name in sorted(leaves)]
    lines += definitions
    for a, b in terms:
        lines += ['(push 1)', f'(assert (not (= {a} {b})))', '(check-sat)', '(pop 1)']
    open(path, 'w').write('\n'.join(lines) + '\n')
    if not keys:
        return {}
    result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(keys) or any(a not in ('sat', 'unsat') for a in answers):
        raise SystemExit(f'cones: z3 did not decide every end point: {result.stdout[:400]} {result.stderr[:400]}')
    return {key: answer == 'unsat' for key, answer in zip(keys, answers)}


def port_bit(name, port, index):
    return name if len(port['bits']) == 1 else f'{name}[{index + port.get("offset", 0)}]'


def register_name(name):
    """A register keeps its name across netlists; Yosys appends the kind of flop, which a change can alter."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--top', default='rsmp_top')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--proof', required=True)
    parser.add_argument('--final', required=True, help="the start's final Verilog netlist")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, arguments.top, functions)
    changed = Netlist(arguments.changed, arguments.top, functions)

    # registers pair by name without the flop kind
    start_names = {register_name(n): n for n in start.cells if not start.combinational(n)}
    changed_names = {register_name(n): n for n in changed.cells if not changed.combinational(n)}

    start_points = start.end_points()
    changed_points = changed.end_points()

    added = sorted(k for k in changed_points if k not in start_points)
    removed = sorted(k for k in start_points if k not in changed_points)
    # Equal structure proves equal function. Otherwise the random vectors show most differences, and an end point
    # that they leave equal is proved by z3, since a decode of one address is hit by few random vectors.
    common = sorted(k for k in changed_points if k in start_points)
    alike = [k for k in common if start.signature(start_points[k]) == changed.signature(changed_points[k])]
    differing = [k for k in common if k not in set(alike)
                 and start.value(start_points[k]) != changed.value(changed_points[k])]
    unproved = [k for k in common if k not in set(alike) and k not in set(differing)]
    proved = prove(start, changed, start_points, changed_points, unproved, arguments.proof)
    differing = sorted(differing + [k for k in unproved if not proved[k]])

    new_registers = sorted(n for n in changed_names if n not in start_names)
    lost_registers = sorted(n for n in start_names if n not in changed_names)

    # A gate output of the changed netlist whose cone has the structure of one in the start is taken from the
    # start's net, where the start's final netlist still has a net of that name. Only the rest is copied.
    start_by_signature = {}
    for bit, driver in start.driver.items():
        if driver[0] == 'cell' and start.combinational(driver[1]):
            start_by_signature.setdefault(start.signature(bit), bit)
    final_nets = set(re.findall(r'^\s*wire\s+(?:\[[^]]*\]\s*)?\\?(\S+)\s*;', open(arguments.final).read(), re.M))

    def reused(bit):
        if changed.leaf(bit) is not None:
            return None
        match = start_by_signature.get(changed.signature(bit))
        if match is None:
            return None
        for name in start.all_names.get(match, []):
            if name in final_nets:
                return name
        return None

    # cones of the patched end points in the changed netlist
    patched = added + differing
    cone_cells = set()
    for key in patched:
        changed.cone(changed_points[key], cone_cells, reused)
    cone_cells = sorted(cone_cells)

    nets = {}
    taken = {}

    def net_of(bit):
        name = reused(bit)
        if name is not None:
            taken[name] = True
            return ['start', name]
        key = changed.source(bit)
        if key is not None:
            if key[0] == 'const':
                raise SystemExit(f'cones: constant {key[1]} on a cone input; synthesis should have tied it')
            return ['leaf'] + list(key[1:]) if key[0] == 'cell' else ['port', key[1]]
        if bit not in nets:
            nets[bit] = f'eco_net_{len(nets)}'
        return ['net', nets[bit]]

    lines = ['# generated by flow/eco/cones.py from the start and changed netlists; do not edit']
    lines.append('set eco_registers {')
    for name in new_registers:
        cell = changed.cells[changed_names[name]]
        lines.append(f"  {{{tcl_word(changed_names[name])} {cell['type']}}}")
    lines.append('}')
    lines.append('set eco_gates {')
    for index, name in enumerate(cone_cells):
        cell = changed.cells[name]
        pins = []
        for pin, bits in sorted(cell['connections'].items()):
            pins.append('{' + pin + ' ' + ' '.join(tcl_word(w) for w in net_of(bits[0])) + '}')
        lines.append(f'  {{eco_{index} {cell["type"]} {{{" ".join(pins)}}} {tcl_word(name)}}}')
    lines.append('}')
    lines.append('set eco_connections {')
    for key in patched:
        source = ' '.join(tcl_word(w) for w in net_of(changed_points[key]))
        if key[0] == 'cell':
            key = ('cell', changed_names[key[1]], key[2])
        target = ' '.join(tcl_word(w) for w in key)
        lines.append(f'  {{{{{target}}} {{{source}}}}}')
    lines.append('}')
    open(arguments.patch, 'w').write('\n'.join(lines) + '\n')

    report = [
        f'start netlist: {len(start.cells)} cells; changed netlist: {len(changed.cells)} cells',
        f'end points compared: {len(start_points)} in the start, {len(changed_points)} in the changed design, '
        f'on {VECTORS} random vectors',
        f'new registers: {len(new_registers)}; registers lost: {len(lost_registers)}',
        f'end points alike in structure: {len(alike)}; proved equal by z3: {sum(proved.values())}; '
        f'shown to differ: {len(differing)}',
        f'end points added: {len(added)}; removed: {len(removed)}; with a changed function: {len(differing)}',
        f'cone gates copied: {len(cone_cells)}; cone nets: {len(nets)}; start nets taken: {len(taken)}',
    ]
    for key in removed:
        report.append('removed ' + ' '.join(key[1:]))
    for key in differing:
        report.append('changed ' + ' '.join(key[1:]))
    for key in added:
        report.append('added ' + ' '.join(key[1:]))
    open(arguments.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report[:5]))
    if lost_registers or removed:
        print('cones: the change removes registers or end points, which this patch does not handle', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
