#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsmp_model as model  # noqa: E402
from make_cases import package_htaps  # noqa: E402

IMAGE_LINES = 32
FIRST_CENTRE = (0, 6, 14, 20)
CENTRES = 10
Q_LOW = -(1 << 17)
Q_HIGH = (1 << 17) - 1
ONE = 1 << 14
SLOPE_LIMIT = 1 << 15
END_MARK = 0xE0D


def clip(value):
    return max(Q_LOW, min(Q_HIGH, int(round(value))))


def pixels_to_q(pixels):
    return clip(pixels * ONE)


def flat(pixels):
    return [pixels_to_q(pixels)] * model.PATCHES


def ramp(strip, start, slope):
    # slope in pixels per pixel, start is the value at the centre of the strip
    middle = (model.STRIP_PIXELS * strip + model.STRIP_PIXELS // 2 - 32) / model.PATCH
    return [clip(start * ONE + slope * model.PATCH * ONE * (patch - middle))
            for patch in range(model.PATCHES)]


def strip_ramp(strip, start, end):
    # linear across the strip and flat beyond it, so that other strips leave Dmin alone
    left = model.STRIP_PIXELS * strip
    right = left + model.STRIP_PIXELS - 1
    values = []
    for patch in range(model.PATCHES):
        centre = min(max(model.PATCH * patch + 32, left), right)
        values.append(pixels_to_q(start + (end - start) * (centre - left) / (right - left)))
    return values


def uneven_advances(strip, dx):
    positions = [(((index + model.GUARD) << 20) + model.offset_at(dx, model.STRIP_PIXELS * strip + index))
                 >> 20 for index in range(model.STRIP_PIXELS)]
    return sum(after - before != 1 for before, after in zip(positions, positions[1:]))


def seam_ramp(strip, slopes):
    # slopes[n] is the slope after the n-th centre that the strip's pixels reach, in units of
    # 1/32 pixel per pixel. the ramp is centred on the strip, clipped only beyond it, and then
    # moved by up to a pixel to give the most double or zero advances.
    left = max(0, (model.STRIP_PIXELS * strip - 32) >> 6)
    right = min(model.PATCHES - 1, ((model.STRIP_PIXELS * strip + model.STRIP_PIXELS - 33) >> 6) + 1)
    values = [0] * model.PATCHES
    for patch in range(left + 1, model.PATCHES):
        index = min(patch - 1 - left, len(slopes) - 1)
        values[patch] = values[patch - 1] + (slopes[index] * SLOPE_LIMIT if patch <= right else 0)
    for patch in range(left - 1, -1, -1):
        values[patch] = values[left]
    centre = -(min(values) + max(values) + 1) // 2
    best = None
    for shift in range(centre - ONE, centre + ONE, ONE // 64):
        dx = [max(Q_LOW, min(Q_HIGH, value + shift)) for value in values]
        count = uneven_advances(strip, dx)
        if best is None or count > best[0]:
            best = (count, dx)
    return best[1]


def zigzag(low, high):
    return [pixels_to_q(low if patch % 2 == 0 else high) for patch in range(model.PATCHES)]


def walk(rng, start, step, low=-8.0, high=7.99):
    values = []
    value = start
    for _ in range(model.PATCHES):
        values.append(pixels_to_q(value))
        value = max(low, min(high, value + rng.uniform(-step, step)))
    return values


# image

def make_image(rng):
    image = [[0] * model.STRIP_COLUMNS for _ in range(IMAGE_LINES)]
    column = 0
    while column < model.STRIP_COLUMNS:
        width = rng.randint(8, 48)
        kind = rng.choice(["noise", "noise", "checker", "checker", "ramp", "plateau", "bars"])
        period_x = rng.randint(1, 8)
        period_y = rng.randint(1, 6)
        level = rng.choice([0, 255])
        for x in range(column, min(column + width, model.STRIP_COLUMNS)):
            for line in range(IMAGE_LINES):
                if kind == "noise":
                    value = rng.randint(0, 255)
                elif kind == "checker":
                    value = 255 if (x // period_x + line // period_y) % 2 else 0
                elif kind == "ramp":
                    value = (7 * x + 13 * line) % 256
                elif kind == "plateau":
                    value = level if rng.random() < 0.9 else 255 - level
                else:
                    value = 255 if (line // period_y) % 2 else rng.randint(0, 40)
                image[line][x] = value
        column += width
    return image


# coefficient tables, as lists of 16 phases

def lanczos_table(taps=model.VTAPS, lobes=3):
    table = []
    for phase in range(model.PHASES):
        fraction = phase / model.PHASES
        weights = []
        for tap in range(taps):
            distance = tap - (taps // 2 - 1) - fraction
            if distance == 0:
                weight = 1.0
            elif abs(distance) >= lobes:
                weight = 0.0
            else:
                angle = math.pi * distance
                weight = lobes * math.sin(angle) * math.sin(angle / lobes) / (angle * angle)
            weights.append(weight)
        total = sum(weights)
        row = [int(round(256 * weight / total)) for weight in weights]
        row[taps // 2 - 1 if fraction < 0.5 else taps // 2] += 256 - sum(row)
        table.append(row)
    return table


def cubic_table(taps=model.VTAPS, sharpness=-0.75):
    def kernel(distance):
        distance = abs(distance)
        if distance <= 1:
            return (sharpness + 2) * distance ** 3 - (sharpness + 3) * distance ** 2 + 1
        if distance < 2:
            return sharpness * (distance ** 3 - 5 * distance ** 2 + 8 * distance - 4)
        return 0.0
    table = []
    for phase in range(model.PHASES):
        fraction = phase / model.PHASES
        row = [int(round(256 * kernel(tap - (taps // 2 - 1) - fraction))) for tap in range(taps)]
        row[taps // 2 - 1 if fraction < 0.5 else taps // 2] += 256 - sum(row)
        table.append(row)
    return table


def harsh_table(rng, taps=model.VTAPS):
    # odd phases are full-range random, so both filters saturate at both ends
    table = []
    for phase in range(model.PHASES):
        if phase % 2:
            row = [rng.randint(-512, 511) for _ in range(taps)]
        else:
            row = [rng.randint(-60, 60) for _ in range(taps)]
            row[taps // 2 - 1] += 256 - sum(row)
            row[taps // 2 - 1] = max(-512, min(511, row[taps // 2 - 1]))
        table.append(row)
    table[3] = [-512] * taps
    table[5] = [511] * taps
    return table


def table_writes(vertical, horizontal, htaps):
    writes = []
    for phase in range(model.PHASES):
        for tap in range(model.VTAPS):
            writes.append((model.VTAPS * phase + tap, vertical[phase][tap]))
    if htaps != model.VTAPS:
        for phase in range(model.PHASES):
            for tap in range(htaps):
                writes.append((model.HORIZONTAL_BASE + htaps * phase + tap, horizontal[phase][tap]))
    return writes


def entries_after(writes, htaps):
    entries = model.default_entries(htaps)
    for address, value in writes:
        entries[address] = value & 0x3FF
    return entries


# one line of one strip

def tile_line(image, y, strip, dx, dy, entries, htaps):
    reach = htaps // 2 - 1
    dmin, dmax = model.line_window(dy)
    ref = [[image[line % IMAGE_LINES]] * model.STRIPS for line in range(y + 48)]
    columns = model.vertical_filter(ref, y, dy, model.vertical_table(entries), strip)
    pixels = model.horizontal_filter(columns, dx, model.horizontal_table(entries, htaps),
                                     strip, htaps)

    positions = []
    for index in range(model.STRIP_PIXELS):
        offset = model.offset_at(dx, model.STRIP_PIXELS * strip + index)
        positions.append((((index + model.GUARD) << 20) + offset) >> 20)
    advances = [after - before for before, after in zip(positions, positions[1:])]
    if min(advances) < 0 or max(advances) > 2:
        raise ValueError("position advance out of range in line %d" % y)
    first = positions[0] - reach
    last = positions[-1] - reach + htaps - 1
    steepest = max(abs(model.offset_at(dx, model.STRIP_PIXELS * strip + index + 1)
                       - model.offset_at(dx, model.STRIP_PIXELS * strip + index))
                   for index in range(model.STRIP_PIXELS - 1))

    p0 = FIRST_CENTRE[strip]
    u0 = model.PATCH * p0 + 32 - model.STRIP_PIXELS * strip + model.GUARD
    words = [(dx[p0 + n] & 0x3FFFF) | ((dy[p0 + n] & 0x3FFFF) << 18) for n in range(CENTRES)]
    words.append((u0 & 0x3FF) | ((dmin & 0xF) << 10) | (first << 14) | (last << 23))

    return {
        "strip": strip,
        "base": (y + model.GUARD_LINES - 2 + dmin) % IMAGE_LINES,
        "stalls": advances.count(2),
        "holds": advances.count(0),
        "slope": steepest,
        "spread": dmax - dmin,
        "words": words,
        "pixels": pixels,
        "vertical_saturated": sum(value in (-1024, 1023) for value in columns),
        "saturated": sum(value in (0, 1023) for value in pixels),
    }


# cases

def case_strips(rng):
    lines = []
    for strip in (0, 1, 2, 3, 2, 0, 3, 1):
        dx = walk(rng, rng.uniform(-6, 6), 1.9)
        dy = walk(rng, rng.uniform(-3, 3), 0.12, -7.5, 7.5)
        lines.append((strip, dx, dy))

    # the steepest legal ramps, falling across the strip or meeting rising segments at a seam
    for strip, slopes, dy in ((1, [1], 0.4), (1, [-1], -1.3), (2, [-1], 2.6), (3, [-1] * 3 + [1] * 4, 0.0),
                              (0, [1] * 3 + [-1] * 4, -0.7), (2, [-1] * 7 + [1], 1.2)):
        lines.append((strip, seam_ramp(strip, slopes), flat(dy)))
    return lanczos_table, lines


def case_offsets(rng):
    lines = [
        (0, flat(-8), flat(-8)),
        (3, flat(8), flat(8)),
        (1, zigzag(-8, 8), zigzag(8, -8)),
        (2, [Q_LOW] * 18 + [Q_HIGH] * 12, [Q_HIGH] * 18 + [Q_LOW] * 12),
        (0, [Q_HIGH] + [Q_LOW] * 29, [Q_LOW] + [Q_HIGH] * 29),
        (3, [Q_HIGH] * 28 + [Q_LOW, Q_HIGH], [0] * 28 + [Q_HIGH, Q_LOW]),
        (1, [1024 * rng.randint(-120, 120) - rng.randint(0, 1) for _ in range(30)],
            [1024 * rng.randint(-20, 20) - rng.randint(0, 1) for _ in range(30)]),
        (2, [rng.randint(Q_LOW, Q_HIGH) for _ in range(30)],
            [rng.randint(Q_LOW, Q_HIGH) for _ in range(30)]),
    ]
    return None, lines


def case_spread(rng):
    def with_far(values, patch, pixels):
        values = list(values)
        values[patch] = pixels_to_q(pixels)
        return values
    lines = [
        (0, walk(rng, 1.0, 0.5), strip_ramp(0, 0.1, 0.9)),
        (1, walk(rng, -2.0, 0.5), strip_ramp(1, 0.2, 1.8)),
        (2, walk(rng, 3.0, 0.5), with_far(strip_ramp(2, -0.5, 1.5), 0, -0.9)),
        (3, walk(rng, 0.0, 0.5), with_far(strip_ramp(3, -1.5, 0.5), 0, -2.5)),
        (0, walk(rng, -4.0, 0.5), with_far(strip_ramp(0, -2.0, 7.9), 29, -8.0)),
        (2, walk(rng, 5.0, 0.5), zigzag(0.0, 2.9)),
    ]
    return cubic_table, lines


def case_coefficients(rng):
    lines = []
    for strip in (1, 3, 0, 2):
        lines.append((strip, walk(rng, rng.uniform(-4, 4), 1.5), walk(rng, rng.uniform(-2, 2), 0.2)))
    seed = rng.randint(0, 1 << 30)
    return (lambda taps: harsh_table(random.Random(seed), taps)), lines


def case_stalls(rng):
    step = 1 / 32
    lines = [
        (0, ramp(0, 0.0, step), flat(0.25)),
        (1, ramp(1, 0.5, -step), flat(-1.25)),
        (2, zigzag(-2, 2), flat(2.5)),
        (3, ramp(3, 0.0, -2 * step), flat(0.75)),
        (0, zigzag(-4, 4), flat(-3.0)),
        (1, zigzag(-8, 8), flat(1.5)),
        (2, [clip(-100000 + 32769 * (patch - 14)) for patch in range(30)], flat(0.0)),
        (3, ramp(3, 0.999, step), flat(-0.5)),
        (0, seam_ramp(0, [-1]), flat(0.1)),
        (2, seam_ramp(2, [1]), flat(-2.2)),
        (2, seam_ramp(2, [-1]), flat(3.7)),
        (3, seam_ramp(3, [-1]), flat(-0.9)),
        (1, seam_ramp(1, [1, -1]), flat(0.6)),
        (1, seam_ramp(1, [1] + [-1] * 7), flat(-6.5)),
    ]
    return lanczos_table, lines


def case_latency(rng):
    lines = []
    for strip, dx, dy in ((0, 0.3, 0.6), (1, -7.2, -2.0), (2, 5.99, 1.1),
                          (3, -0.5, -7.9), (0, 2.0, 3.3), (1, 7.5, 0.0)):
        lines.append((strip, flat(dx), flat(dy)))
    return lanczos_table, lines


CASES = {
    "strips": case_strips,
    "offsets": case_offsets,
    "spread": case_spread,
    "coefficients": case_coefficients,
    "stalls": case_stalls,
    "latency": case_latency,
}


# files

def write_image(path, image):
    with open(path, "w") as out:
        out.write("// make_tile_cases.py generated this file\n")
        for line, row in enumerate(image):
            out.write("// image line %d\n" % line)
            for start in range(0, model.STRIP_COLUMNS, 64):
                words = []
                for column in range(start, start + 64, 4):
                    word = 0
                    for byte in range(4):
                        word |= row[column + byte] << (8 * byte)
                    words.append("%08x" % word)
                out.write(" ".join(words) + "\n")


def write_case(path, name, writes, lines, htaps):
    with open(path, "w") as out:
        out.write("// make_tile_cases.py generated this file\n")
        out.write("// case %s: HTAPS, coefficient writes, lines\n" % name)
        out.write("%x %x %x\n" % (htaps, len(writes), len(lines)))
        if writes:
            out.write("// coefficient writes (address << 10 | value)\n")
            for start in range(0, len(writes), 12):
                out.write(" ".join("%05x" % ((address << 10) | (value & 0x3FF))
                                   for address, value in writes[start:start + 12]) + "\n")
        for number, line in enumerate(lines):
            out.write("// line %d: strip %d, base line %d, %d double and %d zero advances, "
                      "dx slope up to %d/2^20, spread %d\n"
                      % (number, line["strip"], line["base"], line["stalls"], line["holds"],
                         line["slope"], line["spread"]))
            out.write("%x %x %x %x %x\n" % (line["strip"], line["base"], line["stalls"], line["holds"],
                                            line["slope"]))
            out.write(" ".join("%09x" % word for word in line["words"][:5]) + "\n")
            out.write(" ".join("%09x" % word for word in line["words"][5:]) + "\n")
            for start in range(0, model.STRIP_PIXELS, 24):
                out.write(" ".join("%03x" % pixel for pixel in line["pixels"][start:start + 24]) + "\n")
        out.write("// end\n%x\n" % END_MARK)


def main():
    parser = argparse.ArgumentParser(description="Write the rsmp_tile testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--htaps", type=int, default=package_htaps())
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    image = make_image(rng)
    write_image(os.path.join(arguments.out, "tile_image.hex"), image)

    for name, build in CASES.items():
        table, specs = build(rng)
        writes = []
        if table is not None:
            writes = table_writes(table(model.VTAPS), table(arguments.htaps), arguments.htaps)
        entries = entries_after(writes, arguments.htaps)
        lines = [tile_line(image, y, strip, dx, dy, entries, arguments.htaps)
                 for y, (strip, dx, dy) in enumerate(specs)]
        write_case(os.path.join(arguments.out, "tile_%s.hex" % name), name, writes, lines,
                   arguments.htaps)
        print("%-13s %2d lines, strips %s, double advances up to %d, zero advances up to %d, "
              "spreads %s, saturated columns %d, saturated pixels %d"
              % (name, len(lines), "".join(str(line["strip"]) for line in lines),
                 max(line["stalls"] for line in lines), max(line["holds"] for line in lines),
                 sorted({line["spread"] for line in lines}),
                 sum(line["vertical_saturated"] for line in lines),
                 sum(line["saturated"] for line in lines)))


if __name__ == "__main__":
    main()
