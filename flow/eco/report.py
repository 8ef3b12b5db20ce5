#!/usr/bin/env python3
"""Report of a metal-only ECO: spare cells used, nets rewired and rerouted, layers changed, timing and the used
flops' clock arrivals against the start's, and the stages' wall time. Every input must be present and parse."""

import argparse
import csv
import os
import re
import sys


# clock pin slew bar of the sign-off tool at the typical corner
CLOCK_SLEW_NS = 0.150


def fail(message):
    sys.exit(f'eco report: {message}')


def read(path):
    if not os.path.isfile(path):
        fail(f'missing {path}')
    return open(path).read()


def flat_timing(directory):
    """{(mode, corner): (setup WNS, hold WNS)} from the flat timing check's logs."""
    result = {}
    for scene in ('func_slow', 'func_fast', 'shift_slow', 'shift_fast'):
        text = read(f'{directory}/{scene}.log')
        match = re.search(rf'^PASS flat_timing {scene}: setup WNS (\S+) TNS \S+ ns, hold WNS (\S+) TNS', text, re.M)
        if not match:
            fail(f'no passing result in {directory}/{scene}.log')
        result[tuple(scene.split('_'))] = (float(match.group(1)), float(match.group(2)))
    return result


def arrivals(path):
    rows = list(csv.DictReader(open(path)))
    if not rows:
        fail(f'no rows in {path}')
    return {row['flop']: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--eco', required=True, help="the ECO's stage folder")
    parser.add_argument('--start', required=True, help="the start's stage folder")
    parser.add_argument('--flat-before', required=True)
    parser.add_argument('--flat-after', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    eco = arguments.eco
    lines = []

    # spare cells
    used = read(f'{eco}/spare_used.txt').split()
    masters = dict(re.findall(r'^access error: (spare_\S+)\s+(sg13g2_\S+)$', read(f'{eco}/eco_1_edit.log'), re.M))
    missing = [name for name in used if name not in masters]
    if missing:
        fail(f'no cell kind for {" ".join(missing)} in the edit log')
    lines.append(f'spare cells used: {len(used)}')
    islands = {}
    for name in used:
        islands.setdefault(name.split('_')[1], []).append(f'{name} ({masters[name]})')
    for island in sorted(islands):
        lines.append(f'  island {island}: ' + ', '.join(islands[island]))

    # nets
    touched = [line.split()[0] for line in read(f'{eco}/touched.txt').splitlines() if line.strip()]
    wires = read(f'{eco}/eco_wires.rpt')
    cells = re.search(r'^cells: .*$', wires, re.M)
    rerouted = re.search(r'^NETS: .* (\d+) with other shapes, (\d+) of them not touched by the change$', wires, re.M)
    layers = re.search(r'^layers and vias of the changed shapes: (.*)$', wires, re.M)
    if not (cells and rerouted and layers):
        fail(f'{eco}/eco_wires.rpt does not parse')
    lines.append(f'nets rewired: {len(touched)}; nets whose wires differ from the start: {rerouted.group(1)}, '
                 f'{rerouted.group(2)} of them not rewired')
    lines.append(f'{cells.group(0)}')
    lines.append(f'layers and vias of the changed wires: {layers.group(1)}')

    # masks
    masks = list(csv.DictReader(open(f'{eco}/mask_layers.csv'))) if os.path.isfile(f'{eco}/mask_layers.csv') else None
    if not masks:
        fail(f'no rows in {eco}/mask_layers.csv')
    differing = [f"{row['name']} ({row['layer']}, {row['differing_polygons']} polygons)" for row in masks
                 if int(row['differing_polygons'])]
    lines.append(f'mask layers of the stream that differ from the start: {len(differing)} of {len(masks)}')
    for entry in differing:
        lines.append(f'  {entry}')

    # timing
    before = flat_timing(arguments.flat_before)
    after = flat_timing(arguments.flat_after)
    lines.append('flat timing (ns)       setup before  after    hold before  after')
    for key in sorted(before):
        lines.append(f'  {key[0]:5} {key[1]:5}          {before[key][0]:8.3f} {after[key][0]:8.3f}'
                     f'    {before[key][1]:8.3f} {after[key][1]:8.3f}')

    # clock arrivals of the used flops
    for corner in ('slow', 'fast'):
        start_rows = arrivals(f'{arguments.start}/spare_arrivals_{corner}.csv')
        eco_rows = arrivals(f'{eco}/spare_arrivals_{corner}.csv')
        for name in used:
            if name not in eco_rows:
                continue
            row = eco_rows[name]
            was = start_rows.get(name, {}).get('difference_ns', 'none')
            lines.append(f"used flop {name} at {corner}: arrival {row['arrival_ns']} ns, {row['difference_ns']} ns "
                         f"from its {row['neighbour_distance_um']} um neighbours (start {was} ns)")

    # clock slew below the opened spare gates, against the bar at the typical corner
    for corner in ('slow', 'typ', 'fast'):
        found = re.findall(r'^clock_slew: \S+ (\S+), (\d+) pins, worst (\S+) ns at (\S+)$',
                           read(f'{eco}/clock_slew_{corner}.log'), re.M)
        if not found:
            fail(f'no result in {eco}/clock_slew_{corner}.log')
        for gate, pins, worst, pin in found:
            lines.append(f'clock slew below {gate} at {corner}: worst {float(worst) * 1000:.0f} ps at {pin}, {pins} pins')
            if corner == 'typ' and float(worst) > CLOCK_SLEW_NS:
                fail(f'clock slew below {gate} is {worst} ns at the typical corner, over {CLOCK_SLEW_NS} ns')

    # wall time, from the taps, the first product, to the stream
    first = f'{os.path.dirname(eco)}/taps.tcl'
    stream = f'{eco}/6_final.gds'
    for path in (first, stream):
        if not os.path.isfile(path):
            fail(f'missing {path}')
    seconds = os.path.getmtime(stream) - os.path.getmtime(first)
    if seconds < 0:
        fail(f'{stream} is older than {first}, so the stages did not run in one pass')
    lines.append(f'wall time from the taps to the stream: {seconds:.0f} s')

    open(arguments.output, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
