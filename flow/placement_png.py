#!/usr/bin/env python3
"""Draw a small picture of the placement, one color per unit"""

import struct
import sys
import zlib

OTHER = (180, 180, 180)
MOTION = (220, 20, 60)
PLACEHOLDER = (200, 235, 200)

# unit by instance prefix, and its color
UNITS = [("u_sram.g_bank[0]", (230, 159, 0)), ("u_sram.g_bank[1]", (230, 159, 0)),
         ("u_sram", (240, 200, 80)), ("u_capture", (0, 158, 115)), ("u_range", (213, 94, 0)),
         ("g_channel[0].u_doppler", (0, 114, 178)), ("g_channel[1].u_doppler", (86, 180, 233)),
         ("g_channel[0].u_azimuth", (204, 121, 167)), ("g_channel[1].u_azimuth", (240, 170, 210)),
         ("g_channel", (120, 120, 120)), ("u_ctrl", (160, 60, 200)), ("u_eth", (40, 40, 40)),
         ("$floorplan_reserved_", PLACEHOLDER)]
SCALE = 5


def color_of(name, unit):
    if name in unit:
        return MOTION
    for prefix, color in UNITS:
        if name.startswith(prefix):
            return color
    return OTHER


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as f:
        f.write(png)


def main(csv_path, png_path, unit_path=None):
    # the motion unit's cells, as listed by the floorplan check
    unit = set()
    if unit_path:
        unit = {line.strip() for line in open(unit_path) if line.strip()}
        if not unit:
            raise SystemExit(f"placement_png: no cell listed in {unit_path}")
    tiles = {}
    drawn = 0
    for line in open(csv_path):
        x, y, kind, name = line.rstrip("\n").split(",", 3)
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
            tiles.setdefault((int(x), int(y)), []).append(color_of(name, unit))
            drawn += name in unit
    if unit and drawn != len(unit):
        raise SystemExit(f"placement_png: {len(unit) - drawn} of {len(unit)} unit cells not in {csv_path}")
    width, height = 127 * SCALE, 96 * SCALE
    rows = [[255] * (3 * width) for _ in range(height)]
    for (x, y), colors in tiles.items():
        # the most common unit in the tile, placeholders only where nothing else is
        colors = [c for c in colors if c != PLACEHOLDER] or colors
        color = max(set(colors), key=colors.count)
        for dy in range(SCALE):
            for dx in range(SCALE):
                px = (x * SCALE + dx) * 3
                rows[y * SCALE + dy][px:px + 3] = color
    write_png(png_path, width, height, rows)
    print(f"wrote {png_path}: {len(tiles)} tiles used" + (f", {drawn} motion unit cells" if unit else ""))


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: placement_png.py placement.csv picture.png [unit_cells.txt]")
    main(*sys.argv[1:])
