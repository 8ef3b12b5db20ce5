#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design, and cells whose placement differs."""

import re
import sys


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        sys.exit(f"compare_wires: no {section} section")
    for statement in match.group(1).split(";\n"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement


def shapes(statement):
    """The route of a net as a set of wires, vias and rectangles, whatever order the writer chose."""
    result = set()
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
        path = re.split(r"\+ (?!MASK)", path)[0]
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                extension = tokens[index + 3] if tokens[index + 3] != ")" else None
                new = (point[0] if x == "*" else x, point[1] if y == "*" else y)
                if point is not None and new != point:
                    result.add(("wire", layer, *sorted([point, new]), extension))
                point = new
                index += 5 if extension else 4
            elif token == "RECT":
                result.add(("rect", layer, point, tuple(tokens[index + 2:index + 6])))
                index += 7
            elif token == "VIRTUAL":
                index += 5
            elif token in ("MASK", "TAPER", "STYLE", "TAPERRULE"):
                index += 2
            else:
                result.add(("via", token, point))
                layer = None
                index += 1
    return result


def nets(text, section):
    result = {}
    for statement in statements(text, section):
        name = statement.split()[1]
        result[name] = (statement, shapes(statement))
    return result


def components(text):
    result = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        result[words[1]] = (words[2], place.groups() if place else None)
    return result


def main():
    before = open(sys.argv[1]).read()
    after = open(sys.argv[2]).read()
    touched = set(open(sys.argv[3]).read().split()) if len(sys.argv) > 3 else set()

    cells_before = components(before)
    cells_after = components(after)
    moved = sorted(name for name in cells_before if cells_after.get(name) != cells_before[name])
    added = sorted(set(cells_after) - set(cells_before))
    print(f"cells: {len(cells_before)} before, {len(cells_after)} after, "
          f"{len(moved)} changed or removed, {len(added)} added")
    for name in moved + added:
        print(f"  cell {name}: {cells_before.get(name)} -> {cells_after.get(name)}")

    layers = set()
    for section in ("SPECIALNETS", "NETS"):
        nets_before = nets(before, section)
        nets_after = nets(after, section)
        text_changed = []
        shape_changed = []
        for name in sorted(set(nets_before) | set(nets_after)):
            statement_before, shapes_before = nets_before.get(name, ("", set()))
            statement_after, shapes_after = nets_after.get(name, ("", set()))
            if statement_before == statement_after:
                continue
            text_changed.append(name)
            if shapes_before != shapes_after:
                shape_changed.append((name, len(shapes_before - shapes_after), len(shapes_after - shapes_before)))
        untouched = [entry for entry in shape_changed if entry[0] not in touched]
        for name, _, _ in shape_changed:
            _, shapes_before = nets_before.get(name, ("", set()))
            _, shapes_after = nets_after.get(name, ("", set()))
            for shape in shapes_before ^ shapes_after:
                layers.add(shape[1])
        print(f"{section}: {len(nets_before)} before, {len(nets_after)} after, {len(text_changed)} with other text, "
              f"{len(shape_changed)} with other shapes, {len(untouched)} of them not touched by the change")
        for name, removed, new in shape_changed:
            mark = "touched" if name in touched else "NOT TOUCHED"
            print(f"  {section} {name}: {removed} shapes removed, {new} added ({mark})")
    print(f"layers and vias of the changed shapes: {' '.join(sorted(layers)) if layers else 'none'}")


main()
