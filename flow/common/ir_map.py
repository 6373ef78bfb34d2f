#!/usr/bin/env python3
# ============================================================================
# ir_map.py  static drop map of one rail from a sign-off run, as a PNG
# ============================================================================
#
# Reads RUN/ir/NET.voltage.csv (instance, terminal, layer, x, y, voltage),
# takes the worst drop in each tile of TILE um, and draws it from white (no
# drop) through yellow to red (SCALE percent of the supply and more).
#
# usage: ir_map.py RUN NET SUPPLY_V SCALE_PERCENT TILE_UM OUT.png

import csv
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    run, net, supply, scale, tile, out = sys.argv[1:7]
    supply, scale, tile = float(supply), float(scale), float(tile)
    xs, ys, drops = [], [], []
    with open(f"{run}/ir/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply - volts) if supply > 0 else volts
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop)
    if not drops:
        raise SystemExit(f"{run}/ir/{net}.voltage.csv: no nodes")
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
    reference = supply if supply > 0 else float(sys.argv[7])
    percent = 100.0 * drops / reference
    cols = int(np.ceil(xs.max() / tile)) + 1
    rows = int(np.ceil(ys.max() / tile)) + 1
    grid = np.full((rows, cols), -1.0)
    ix = (xs / tile).astype(int)
    iy = (ys / tile).astype(int)
    np.maximum.at(grid, (iy, ix), percent)
    level = np.clip(grid / scale, 0.0, 1.0)
    rgb = np.zeros((rows, cols, 3), dtype=np.uint8)
    # white -> yellow -> red; tiles with no node stay grey
    rgb[..., 0] = 255
    rgb[..., 1] = (255 * np.clip(2.0 - 2.0 * level, 0.0, 1.0)).astype(np.uint8)
    rgb[..., 2] = (255 * np.clip(1.0 - 2.0 * level, 0.0, 1.0)).astype(np.uint8)
    rgb[grid < 0] = (200, 200, 200)
    rgb = rgb[::-1]
    scale_up = max(1, int(480 / cols))
    rgb = np.repeat(np.repeat(rgb, scale_up, axis=0), scale_up, axis=1)
    write_png(out, rgb)
    print(f"ir map: {net} worst {percent.max():.3f}% at "
          f"({xs[percent.argmax()]:.2f}, {ys[percent.argmax()]:.2f}) um, {out}")


if __name__ == "__main__":
    main()
