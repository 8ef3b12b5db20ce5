#!/usr/bin/env python3
"""Held wires for a metal-only change.

Arguments: DEF TOUCHED TECH_LEF OUT. Every net of DEF that is not listed in TOUCHED (a net name first on each
line) becomes a special net whose wires, vias and patches are special shapes, so that the detailed router keeps
them as they are and routes only the touched nets."""

import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"hold_wires: no {name} section")
    return match


def statements(body):
    return [part.strip() + " ;" for part in body.split(";\n") if part.strip().startswith("- ")]


def touched_names(path):
    return {line.split()[0] for line in open(path) if line.strip()}


def widths(path, units):
    result = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and routing and layer not in result:
            result[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return result


def special(statement, width_of):
    """A regular net statement as a special net, each wire as a rectangle and each via at its point."""
    head = re.split(r"\n\s*\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", statement)[0]
    head = head.rstrip(" ;")
    rects = []
    vias = []
    paths = []
    statement_paths = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]
    for path in statement_paths:
        path = re.split(r"\+ (?!MASK)|;", path)[0]
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = width_of[layer]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                extension = width // 2
                step = 4
                if tokens[index + 3] != ")":
                    extension = int(tokens[index + 3])
                    step = 5
                last = points[-1] if points else None
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y, extension))
                index += step
            elif token == "RECT":
                x, y = points[-1][:2]
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif token in ("MASK", "VIRTUAL", "TAPER", "STYLE", "TAPERRULE"):
                sys.exit(f"hold_wires: {token} in a net's route is not handled")
            else:
                x, y = points[-1][:2]
                vias.append((layer, token, x, y))
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if (x1, y1) == (x2, y2):
                continue
            if x1 != x2 and y1 != y2:
                sys.exit("hold_wires: a diagonal wire")
            # A wire with the default extension stays a path, which the router extends by half its width as it
            # does a regular wire. Written as a rectangle already extended, it was extended a second time, and
            # a via 0.28 um from its end was reported at 0.18 um.
            half = width // 2
            if e1 == half and e2 == half:
                paths.append((layer, width, x1, y1, x2, y2))
            elif y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x2 < x1:
                    low, high = high, low
                rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            else:
                low, high = (y1, e1), (y2, e2)
                if y2 < y1:
                    low, high = high, low
                rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
    lines = [head]
    for index, (layer, via, x, y) in enumerate(vias):
        lines.append(f"  {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    for index, (layer, width, x1, y1, x2, y2) in enumerate(paths):
        lines.append(f"  {'+ ROUTED' if index == 0 and not vias else 'NEW'} {layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;", len(vias), len(rects) + len(paths)


def hold(def_path, touched_path, lef_path, out_path):
    text = open(def_path).read()
    touched = touched_names(touched_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("hold_wires: the DEF gives no units")
    width_of = widths(lef_path, int(units.group(1)))
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")

    kept = []
    held = []
    via_count = rect_count = 0
    for statement in statements(nets.group(2)):
        name = statement.split()[1]
        if name in touched:
            kept.append(statement)
            continue
        converted, vias, rects = special(statement, width_of)
        held.append(converted)
        via_count += vias
        rect_count += rects
    missing = touched - {statement.split()[1] for statement in kept}
    if missing:
        sys.exit(f"hold_wires: touched nets not in the DEF: {sorted(missing)}")

    old_specials = statements(specials.group(2))
    new_specials = "SPECIALNETS %d ;\n%s\nEND SPECIALNETS\n" % (
        len(old_specials) + len(held), "\n".join(old_specials + held))
    new_nets = "NETS %d ;\n%s\nEND NETS\n" % (len(kept), "\n".join(kept))
    first, second = sorted([(specials.start(), specials.end(), new_specials), (nets.start(), nets.end(), new_nets)])
    out = text[:first[0]] + first[2] + text[first[1]:second[0]] + second[2] + text[second[1]:]
    open(out_path, "w").write(out)
    print(f"hold_wires: {len(held)} nets held as special nets ({via_count} vias, {rect_count} rectangles), "
          f"{len(kept)} left to route")


hold(*sys.argv[1:5])
