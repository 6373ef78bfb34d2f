#!/usr/bin/env python3
# ============================================================================
# spare_cells.py  spare island reach, ties and keep-out on a layout
# ============================================================================

import argparse
import fnmatch
import re
import sys

import numpy as np

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
TIE_OUTPUTS = {"TIEHI": "H", "TIELO": "L"}


def family(cell):
    # A spare may change threshold flavour in repair, never its function.
    return re.sub(r"_(L|R|SL)$", "", cell)


def read_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise SystemExit(f"FAIL  unplaced or unread component line: {line.strip()}")
                components[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                        match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                if current is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if instance != "PIN":
                            nets[current].append((instance, pin))
                    if words[-1] == ";":
                        current = None
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mix", required=True, help="type cell pairs, as in the flow")
    parser.add_argument("--reach", type=float, required=True, help="um, x plus y")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), help="percent of placed cells")
    parser.add_argument("--keep-out", nargs="*", default=[], help="CELL_PATTERN:HALO_UM, blocks the spares keep off")
    parser.add_argument("--spine", action="store_true", help="spares lie between the two rows of blocks")
    parser.add_argument("--used", help="spares that a metal-only change uses, one instance a line; "
                        "the reach of the others is then a figure")
    args = parser.parse_args()

    sizes, directions = read_sizes(args.lef)
    units, components, nets = read_def(args.layout)
    words = args.mix.split()
    mix = dict(zip(words[0::2], words[1::2]))
    failures = 0

    def result(ok, text):
        nonlocal failures
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            failures += 1

    def centre(name):
        cell, x, y, orient = components[name]
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Spares and logic. A used spare is logic now, and is counted apart.
    used_names = set()
    if args.used is not None:
        with open(args.used) as stream:
            used_names = {line.strip() for line in stream if line.strip()}
        strangers = sorted(name for name in used_names if name not in components or not name.startswith("spare_"))
        result(not strangers, f"{len(used_names)} used spares are spares of the layout "
               f"({len(strangers)} not: {strangers[:4]})")
    spares = {kind: [] for kind in mix}
    used = {kind: [] for kind in mix}
    ties = []
    logic = []
    blocks = []
    for name, (cell, x, y, orient) in components.items():
        if cell not in sizes:
            raise SystemExit(f"FAIL  no LEF size for {cell}")
        if name.startswith("spare_"):
            kind = name.rsplit("_", 1)[1]
            if kind == "tie":
                ties.append(name)
            elif kind in spares and family(mix[kind]) == family(cell):
                (used if name in used_names else spares)[kind].append(name)
            else:
                result(False, f"{name} ({cell}) is no type of the mix")
        elif cell.startswith(FILL_PREFIXES):
            continue
        elif sizes[cell][1] <= 0.3:
            logic.append(name)
        else:
            blocks.append(name)

    used_count = sum(len(names) for names in used.values())
    spare_count = sum(len(names) for names in spares.values()) + used_count
    placed = len(logic) + spare_count + len(ties)
    share = 100.0 * spare_count / placed
    print(f"NOTE  {args.level}: {len(logic)} logic cells, {spare_count} spares"
          f"{f' ({used_count} used)' if args.used is not None else ''} and "
          f"{len(ties)} input ties in {len(ties)} islands, {placed} placed cells")
    result(args.share[0] <= share <= args.share[1],
           f"spares are {share:.2f}% of the placed cells, within {args.share[0]} to {args.share[1]}%")

    # Reach of each type. On a changed layout the reach of the unused spares
    # is a figure, and a type beyond the limit has reduced capacity.
    logic.extend(name for names in used.values() for name in names)
    points = np.array([centre(name) for name in logic])
    reduced = []
    for kind, names in spares.items():
        if not names:
            text = f"{kind}: no {'unused ' if args.used is not None else ''}spare {mix[kind]} on the layout"
            if args.used is None:
                result(False, f"{text}, reach not met")
            else:
                print(f"NOTE  {text}, {len(used[kind])} used, reduced capacity")
                reduced.append(kind)
            continue
        where = np.array([centre(name) for name in names])
        distance = np.full(len(points), np.inf)
        for x, y in where:
            distance = np.minimum(distance, np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y))
        worst = int(np.argmax(distance))
        text = (f"{kind}: {len(names)} x {mix[kind]}"
                f"{f' unused, {len(used[kind])} used' if args.used is not None else ''}, "
                f"largest distance {distance[worst]:.2f} um (from {logic[worst]}), limit {args.reach:g} um")
        if args.used is None:
            result(distance[worst] <= args.reach, text)
        else:
            print(f"NOTE  {text}{', reduced capacity' if distance[worst] > args.reach else ''}")
            if distance[worst] > args.reach:
                reduced.append(kind)
    if args.used is not None:
        print(f"NOTE  {args.level}: {len(reduced)} types beyond {args.reach:g} um of some logic cell, "
              f"reduced capacity: {' '.join(reduced) or 'none'}")

    # Ties and open outputs
    driver = {}
    loads = {}
    for net, members in nets.items():
        for instance, pin in members:
            cell = components.get(instance, (None,))[0]
            direction = directions.get(cell, {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (instance, cell, pin)
            loads.setdefault((instance, pin), net)
    tied = 0
    wrong = []
    for kind, names in spares.items():
        for name in names:
            cell = components[name][0]
            for pin, direction in directions[cell].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = loads.get((name, pin))
                if direction == "INPUT":
                    source = driver.get(net)
                    if source and source[1].split("x")[0] in TIE_OUTPUTS \
                            and source[2] == TIE_OUTPUTS[source[1].split("x")[0]]:
                        tied += 1
                    else:
                        wrong.append(f"{name}/{pin} on {net or 'no net'}")
                elif direction == "OUTPUT" and net is not None:
                    wrong.append(f"{name}/{pin} drives {net}")
    result(not wrong and tied > 0,
           f"{tied} spare inputs on tie cells, outputs open ({len(wrong)} otherwise: {wrong[:4]})")

    # A used spare drives a net
    if args.used is not None:
        idle = [name for names in used.values() for name in names
                if not any(direction == "OUTPUT" and loads.get((name, pin)) is not None
                           for pin, direction in directions[components[name][0]].items())]
        result(not idle, f"{used_count} used spares drive a net ({len(idle)} do not: {idle[:4]})")

    # Keep-out
    boxes = []
    for item in args.keep_out:
        pattern, halo = item.rsplit(":", 1)
        for name in blocks:
            cell, x, y, orient = components[name]
            if fnmatch.fnmatch(cell, pattern):
                width, height = sizes[cell]
                boxes.append((name, x - float(halo), y - float(halo), x + width + float(halo), y + height + float(halo)))
    band = (-np.inf, np.inf)
    if args.spine:
        block_boxes = [(components[n][2], components[n][2] + sizes[components[n][0]][1]) for n in blocks
                       if sizes[components[n][0]][1] > 20]
        middle = np.mean([low for low, high in block_boxes] + [high for low, high in block_boxes])
        band = (max(high for low, high in block_boxes if high < middle),
                min(low for low, high in block_boxes if low > middle))
    intruders = []
    for names in list(spares.values()) + list(used.values()) + [ties]:
        for name in names:
            cell, x, y, orient = components[name]
            width, height = sizes[cell]
            if y < band[0] or y + height > band[1]:
                intruders.append(f"{name} outside the spine")
            for block, x0, y0, x1, y1 in boxes:
                if x < x1 and x + width > x0 and y < y1 and y + height > y0:
                    intruders.append(f"{name} in {block} or its halo")
    result(not intruders, f"no spare in a keep-out ({len(intruders)} found: {intruders[:4]})")

    print(f"spare cells {args.level}: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
