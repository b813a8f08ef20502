#!/usr/bin/env python3
"""Drop map of the top's strip from sign-off's per-net voltage files, as a PNG."""
import argparse
import csv
import pathlib
import struct
import sys
import tomllib
import zlib

SCALE = 4
TOP_PCT = 2.5
STOPS = [(0.0, (20, 40, 160)), (0.35, (0, 170, 200)), (0.55, (40, 190, 60)),
         (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
BLACK = b'\x00\x00\x00'
MAGENTA = b'\xff\x00\xff'

# 5x7 glyphs, top row first. Descenders (g, j, p, q, y and the comma) take two more rows.
GLYPHS = {
    ' ': '..... ..... ..... ..... ..... ..... .....',
    '.': '..... ..... ..... ..... ..... .##.. .##..',
    ',': '..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...',
    ':': '..... .##.. .##.. ..... .##.. .##.. .....',
    '%': '##... ##..# ...#. ..#.. .#... #..## ...##',
    '(': '...#. ..#.. .#... .#... .#... ..#.. ...#.',
    ')': '.#... ..#.. ...#. ...#. ...#. ..#.. .#...',
    '-': '..... ..... ..... ##### ..... ..... .....',
    '+': '..... ..#.. ..#.. ##### ..#.. ..#.. .....',
    '=': '..... ..... ##### ..... ##### ..... .....',
    '/': '..... ....# ...#. ..#.. .#... #.... .....',
    '_': '..... ..... ..... ..... ..... ..... #####',
    '0': '.###. #...# #..## #.#.# ##..# #...# .###.',
    '1': '..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.',
    '2': '.###. #...# ....# ...#. ..#.. .#... #####',
    '3': '##### ...#. ..#.. ...#. ....# #...# .###.',
    '4': '...#. ..##. .#.#. #..#. ##### ...#. ...#.',
    '5': '##### #.... ####. ....# ....# #...# .###.',
    '6': '..##. .#... #.... ####. #...# #...# .###.',
    '7': '##### ....# ...#. ..#.. .#... .#... .#...',
    '8': '.###. #...# #...# .###. #...# #...# .###.',
    '9': '.###. #...# #...# .#### ....# ...#. .##..',
    'A': '.###. #...# #...# ##### #...# #...# #...#',
    'B': '####. #...# #...# ####. #...# #...# ####.',
    'C': '.###. #...# #.... #.... #.... #...# .###.',
    'D': '####. #...# #...# #...# #...# #...# ####.',
    'E': '##### #.... #.... ####. #.... #.... #####',
    'F': '##### #.... #.... ####. #.... #.... #....',
    'G': '.###. #...# #.... #.### #...# #...# .####',
    'H': '#...# #...# #...# ##### #...# #...# #...#',
    'I': '.###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.',
    'J': '..### ...#. ...#. ...#. ...#. #..#. .##..',
    'K': '#...# #..#. #.#.. ##... #.#.. #..#. #...#',
    'L': '#.... #.... #.... #.... #.... #.... #####',
    'M': '#...# ##.## #.#.# #.#.# #...# #...# #...#',
    'N': '#...# #...# ##..# #.#.# #..## #...# #...#',
    'O': '.###. #...# #...# #...# #...# #...# .###.',
    'P': '####. #...# #...# ####. #.... #.... #....',
    'Q': '.###. #...# #...# #...# #.#.# #..#. .##.#',
    'R': '####. #...# #...# ####. #.#.. #..#. #...#',
    'S': '.#### #.... #.... .###. ....# ....# ####.',
    'T': '##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..',
    'U': '#...# #...# #...# #...# #...# #...# .###.',
    'V': '#...# #...# #...# .#.#. .#.#. ..#.. ..#..',
    'W': '#...# #...# #...# #.#.# #.#.# #.#.# .#.#.',
    'X': '#...# #...# .#.#. ..#.. .#.#. #...# #...#',
    'Y': '#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..',
    'Z': '##### ....# ...#. ..#.. .#... #.... #####',
    'a': '..... ..... .###. ....# .#### #...# .####',
    'b': '#.... #.... #.##. ##..# #...# #...# ####.',
    'c': '..... ..... .###. #.... #.... #...# .###.',
    'd': '....# ....# .##.# #..## #...# #...# .####',
    'e': '..... ..... .###. #...# ##### #.... .###.',
    'f': '..##. .#..# .#... ###.. .#... .#... .#...',
    'g': '..... ..... .#### #...# #...# #...# .#### ....# .###.',
    'h': '#.... #.... #.##. ##..# #...# #...# #...#',
    'i': '..#.. ..... .##.. ..#.. ..#.. ..#.. .###.',
    'j': '...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..',
    'k': '#.... #.... #..#. #.#.. ##... #.#.. #..#.',
    'l': '.##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.',
    'm': '..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#',
    'n': '..... ..... #.##. ##..# #...# #...# #...#',
    'o': '..... ..... .###. #...# #...# #...# .###.',
    'p': '..... ..... ####. #...# #...# #...# ####. #.... #....',
    'q': '..... ..... .#### #...# #...# #...# .#### ....# ....#',
    'r': '..... ..... #.##. ##..# #.... #.... #....',
    's': '..... ..... .###. #.... .###. ....# ####.',
    't': '.#... .#... ###.. .#... .#... .#..# ..##.',
    'u': '..... ..... #...# #...# #...# #..## .##.#',
    'v': '..... ..... #...# #...# #...# .#.#. ..#..',
    'w': '..... ..... #...# #...# #.#.# #.#.# .#.#.',
    'x': '..... ..... #...# .#.#. ..#.. .#.#. #...#',
    'y': '..... ..... #...# #...# #...# #...# .#### ....# .###.',
    'z': '..... ..... ##### ...#. ..#.. .#... #####',
}


def colour(drop_pct):
    t = min(max(drop_pct / TOP_PCT, 0.0), 1.0)
    for (t0, c0), (t1, c1) in zip(STOPS, STOPS[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return bytes(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return bytes(STOPS[-1][1])


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(b'\xff' * (3 * width)) for _ in range(height)]

    def box(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(int(x0), 0), min(int(x1), self.width)
        for y in range(max(int(y0), 0), min(int(y1), self.height)):
            self.rows[y][3 * x0:3 * x1] = rgb * (x1 - x0)

    def frame(self, x0, y0, x1, y1, rgb, line=2):
        self.box(x0, y0, x1, y0 + line, rgb)
        self.box(x0, y1 - line, x1, y1, rgb)
        self.box(x0, y0, x0 + line, y1, rgb)
        self.box(x1 - line, y0, x1, y1, rgb)

    def text(self, x, y, string, size, rgb=BLACK):
        """Writes string with its cap line at y and returns the x after it."""
        for char in string:
            if char not in GLYPHS:
                sys.exit(f'ir_map: no glyph for {char!r} in {string!r}')
            for row, pattern in enumerate(GLYPHS[char].split()):
                for column, bit in enumerate(pattern):
                    if bit == '#':
                        self.box(x + column * size, y + row * size,
                                 x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size
        return x

    def png(self, path):
        raw = b''.join(b'\x00' + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return (struct.pack('>I', len(data)) + kind + data
                    + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff))
        with open(path, 'wb') as out:
            out.write(b'\x89PNG\r\n\x1a\n')
            out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
            out.write(chunk(b'IEND', b''))


def text_width(string, size):
    return (6 * len(string) - 1) * size


def feed_mark(canvas, px, py, shade):
    canvas.box(px - 3, py - 3, px + 3, py + 3, shade)


def macro_mark(canvas, px, py, rgb):
    canvas.box(px - 5, py - 5, px + 6, py + 6, BLACK)
    canvas.box(px - 4, py - 4, px + 5, py + 5, rgb)


def read_drops(ir_dir, net, volts):
    path = ir_dir / f'{net}.voltage.csv'
    if not path.exists():
        sys.exit(f'ir_map: no {path}')
    points = []
    with open(path) as table:
        for line, row in enumerate(csv.DictReader(table), start=2):
            try:
                voltage = float(row['Voltage'])
                drop = voltage if net == 'VSS' else volts - voltage
                points.append((row['Instance'], float(row['X location']), float(row['Y location']),
                               100.0 * drop / volts))
            except (KeyError, TypeError, ValueError):
                sys.exit(f'ir_map: {path} line {line} not understood')
    if not points:
        sys.exit(f'ir_map: {path} holds no points')
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ir', required=True, help="sign-off's ir folder of the top")
    parser.add_argument('--sources', required=True, help='the power.sources file of the top')
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=float, default=476.0, help='strip width in um')
    parser.add_argument('--height', type=float, default=60.0, help='height shown from the south edge in um')
    parser.add_argument('--volts', type=float, default=0.7)
    args = parser.parse_args()

    with open(args.sources, 'rb') as handle:
        sources = tomllib.load(handle)['power']['sources']
    width, height = int(args.width * SCALE), int(args.height * SCALE)
    gap = 12
    title = 44
    line = 36
    bar = 2 * (title + height + gap)
    canvas = Canvas(width, bar + 40 + 2 * line + 16)

    for panel, net in enumerate(('VDD', 'VSS')):
        top = title + panel * (title + height + gap)
        drops = read_drops(pathlib.Path(args.ir), net, args.volts)
        worst = max(drops, key=lambda p: p[3])
        for name, x, y, drop in drops:
            if y > args.height:
                continue

            # Register files as larger marks with a black rim
            px, py = x * SCALE, top + height - 1 - y * SCALE
            if name.endswith('u_macro'):
                macro_mark(canvas, px, py, colour(drop))
            else:
                canvas.box(px - 1, py - 1, px + 2, py + 2, colour(drop))

        # Feed points of both strip rails
        for rail, shade in (('VDD', MAGENTA), ('VSS', BLACK)):
            for _, x, y in sources.get(rail, []):
                if y <= args.height:
                    feed_mark(canvas, x * SCALE, top + height - y * SCALE, shade)

        # Rail name and worst drop
        worst_mv = worst[3] * args.volts * 10.0
        where = f'({worst[1]:.1f}, {worst[2]:.1f}) um'
        if worst[2] > args.height:
            where += ', north of this strip'
        after = canvas.text(8, top - 36, net, 4)
        canvas.text(after + 24, top - 32, f'worst {worst_mv:.1f} mV ({worst[3]:.2f}%) at {where}', 3)
        print(f'{net}: worst {worst[3]:.2f}% ({worst_mv:.1f} mV) at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})')

    # Scale, 0 to 2.5% of the supply in steps of 0.5%
    for px in range(width // 4, 3 * width // 4):
        canvas.box(px, bar + 10, px + 1, bar + 30, colour((px - width // 4) / (width / 2) * TOP_PCT))
    for step in range(6):
        px = width // 4 + int(step / 5 * (width / 2 - 1))
        canvas.box(px, bar + 5, px + 2, bar + 35, BLACK)
        label = f'{step / 5 * TOP_PCT * args.volts * 10.0:.1f}'
        canvas.text(px + 1 - text_width(label, 3) // 2, bar + 42, label, 3)
    caption = 'static drop, mV'
    canvas.text(width // 4 - 32 - text_width(caption, 3), bar + 10, caption, 3)

    # Legend of the marks
    row = bar + 42 + line
    x = width // 4
    feed_mark(canvas, x + 6, row + 10, MAGENTA)
    x = canvas.text(x + 28, row, 'VDD feed point', 3) + 48
    feed_mark(canvas, x + 6, row + 10, BLACK)
    x = canvas.text(x + 28, row, 'VSS feed point', 3) + 48
    macro_mark(canvas, x + 6, row + 10, colour(TOP_PCT / 2))
    canvas.text(x + 28, row, 'register file supply point', 3)
    canvas.png(args.out)


if __name__ == '__main__':
    main()
