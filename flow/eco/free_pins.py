#!/usr/bin/env python3
"""Output pins of spare cells that no other net's Metal2 or via covers in a routed DEF.

Arguments: DEF LEF OUT. A spare cell's output had no net in the base, so other nets were routed over it. Where their
wires are held, the router has no access to such a pin, so the change takes only cells whose outputs are free.
Writes one line a spare output pin: the cell, the pin, and 'free' or the nets that cover it."""

import re
import sys

VIA_HALF = 0.15
ROW = 3.78
WIRE_HALF = 0.1


def macros(path):
    text = open(path).read()
    result = {}
    for match in re.finditer(r'^MACRO (\S+)\n(.*?)^END \1\n', text, re.M | re.S):
        body = match.group(2)
        size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
        pins = {}
        for pin in re.finditer(r'PIN (\S+)\n(.*?)END \1\n', body, re.S):
            if 'DIRECTION OUTPUT' in pin.group(2):
                pins[pin.group(1)] = [tuple(map(float, r)) for r in
                                      re.findall(r'RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)', pin.group(2))]
        result[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return result


def placed(rects, x, y, width, height, orient):
    if orient == 'N':
        return [(x + a, y + b, x + c, y + d) for a, b, c, d in rects]
    if orient == 'FS':
        return [(x + a, y + height - d, x + c, y + height - b) for a, b, c, d in rects]
    if orient == 'FN':
        return [(x + width - c, y + b, x + width - a, y + d) for a, b, c, d in rects]
    if orient == 'S':
        return [(x + width - c, y + height - d, x + width - a, y + height - b) for a, b, c, d in rects]
    sys.exit(f'free_pins: orientation {orient} is not handled')


def metal2(statement):
    """Metal2 wires and the Metal2 pads of Via1 and Via2 of one net statement, as boxes in um."""
    boxes = []
    for path in re.split(r'\+ (?:ROUTED|FIXED|COVER)|\bNEW\b', statement)[1:]:
        tokens = path.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                if tokens[index + 1] != '*':
                    x = int(tokens[index + 1]) / 1000
                if tokens[index + 2] != '*':
                    y = int(tokens[index + 2]) / 1000
                points.append((x, y))
                index += 4
                continue
            if token == 'RECT':
                a, b, c, d = (int(v) / 1000 for v in tokens[index + 2:index + 6])
                if layer == 'Metal2':
                    boxes.append((x + a, y + b, x + c, y + d))
                index += 7
                continue
            if token.startswith(('Via1', 'Via2')) and points:
                boxes.append((x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
            if token == '+':
                break
            index += 1
        if layer == 'Metal2':
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((min(x0, x1) - WIRE_HALF, min(y0, y1) - WIRE_HALF,
                              max(x0, x1) + WIRE_HALF, max(y0, y1) + WIRE_HALF))
    for match in re.finditer(r'\+ RECT Metal2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
        boxes.append(tuple(int(v) / 1000 for v in match.groups()))
    return boxes


def main():
    definition, lef, out = sys.argv[1:4]
    text = open(definition).read()
    cells = macros(lef)
    components = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    pins = []
    for match in re.finditer(r'^\s*- (spare_\d+_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)',
                             components, re.M):
        name, master, x, y, orient = match.groups()
        width, height, outputs = cells[master]
        for pin, rects in sorted(outputs.items()):
            pins.append((name, pin, placed(rects, int(x) / 1000, int(y) / 1000, width, height, orient)))
    if not pins:
        sys.exit('free_pins: no spare cell in the DEF')

    # pins by the rows that they span, so that each wire is compared with the pins of its rows alone
    rows = {}
    for key, (name, pin, rects) in enumerate(pins):
        for row in range(int(min(r[1] for r in rects) // ROW), int(max(r[3] for r in rects) // ROW) + 1):
            rows.setdefault(row, []).append(key)

    # wires of every net but the spare cells' own
    nets = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.M | re.S).group(1)
    covers = {(name, pin): set() for name, pin, _ in pins}
    for statement in nets.split(';\n'):
        match = re.match(r'\s*- (\S+)', statement)
        if not match or match.group(1).startswith('spare_') or '+ ROUTED' not in statement:
            continue
        for a, b, c, d in metal2(statement):
            keys = set()
            for row in range(int(b // ROW), int(d // ROW) + 1):
                keys.update(rows.get(row, ()))
            for key in keys:
                name, pin, rects = pins[key]
                if any(a < r and c > p and b < s and d > q for p, q, r, s in rects):
                    covers[(name, pin)].add(match.group(1))

    with open(out, 'w') as file:
        for name, pin, _ in pins:
            nets = covers[(name, pin)]
            file.write(f'{name} {pin} ' + (' '.join(sorted(nets)) if nets else 'free') + '\n')
    covered = sum(1 for key in covers if covers[key])
    print(f'free_pins: {len(pins) - covered} of {len(pins)} spare output pins free')


if __name__ == '__main__':
    main()
