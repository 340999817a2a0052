"""Layout picture with a small palette"""

import struct
import sys
import zlib
from collections import Counter


def read_png(path):
    """Returns width, height, samples per pixel and the unfiltered rows of an 8-bit RGB or RGBA PNG."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"palette: {path} is not a PNG")
    at = 8
    packed = b""
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or colour not in (2, 6) or interlace:
                sys.exit(f"palette: {path} is not an 8-bit RGB or RGBA picture without interlace")
            samples = 3 if colour == 2 else 4
        elif kind == b"IDAT":
            packed += body
        at += 12 + length
    raw = zlib.decompress(packed)
    stride = width * samples
    rows = []
    prior = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = row[x - samples] if x >= samples else 0
            up = prior[x]
            corner = prior[x - samples] if x >= samples else 0
            if kind == 1:
                row[x] = (row[x] + left) & 0xFF
            elif kind == 2:
                row[x] = (row[x] + up) & 0xFF
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0), (abs(guess - up), 1), (abs(guess - corner), 2))[1]
                row[x] = (row[x] + (left, up, corner)[near]) & 0xFF
        rows.append(row)
        prior = row
    return width, height, samples, rows


MARK = bytes((255, 255, 255))
EDGE = bytes((0, 0, 0))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    source, target, size = sys.argv[1], sys.argv[2], int(sys.argv[3])
    width, height, samples, rows = read_png(source)
    print(f"palette: {source} is {width} x {height}")

    # draw a white cross edged in black over each marked place, given as shares of the width and height
    marks = []
    if len(sys.argv) > 4:
        for line in open(sys.argv[4]):
            if line.strip():
                share_x, share_y = (float(value) for value in line.split())
                marks.append((round(share_x * (width - 1)), round(share_y * (height - 1))))
        print(f"palette: {len(marks)} marks")
    for colour, reach, widths in ((EDGE, 10, (-2, -1, 0, 1, 2)), (MARK, 9, (-1, 0, 1))):
        for centre_x, centre_y in marks:
            for step in range(-reach, reach + 1):
                for width_step in widths:
                    for x, y in ((centre_x + step + width_step, centre_y + step),
                                 (centre_x + step + width_step, centre_y - step)):
                        if 0 <= x < width and 0 <= y < height:
                            rows[y][x * samples:x * samples + 3] = colour

    # keep the most frequent colours and give every other colour the nearest of them
    pixels = [[bytes(row[x:x + 3]) for x in range(0, len(row), samples)] for row in rows]
    counts = Counter(colour for row in pixels for colour in row)
    palette = [colour for colour, _ in counts.most_common(size)]
    for colour in (MARK, EDGE) if marks else ():
        if colour not in palette:
            palette[-1 if colour == MARK else -2] = colour
    index = {}
    for colour in counts:
        index[colour] = min(range(len(palette)),
                            key=lambda i: sum((a - b) ** 2 for a, b in zip(colour, palette[i])))
    print(f"palette: {len(counts)} colours cut to {len(palette)}")

    # write an indexed PNG
    raw = b"".join(b"\x00" + bytes(index[colour] for colour in row) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", b"".join(palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"palette: wrote {target}")


main()
