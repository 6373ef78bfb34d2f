#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  scan chain trace through structural netlists
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MAX_BUFFER_DEPTH = 512


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            items = list(tokens(stream.read()))
        position = 0
        while position < len(items):
            if items[position] != "module":
                position += 1
                continue
            module = Module(items[position + 1])
            position = parse_module(items, position + 2, module)
            modules[module.name] = module
    return modules


def parse_width(items, position):
    if items[position] != "[":
        return None, position
    high, low = int(items[position + 1]), int(items[position + 3])
    if items[position + 2] != ":" or items[position + 4] != "]":
        raise NetlistError(f"unreadable range near {' '.join(items[position:position + 5])}")
    return (high, low), position + 5


def parse_signal(items, position, widths):
    """One connection expression as a list of bit names, MSB first."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = parse_signal(items, position, widths)
            bits.extend(part)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'[bB]", token):
        digits = token.split("'")[1][1:].replace("_", "")
        size = int(token.split("'")[0])
        digits = digits.rjust(size, "0")
        return [f"1'b{digit}" for digit in digits], position + 1
    if re.match(r"\d+'", token):
        raise NetlistError(f"constant {token} is not binary")
    if items[position + 1] == "[":
        if items[position + 3] == ":":
            high, low = int(items[position + 2]), int(items[position + 4])
            return expand(token, (high, low)), position + 6
        return [f"{token}[{items[position + 2]}]"], position + 4
    if token in widths:
        return expand(token, widths[token]), position + 1
    return [token], position + 1


def parse_module(items, position, module):
    while items[position] != ";":
        position += 1
    position += 1
    widths = {}
    while items[position] != "endmodule":
        word = items[position]
        if word in ("input", "output", "inout", "wire"):
            width, position = parse_width(items, position + 1)
            while True:
                name = items[position]
                widths[name] = width
                if word != "wire":
                    for bit in expand(name, width):
                        module.ports[bit] = word
                position += 1
                if items[position] == ";":
                    break
                position += 1
            position += 1
        elif word == "assign":
            left, position = parse_signal(items, position + 1, widths)
            right, position = parse_signal(items, position + 1, widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.instances.append(("assign", f"assign_{target}", {"A": [source], "Y": [target]}))
            position += 1
        else:
            cell, name = word, items[position + 1]
            position += 2
            if items[position] == "#":
                raise NetlistError(f"parameterized instance {name} in {module.name}")
            position += 1
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise NetlistError(f"positional connection on {name} in {module.name}")
                pin = items[position + 1]
                bits, position = parse_signal(items, position + 3, widths)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return position + 1


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def pin_bits(modules, cell, pin, bits):
    """Pairs of (pin bit name, net) for a connection."""
    if cell in modules:
        declared = [port for port in modules[cell].ports if port == pin or port.startswith(pin + "[")]
        if len(declared) != len(bits):
            raise NetlistError(f"{pin} of {cell} has {len(declared)} bits and {len(bits)} connected")
        return list(zip(declared, bits))
    if len(bits) == 1:
        return [(pin, bits[0])]
    return list(zip(expand(pin, (len(bits) - 1, 0)), bits))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.summaries = {}

    def summary(self, name):
        """For a module, each scan_in bit mapped to its chain's end, length and inversions."""
        if name not in self.summaries:
            module = self.modules[name]
            loads = {}
            for cell, instance, pins in module.instances:
                for pin, bits in pins.items():
                    for bit_pin, net in pin_bits(self.modules, cell, pin, bits):
                        if not self.is_output(cell, bit_pin):
                            loads.setdefault(net, []).append((cell, instance, bit_pin))
            context = {"module": module, "loads": loads, "pins": {}}
            for cell, instance, pins in module.instances:
                context["pins"][instance] = {bit_pin: net for pin, bits in pins.items()
                                             for bit_pin, net in pin_bits(self.modules, cell, pin, bits)}
            chains = {}
            for port in sorted(module.ports, key=bit_order):
                if re.fullmatch(r"scan_in\[\d+\]", port) and module.ports[port] == "input":
                    try:
                        chains[port] = self.trace(context, port)
                    except NetlistError as error:
                        chains[port] = {"error": str(error)}
            self.summaries[name] = chains
        return self.summaries[name]

    def is_output(self, cell, pin):
        if cell == "assign":
            return pin == "Y"
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "output"
        return pin in OUTPUT_PINS

    def successors(self, context, net, inverted, depth=0):
        found = []
        if context["module"].ports.get(net) == "output" and re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, net, inverted, 0, []))
        for cell, instance, pin in context["loads"].get(net, []):
            pins = context["pins"][instance]
            if re.match(r"SDF[HL]x", cell) and pin == "SI":
                found.append(("flop", instance, pins.get("QN"), inverted + 1, 1, [(instance, inverted)]))
            elif re.match(r"DLLx|DHLx", cell) and pin == "D":
                found.append(("latch", instance, pins.get("Q"), inverted, 0, []))
            elif cell in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                inner = self.summary(cell)[pin]
                if "error" in inner:
                    raise NetlistError(f"{instance}: {inner['error']}")
                found.append(("block", instance, pins.get(inner["end"]), inverted + inner["inversions"],
                              inner["length"],
                              [(f"{instance}/{flop}", inverted + polarity)
                               for flop, polarity in zip(inner["flops"], inner["polarity"])],
                              inner["latches"]))
            elif re.match(r"(BUF|HB)", cell) or cell == "assign":
                if pin == "A" and depth < MAX_BUFFER_DEPTH:
                    found.extend(self.successors(context, pins.get("Y"), inverted, depth + 1))
            elif re.match(r"INV", cell) and pin == "A" and depth < MAX_BUFFER_DEPTH:
                found.extend(self.successors(context, pins.get("Y"), inverted + 1, depth + 1))
        return found

    def scan_flops(self, name, prefix=""):
        """Hierarchical name, module and instance of every scan flop below a module."""
        flops = []
        for cell, instance, _ in self.modules[name].instances:
            if re.match(r"SDF[HL]x", cell):
                flops.append((prefix + instance, name, instance))
            elif cell in self.modules:
                flops.extend(self.scan_flops(cell, f"{prefix}{instance}/"))
        return flops

    def trace(self, context, start):
        net, inverted, length, flops, latches = start, 0, 0, [], 0
        # Inversions from the chain's input to each flop's SI
        polarity = []
        seen = set()
        while True:
            if net is None or net in seen:
                raise NetlistError(f"chain from {start} in {context['module'].name} breaks or loops at {net}")
            seen.add(net)
            found = self.successors(context, net, 0)
            if len(found) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name, *_ in found) or "nothing"
                raise NetlistError(f"chain from {start} in {context['module'].name} reaches {names} from net {net}")
            kind, name, next_net, step_inverted, step_length, step_flops, *inner_latches = found[0]
            latches += sum(inner_latches)
            polarity.extend((inverted + flop_inverted) % 2 for _, flop_inverted in step_flops)
            flops.extend(flop for flop, _ in step_flops)
            inverted += step_inverted
            length += step_length
            if kind == "port":
                return {"end": name, "length": length, "inversions": inverted % 2,
                        "latches": latches, "flops": flops, "polarity": polarity}
            if kind == "latch":
                latches += 1
            net = next_net


def read_used(pairs, modules):
    """Set of (module, instance) for the spares that a change uses."""
    used = set()
    for pair in pairs:
        module, separator, path = pair.partition("=")
        if not separator or module not in modules:
            raise ValueError(f"--used {pair}: no module {module}")
        names = {instance for _, instance, _ in modules[module].instances}
        with open(path) as stream:
            for line in stream:
                instance = line.strip()
                if not instance:
                    continue
                if instance not in names:
                    raise ValueError(f"used spare {instance} ({path}) is no instance of {module}")
                used.add((module, instance))
    return used


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the top")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include for the shift testbench")
    parser.add_argument("--spares", default="spare_*",
                        help="instance names of spare flops, which stay off the chains unless used")
    parser.add_argument("--used", action="append", default=[], metavar="MODULE=FILE",
                        help="spares of MODULE that a metal-only change uses, one instance a line")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlists)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlists)}")
        tracer = Tracer(modules)
        chains = tracer.summary(options.top)
        every_flop = tracer.scan_flops(options.top)
        used = read_used(options.used, modules)
    except (NetlistError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"FAIL  scan trace: {error}")
        return 1

    failures = 0
    if len(chains) != options.chains:
        print(f"FAIL  {len(chains)} scan inputs at {options.top}, {options.chains} expected")
        failures += 1
    rows = []
    for port, chain in sorted(chains.items(), key=lambda item: bit_order(item[0])):
        index = bit_order(port)[1]
        if "error" in chain:
            print(f"FAIL  chain {index}: {chain['error']}")
            failures += 1
            rows.append({"index": index, "end": "", "length": 0, "inversions": 0, "latches": 0, "flops": [],
                         "polarity": []})
            continue
        ok = chain["end"] == f"scan_out[{index}]" and chain["length"] > 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  chain {index}: {port} to {chain['end']}, "
              f"{chain['length']} flops, {chain['latches']} lockup latches, "
              f"{'inverting' if chain['inversions'] else 'not inverting'}")
        rows.append({"index": index, **chain})

    on_chain = {}
    for row in rows:
        for flop in row["flops"]:
            on_chain[flop] = on_chain.get(flop, 0) + 1

    # Spare flops are tied off for a later metal-only change and must not be
    # on a chain. A spare that the change uses is a register like any other,
    # and its own chain must take it.
    spares = [(flop, module, instance) for flop, module, instance in every_flop
              if fnmatch.fnmatchcase(instance, options.spares)]
    used_flops = [flop for flop, module, instance in spares if (module, instance) in used]
    unused = {flop for flop, module, instance in spares if (module, instance) not in used}
    chained_spares = sorted(flop for flop in unused if flop in on_chain)
    failures += bool(chained_spares)
    print(f"{'FAIL' if chained_spares else 'PASS'}  {len(unused)} unused spare flops ({options.spares}) stay off "
          f"the chains ({len(chained_spares)} on one{': ' + chained_spares[0] if chained_spares else ''})")
    if options.used:
        print(f"NOTE  {len(used_flops)} used spare flops are scan flops of their chains: "
              f"{' '.join(used_flops[:8])}{' ...' if len(used_flops) > 8 else ''}")
    every_flop = [flop for flop, _, _ in every_flop if flop not in unused]
    missing = [flop for flop in every_flop if flop not in on_chain]
    repeated = sum(1 for count in on_chain.values() if count > 1)
    ok = not missing and repeated == 0 and len(on_chain) == len(every_flop)
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  every one of {len(every_flop)} scan flops is on one chain "
          f"({len(missing)} missing{': ' + missing[0] if missing else ''}, {repeated} repeated)")

    # Each flop has only QN, so a used spare flop added to a chain inverts
    # the rest of it. The polarity comes from the trace alone.
    for row in rows:
        row["used_spares"] = [{"flop": flop, "position": position + 1}
                              for position, flop in enumerate(row["flops"]) if flop in used_flops]
        for spare in row["used_spares"]:
            print(f"NOTE  chain {row['index']}: used spare flop {spare['flop']} at position "
                  f"{spare['position']} of {row['length']}, SI "
                  f"{'inverted' if row['polarity'][spare['position'] - 1] else 'true'}, chain output "
                  f"{'inverted' if row['inversions'] else 'true'}")

    with open(options.json, "w") as stream:
        json.dump({"top": options.top, "chains": rows}, stream, indent=1)
    with open(options.header, "w") as stream:
        stream.write(f"localparam int CHAINS = {len(rows)};\n")
        stream.write("localparam int LENGTH [CHAINS] = '{"
                     + ", ".join(str(row["length"]) for row in rows) + "};\n")
        stream.write("localparam bit INVERT [CHAINS] = '{"
                     + ", ".join(str(row["inversions"]) for row in rows) + "};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
