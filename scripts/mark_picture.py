#!/usr/bin/env python3
"""Mark cells of a DEF on a layout picture of the whole die."""

import argparse
import re
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_picture: {path} is not a PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"mark_picture: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                line[index] = (line[index] + (left, up, corner)[distances.index(min(distances))]) & 0xFF
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    colour = 2 if channels == 3 else 6
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True, help="picture of the whole die")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the same layout")
    parser.add_argument("--mark", action="append", required=True, help="regular expression on cell names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the die and the marked cells' places
    text = open(args.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA(.*?);", text, re.S).group(1).replace("(", " ")
           .replace(")", " ").split()]
    die_x = [die[index] for index in range(0, len(die), 2)]
    die_y = [die[index] for index in range(1, len(die), 2)]
    patterns = [re.compile(pattern) for pattern in args.mark]
    places = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        name = match.group(1).replace("\\", "")
        if any(pattern.fullmatch(name) for pattern in patterns):
            places.append((int(match.group(3)) / units, int(match.group(4)) / units))
    if not places:
        sys.exit("mark_picture: no cell matches")

    # Find the die in the picture as the box of pixels that are not black
    width, height, channels, rows = read_png(args.png)
    lit = [(x, y) for y in range(0, height, 2) for x in range(0, width, 2)
           if sum(rows[y][x * channels:x * channels + 3]) > 60]
    left = min(x for x, _ in lit)
    right = max(x for x, _ in lit)
    top = min(y for _, y in lit)
    bottom = max(y for _, y in lit)
    scale_x = (right - left) / (max(die_x) - min(die_x))
    scale_y = (bottom - top) / (max(die_y) - min(die_y))

    # Draw a red square of 5 pixels on each marked cell
    for x_um, y_um in places:
        x = int(left + (x_um - min(die_x)) * scale_x)
        y = int(bottom - (y_um - min(die_y)) * scale_y)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    pixel = (x + dx) * channels
                    rows[y + dy][pixel:pixel + 3] = b"\xff\x20\x20"
    write_png(args.out, width, height, channels, rows)
    print(f"mark_picture: {len(places)} cells marked on {args.out}")


if __name__ == "__main__":
    main()
