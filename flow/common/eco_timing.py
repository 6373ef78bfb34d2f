#!/usr/bin/env python3
# ============================================================================
# eco_timing.py  slack before and after a metal-only change
# ============================================================================

import argparse
import re
import sys

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

def def_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        head, _, wires = block.partition("+ ROUTED")
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = ([(inst.replace("\\", ""), pin) for inst, pin in pins], wires)
    return nets


def moved_nets(before, after):
    """Nets whose pins are unchanged but whose wires were routed again."""
    moved = []
    for name, (pins, wires) in after.items():
        if name in before and before[name][0] == pins and before[name][1] != wires:
            moved.append(name)
    return sorted(moved)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def patch_statements(path):
    statements = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            statements.append(words)
    return statements


# ----------------------------------------------------------------------------
# Slack files
# ----------------------------------------------------------------------------

def read_slack(path):
    ends = {}
    through = {}
    for line in open(path):
        words = line.split()
        if words[0] == "end":
            ends[(words[1], words[2])] = float(words[3])
        elif words[0] == "net":
            key = (words[1], words[2])
            through[key] = min(through.get(key, 1e9), float(words[3]))
        else:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return ends, through


def report(args):
    before_nets = def_nets(args.before_def)
    after_nets = def_nets(args.after_def)
    statements = patch_statements(args.patch)

    new_flops = sorted({w[1] for w in statements if w[0] == "join" and w[2] == "CLK"})
    clock_nets = sorted({w[3] for w in statements if w[0] == "join" and w[2] == "CLK"})
    checked = [w[1] + "/" + w[2] for w in statements if w[0] == "join"
               and w[2] in ("D", "SI") and not w[1].startswith("spare_")]
    watch = [f"{flop}/{pin}" for flop in new_flops for pin in ("D", "SI")] + checked
    moved = [line.strip() for line in open(args.moved) if line.strip()]

    failed = False
    lines = []
    lines.append(f"new registers: {' '.join(new_flops)}")
    lines.append(f"clock nets joined: {' '.join(clock_nets)}")
    lines.append(f"nets whose wires moved without a change of pins: {len(moved)} {' '.join(moved)}")

    for corner in CORNERS:
        for mode in MODES:
            before, before_through = read_slack(f"{args.dir}/before_{corner}_{mode}.txt")
            after, after_through = read_slack(f"{args.dir}/after_{corner}_{mode}.txt")
            lines.append("")
            lines.append(f"== {corner} {mode}")
            for kind, label in (("max", "setup"), ("min", "hold")):
                worst_before = min(v for (k, _), v in before.items() if k == kind)
                worst_after = min(v for (k, _), v in after.items() if k == kind)
                lines.append(f"{label:5s} worst {worst_before:9.2f} -> {worst_after:9.2f} ps")
                if worst_after < 0:
                    failed = True

            # Every sink of each joined clock net
            for net in clock_nets:
                sinks = {inst for inst, pin in after_nets[net][0]}
                pins = [key for key in after if key[0] == "min" and key[1].rsplit("/", 1)[0] in sinks]
                if not pins:
                    lines.append(f"hold  {net}: no end found")
                    failed = True
                    continue
                worst = min(after[key] for key in pins)
                common = [key for key in pins if key in before]
                worst_before = min(before[key] for key in common)
                loss, end = min((after[key] - before[key], key[1]) for key in common)
                lines.append(f"hold  {net:22s} {len(sinks):3d} sinks  worst {worst_before:8.2f} -> "
                             f"{worst:8.2f} ps  largest loss {loss:7.2f} at {end}")

            # Nets routed again by the router alone
            for net in moved:
                for kind, label in (("max", "setup"), ("min", "hold")):
                    key = (kind, net)
                    if key not in after_through or key not in before_through:
                        lines.append(f"{label:5s} through {net}: no path")
                        continue
                    lines.append(f"{label:5s} through {net:16s} {before_through[key]:8.2f} -> "
                                 f"{after_through[key]:8.2f} ps")

            # Ends of the change
            for pin in watch:
                for kind, label in (("max", "setup"), ("min", "hold")):
                    key = (kind, pin)
                    if key not in after:
                        lines.append(f"{label:5s} {pin}: not timed")
                        failed = True
                        continue
                    was = f"{before[key]:8.2f}" if key in before else "     new"
                    lines.append(f"{label:5s} {pin:58s} {was} -> {after[key]:8.2f} ps")
                    if after[key] < 0:
                        failed = True

    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    nets = sub.add_parser("moved")
    nets.add_argument("before_def")
    nets.add_argument("after_def")
    nets.add_argument("out")
    rep = sub.add_parser("report")
    rep.add_argument("--before-def", required=True)
    rep.add_argument("--after-def", required=True)
    rep.add_argument("--patch", required=True)
    rep.add_argument("--moved", required=True)
    rep.add_argument("--dir", required=True)
    rep.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "moved":
        moved = moved_nets(def_nets(args.before_def), def_nets(args.after_def))
        open(args.out, "w").write("".join(name + "\n" for name in moved))
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
