"""Congestion map of the top's global route, as a PNG picture.

    openroad -python -no_splash -exit flow/smem/congestion_map.py -- DB OUT.png

DB is a globally routed top database: its gcell grid holds each layer's
capacity and usage. The picture has two panels, one pixel per gcell (6.9 um),
north up: left the vertical layers (met2 and met4), right the horizontal
ones (met1, met3, met5), each gcell coloured by usage over capacity as the
global router's grid keeps them (power shapes and the layer adjustments count
as used), from
dark blue (empty) through green (50%) and yellow (80%) to red (full), with a
scale strip from 0 to 100% beside each panel. The controllers are grey. It
prints the column's mean share and its count of full gcells for each panel.
A database without a gcell grid, or with no usage on it, stops the script with
exit code 1.
"""

import struct
import sys
import zlib

import odb

PANELS = (("met2", "met4"), ("met1", "met3", "met5"))
STOPS = ((0.0, (20, 20, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30)))
GREY = (150, 150, 150)
BLACK = (0, 0, 0)


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(share):
    share = max(0.0, min(1.0, share))
    for (s0, c0), (s1, c1) in zip(STOPS, STOPS[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return STOPS[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 2:
        fail("usage: congestion_map.py DB OUT.png")
    db_path, out = argv
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, db_path)
    except Exception as error:  # noqa: BLE001 - any read error stops the script
        fail(f"cannot read {db_path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{db_path} holds no design")
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        fail(f"{db_path} has no gcell grid (not globally routed)")
    xs, ys = grid.getGridX(), grid.getGridY()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    west, east = block.findInst("u_bank0"), block.findInst("u_bank1")
    if west is None or east is None:
        fail(f"{db_path}: no u_bank0 and u_bank1 to bound the column")
    column = (west.getBBox().xMax(), east.getBBox().xMin())
    tech = db.getTech()
    panels = []
    used_total = 0.0
    worst = []
    for names in PANELS:
        layers = [tech.findLayer(name) for name in names]
        if any(layer is None for layer in layers):
            fail(f"missing layer among {names}")
        image = []
        shares = []
        for j in reversed(range(len(ys))):
            row = []
            for i in range(len(xs)):
                x, y = xs[i], ys[j]
                if any(box.xMin() <= x and x + 1 < box.xMax() and box.yMin() <= y and y + 1 < box.yMax()
                       for box in macros):
                    row.append(GREY)
                    continue
                capacity = sum(grid.getCapacity(layer, i, j) for layer in layers)
                usage = sum(grid.getUsage(layer, i, j) for layer in layers)
                used_total += usage
                share = usage / capacity if capacity else 1.0
                if column[0] <= x and x + (xs[1] - xs[0]) <= column[1]:
                    shares.append(share)
                row.append(colour(share))
            image.append(row)
        panels.append(image)
        if not shares:
            fail(f"{db_path}: no gcell inside the column")
        full = sum(1 for share in shares if share >= 1.0)
        worst.append((names, sum(shares) / len(shares), full, len(shares)))
    if used_total == 0:
        fail(f"{db_path}: no gcell usage recorded")
    strip = [[colour(1.0 - j / (len(ys) - 1))] * 8 for j in range(len(ys))]
    gap = [[BLACK] * 6 for _ in range(len(ys))]
    rows = []
    for j in range(len(ys)):
        rows.append(panels[0][j] + gap[j] + strip[j] + gap[j] * 3 + panels[1][j] + gap[j] + strip[j])
    write_png(out, rows)
    for names, mean, full, count in worst:
        print(f"{'+'.join(names)} in the column: {mean:.0%} used or held back on average, "
              f"{full} of {count} gcells ({full / count:.1%}) full")
    print(f"wrote {out} ({len(rows[0])} x {len(rows)} px, one pixel a gcell)")


if __name__ == "__main__":
    args = sys.argv[1:]
    if args and args[0] == "--":
        args = args[1:]
    main(args)
