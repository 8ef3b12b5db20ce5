#!/usr/bin/env python3
"""Picture of the changed top: macros in grey, the start's cells dim, the change's cells red and enlarged."""

import argparse
import struct
import zlib


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cells')
    parser.add_argument('output')
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--area', help='x0,y0,x1,y1 in um; default: the die')
    parser.add_argument('--dbu', type=int, default=1000)
    parser.add_argument('--grow', type=int, default=1, help='pixels added round each new cell')
    arguments = parser.parse_args()

    cells = [line.rstrip('\n').split('\t') for line in open(arguments.cells)]
    die = next(list(map(int, c[2:])) for c in cells if c[0] == 'die')
    area = [float(v) * arguments.dbu for v in arguments.area.split(',')] if arguments.area else die
    scale = arguments.width / (area[2] - area[0])
    width = arguments.width
    height = int((area[3] - area[1]) * scale)
    pixels = bytearray(width * height * 3)

    def fill(box, colour, grow=0):
        x0 = int((box[0] - area[0]) * scale) - grow
        x1 = int((box[2] - area[0]) * scale) + grow
        y0 = int((area[3] - box[3]) * scale) - grow
        y1 = int((area[3] - box[1]) * scale) + grow
        for y in range(max(y0, 0), min(max(y1, y0 + 1), height)):
            for x in range(max(x0, 0), min(max(x1, x0 + 1), width)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    fill(die, (20, 20, 20))
    for kind, colour, grow in (('macro', (110, 110, 110), 0), ('start', (60, 90, 140), 0), ('new', (255, 40, 40), arguments.grow)):
        for cell in cells:
            if cell[0] == kind:
                fill(list(map(int, cell[2:])), colour, grow)
    write_png(arguments.output, width, height, pixels)
    print(f'picture: {sum(c[0] == "new" for c in cells)} new cells of {len(cells) - 1} drawn in {arguments.output}')


if __name__ == '__main__':
    main()
