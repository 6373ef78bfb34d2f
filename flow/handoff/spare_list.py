#!/usr/bin/env python3
# ============================================================================
# spare_list.py  spare cell list of a routed level
# ============================================================================

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("out", help="CSV file")
    parser.add_argument("--used", help="spares that a metal-only change uses, one instance a line")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as stream:
            used = {line.strip() for line in stream if line.strip()}

    units = None
    rows = []
    with open(args.layout) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (spare_i(\d+)_(\w+)) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                rows.append(match.groups())
    if units is None or not rows:
        sys.exit(f"spare list: no units or no spare cell in {args.layout}")
    unknown = sorted(used - {row[0] for row in rows})
    if unknown:
        sys.exit(f"spare list: used spares not in {args.layout}: {' '.join(unknown)}")

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "island", "type", "cell", "x_um", "y_um", "orientation", "used"])
        for name, island, kind, cell, x, y, orient in rows:
            writer.writerow([name, int(island), kind, cell, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient,
                             "yes" if name in used else "no"])
    print(f"spare list: {len(rows)} cells in {len({row[1] for row in rows})} islands, {len(used)} used, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
