#!/usr/bin/env python3
# ============================================================================
# ir_map.py  static drop map of one rail from a sign-off run, as a PNG
# ============================================================================
#
# Reads RUN/ir/NET.voltage.csv (instance, terminal, layer, x, y, voltage),
# takes the worst drop in each tile of TILE um, and draws it from white (no
# drop) through yellow to red (SCALE percent of the supply and more). A
# hardened block has one node in the file, so with --def and --lef its whole
# outline takes that node's drop.
#
# usage: ir_map.py [--def LAYOUT.def --lef BLOCK.lef] RUN NET SUPPLY_V
#        SCALE_PERCENT TILE_UM OUT.png [REFERENCE_V]

import csv
import re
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


def block_outlines(def_path, lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    outlines = {}
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            x0, y0 = int(x) / units, int(y) / units
            outlines[name] = (x0, y0, x0 + width, y0 + height)
    if not outlines:
        raise SystemExit(f"{def_path}: no instance of a block in {lef_path}")
    return outlines


def main():
    arguments = sys.argv[1:]
    outlines = {}
    if arguments[:1] == ["--def"]:
        outlines = block_outlines(arguments[1], arguments[3])
        arguments = arguments[4:]
    run, net, supply, scale, tile, out = arguments[:6]
    sys.argv = [sys.argv[0]] + arguments
    supply, scale, tile = float(supply), float(scale), float(tile)
    xs, ys, drops, names = [], [], [], []
    filled = []
    with open(f"{run}/ir/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply - volts) if supply > 0 else volts
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop)
            name = row["Instance"].replace("\\", "")
            names.append(name)
            if name in outlines:
                filled.append((outlines[name], drop))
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
    for (x0, y0, x1, y1), drop in filled:
        box = grid[int(y0 / tile):int(y1 / tile) + 1, int(x0 / tile):int(x1 / tile) + 1]
        np.maximum(box, 100.0 * drop / reference, out=box)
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
    worst = percent.argmax()
    print(f"ir map: {net} worst {percent[worst]:.3f}% at {names[worst]} "
          f"({xs[worst]:.2f}, {ys[worst]:.2f}) um, {out}")
    if outlines:
        cells = np.array([name not in outlines for name in names])
        worst = np.flatnonzero(cells)[percent[cells].argmax()]
        print(f"ir map: {net} worst node outside the outlines {percent[worst]:.3f}% at {names[worst]} "
              f"({xs[worst]:.2f}, {ys[worst]:.2f}) um")


if __name__ == "__main__":
    main()
