#!/usr/bin/env python3
"""Finds the nets of a flat netlist that carry given functions of its registers and ports.

A query names a function in Liberty syntax (! * + ^ and parentheses) over register outputs and input ports, written
in braces ({u_regif.request_write}), or over earlier queries by name. Every net of the netlist is simulated on random
vectors, and a net whose vector equals the query's, or its complement, is proved equal by z3 over both cones. Nets
joined by buffers and delay cells count as one tap, named by the net that a logic gate drives. A query that
finds no tap, or taps behind more than one gate, stops the script. A query of the kind 'never' is proved to be 0
for every value of its inputs, and one of the kind 'define' only names a function for later queries.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

cones.VECTORS = 8192
cones.MASK = (1 << cones.VECTORS) - 1

REPEATERS = re.compile(r'^sg13g2_(buf|dlygate|dlyb|clkbuf)')


def read_queries(path):
    queries = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in ('true', 'inverted', 'never', 'define'):
            raise SystemExit(f'taps: {path}:{number}: expected NAME true|inverted|never|define FUNCTION')
        queries.append((fields[0], fields[1], fields[2]))
    return queries


def leaf_key(netlist, name):
    """The cone key of a register output or input port, as cones.Netlist names it."""
    for port, data in netlist.ports.items():
        if data['direction'] == 'input':
            for index in range(len(data['bits'])):
                if cones.port_bit(port, data, index) == name:
                    return ('port', name)
    registers = {cones.register_name(cell) for cell in netlist.cells if not netlist.combinational(cell)}
    if name not in registers:
        raise SystemExit(f'taps: no register or input port {name}')
    return ('cell', name, 'Q')


def expand(function, definitions):
    """Replaces earlier query names by their parenthesised functions."""
    return re.sub(r'(?<![{\w.\[])\b([a-z_][a-z0-9_]*)\b(?![\w.\]}])',
                  lambda m: '(' + definitions[m.group(1)] + ')' if m.group(1) in definitions else m.group(0),
                  function)


def odb_name(name):
    """The database escapes the brackets of a bit that the netlist writer named as an escaped identifier."""
    return name.replace('[', '\\[').replace(']', '\\]')


def driver_type(netlist, bit):
    driver = netlist.driver[bit]
    return netlist.cells[driver[1]]['type'] if driver[0] == 'cell' else 'port'


def never(liberty_text, leaves, target, path):
    """Proves that a function is 0 for every input, or stops the script."""
    if target:
        raise SystemExit(f'taps: a random vector sets {liberty_text}')
    term = re.sub(r'\{(\w+)\}', lambda m: m.group(1), cones.smt_function(liberty_text))
    smt = [f'(declare-const {label} Bool)' for label in sorted(leaves)]
    smt += [f'(assert {term})', '(check-sat)']
    open(path, 'w').write('\n'.join(smt) + '\n')
    run = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True, timeout=600)
    if run.stdout.split() != ['unsat']:
        raise SystemExit(f'taps: not proved 0: {liberty_text}: {run.stdout[:200]} {run.stderr[:200]}')
    return 'proved 0 by z3'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='Yosys JSON of the flat netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--queries', required=True)
    parser.add_argument('--top', default='rsmp_top')
    parser.add_argument('--tcl', required=True, help='tap nets as a Tcl array')
    parser.add_argument('--report', required=True)
    parser.add_argument('--proof', required=True)
    arguments = parser.parse_args()

    functions, _ = cones.read_liberty(arguments.liberty)
    netlist = cones.Netlist(arguments.netlist, arguments.top, functions)

    # net names and buffer roots
    bits = sorted(bit for bit in netlist.driver if isinstance(bit, int))
    names = {bit: netlist.names.get(bit, str(bit)) for bit in bits}

    def root(bit):
        seen = set()
        while bit not in seen:
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None or driver[0] != 'cell':
                return bit
            cell = netlist.cells[driver[1]]
            if not REPEATERS.match(cell['type']):
                return bit
            bit = cell['connections']['A'][0]
        return bit

    values = {bit: netlist.value(bit) for bits_driven in [bits] for bit in bits_driven}

    definitions = {}
    results = []
    lines = []
    for name, polarity, function in read_queries(arguments.queries):
        text = expand(function, definitions)
        definitions[name] = text
        if polarity == 'define':
            continue
        leaves = {}
        scope = {}

        def placeholder(match):
            key = leaf_key(netlist, match.group(1))
            label = 'leaf_' + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
            leaves[label] = key
            scope[label] = cones.leaf_value(key)
            return label

        liberty_text = re.sub(r'\{([^}]+)\}', placeholder, text)
        target = cones.evaluate(liberty_text, scope)
        if polarity == 'never':
            lines.append(f'{name} never {function}')
            lines.append('  ' + never(liberty_text, leaves, target, f'{arguments.proof}.{name}.smt2'))
            results.append((name, None, target))
            continue
        wanted = target if polarity == 'true' else ~target & cones.MASK
        candidates = [bit for bit in bits if values[bit] == wanted]

        # each candidate proved by z3 against the query
        smt = ['(set-logic QF_UF)']
        definitions_smt = []
        defined = {}
        cone_leaves = dict(leaves)
        terms = [netlist.smt(bit, 'net', definitions_smt, defined, cone_leaves) for bit in candidates]
        query_term = cones.smt_function(liberty_text)
        query_term = re.sub(r'\{(\w+)\}', lambda m: m.group(1), query_term)
        smt += [f'(declare-const {label} Bool)' for label in sorted(cone_leaves)]
        smt += definitions_smt
        smt.append(f'(define-fun query () Bool {query_term})')
        for bit, term in zip(candidates, terms):
            inverted = values[bit] != target
            goal = f'(not {term})' if inverted else term
            smt += ['(push 1)', f'(assert (not (= query {goal})))', '(check-sat)', '(pop 1)']
        proof = f'{arguments.proof}.{name}.smt2'
        open(proof, 'w').write('\n'.join(smt) + '\n')
        answers = []
        if candidates:
            run = subprocess.run(['z3', '-smt2', proof], capture_output=True, text=True, timeout=1800)
            answers = run.stdout.split()
            if len(answers) != len(candidates) or any(a not in ('sat', 'unsat') for a in answers):
                raise SystemExit(f'taps: z3 did not decide {name}: {run.stdout[:300]} {run.stderr[:300]}')
        proved = [bit for bit, answer in zip(candidates, answers) if answer == 'unsat']

        groups = {}
        for bit in proved:
            groups.setdefault(root(bit), []).append(bit)
        lines.append(f'{name} {polarity} {function}')
        lines.append(f'  candidates {len(candidates)}, proved {len(proved)}, taps {len(groups)}')
        for tap, members in sorted(groups.items(), key=lambda item: names[item[0]]):
            sign = 'inverted' if values[tap] != target else 'true'
            driver = netlist.driver[tap]
            cell = netlist.cells[driver[1]]['type'] if driver[0] == 'cell' else 'port'
            listed = sorted(names[m] for m in members)
            lines.append(f'  tap {names[tap]} ({sign}, driven by {cell}) with {len(members)} nets: '
                         + ' '.join(listed[:8]) + (' ...' if len(listed) > 8 else ''))
        results.append((name, groups, target))

    open(arguments.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    failed = [name for name, groups, _ in results if groups is not None and len(groups) != 1]
    if failed:
        raise SystemExit('taps: no single tap for ' + ', '.join(failed))
    with open(arguments.tcl, 'w') as tcl:
        for name, groups, target in results:
            if groups is None:
                continue
            tap, members = next(iter(groups.items()))
            tcl.write(f'set tap({name}) {{{odb_name(names[tap])}}}\n')
            # members driven by a buffer, with the delay cells left out, may serve a load nearer to them
            served = [m for m in members if m == tap or not re.match(r'^sg13g2_dly', driver_type(netlist, m))]
            tcl.write(f'set tap_members({name}) {{' + ' '.join('{' + odb_name(names[m]) + '}' for m in sorted(
                served, key=lambda m: names[m])) + '}\n')


if __name__ == '__main__':
    main()
