#!/usr/bin/env python3
"""Exceptions of the ECO's frozen check, as TOML, from the ECO's change record and patch.

Names are written as sign-off prints them, with bare brackets. Removed diodes are left out, since the check
counts no change for them.
"""

import argparse
import re


def pattern(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cells', help='eco_cells.txt of the ECO stage')
    parser.add_argument('patch', help='patch.tcl of the cone step')
    arguments = parser.parse_args()

    record = {}
    for line in open(arguments.cells):
        kind, _, names = line.strip().partition(' ')
        record[kind] = names.split()
    patch = open(arguments.patch).read()
    registers = re.findall(r'^  \{\{(\S+)\} sg13g2_\w+\}$', patch, re.M)

    print('except = [')
    print('  # the change\'s registers, added on new leaf clock buffers')
    for name in registers:
        print(f'  "{pattern(name)}",')
    print('  # the change\'s other cells: cone gates, leaf clock buffers, port, fanout and repair buffers, delay cells')
    print('  # and diodes')
    print('  "eco_*",')
    print('  # cells of the start\'s read-data cones, which drive nothing once the new cones are in')
    for name in sorted(n for n in record.get('removed', []) if not n.startswith('ANTENNA_')):
        print(f'  "{pattern(name)}",')
    for kind in ('resized', 'moved'):
        if record.get(kind):
            raise SystemExit(f'frozen_except: start cells {kind}: {record[kind]}')
    print(']')


if __name__ == '__main__':
    main()
