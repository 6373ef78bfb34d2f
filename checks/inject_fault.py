#!/usr/bin/env python3
# ============================================================================
# inject_fault.py  faulty copies of layouts, netlists and reports
# ============================================================================

import argparse
import hashlib
import json
import re
import sys

UM = 1000


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def escaped(name):
    """The netlist spelling of an instance name."""
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def instance_span(text, name):
    start = text.find(" " + escaped(name) + " (")
    if start < 0:
        start = text.find(" " + escaped(name) + "(")
    if start < 0:
        raise SystemExit(f"instance {name} not found")
    return start, text.index(");", start) + 2


def chain_flops(chains_json, index):
    with open(chains_json) as stream:
        chains = json.load(stream)["chains"]
    flops = [flop for flop in chains[index]["flops"] if "/" not in flop]
    if len(flops) < 3:
        raise SystemExit(f"chain {index} has too few flops of its own")
    return flops


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def scan_enable(options):
    """One flop in the middle of chain 1 gets its scan enable tied low."""
    text = read(options.netlist)
    flops = chain_flops(options.chains, 1)
    flop = flops[len(flops) // 2]
    start, end = instance_span(text, flop)
    body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
    write(options.out, text[:start] + body + text[end:])
    print(f"{flop}: SE tied to 0")


def scan_link(options):
    """One flop of chain 1 takes the scan input of the flop before it."""
    text = read(options.netlist)
    flops = chain_flops(options.chains, 1)
    before, after = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
    start, end = instance_span(text, before)
    source = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, after)
    body = re.sub(r"\.SI\([^)]*\)", f".SI({source})", text[start:end])
    write(options.out, text[:start] + body + text[end:])
    print(f"{after}: SI moved to {source}, so {before} is passed over")


def spare_chained(options):
    """A flop of chain 1 takes the name of a spare flop."""
    text = read(options.netlist)
    flop = chain_flops(options.chains, 1)[10]
    start, end = instance_span(text, flop)
    body = text[start:end].replace(" " + escaped(flop), " spare_i99_dff", 1)
    write(options.out, text[:start] + body + text[end:])
    print(f"{flop} renamed spare_i99_dff, a spare flop on chain 1")


def x_source(options):
    """The cell driving a control output loses its input."""
    text = read(options.netlist)
    match = re.search(r"\n( \S+ \S+ \(\.A\()([^)]*)(\),\s*\.Y\(" + re.escape(options.port) + r"\)\);)", text)
    if not match:
        raise SystemExit(f"no buffer drives {options.port}")
    text = text[:match.start()] + "\n" + match.group(1) + "x_source_open" + match.group(3) + text[match.end():]
    text = re.sub(r"(\n wire )", r"\n wire x_source_open;\1", text, count=1)
    write(options.out, text)
    print(f"the driver of {options.port} reads the undriven net x_source_open")


# Cells of the same pins and another function
OTHER_FUNCTION = {
    "AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
    "AO21x1": "AOI21x1", "AOI21x1": "AO21x1", "OA21x2": "OAI21x1", "OAI21x1": "OA21x2",
    "AO32x1": "AOI32xp33", "AOI32xp33": "AO32x1", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "INVx1": "BUFx2", "BUFx2": "INVx1",
}


def gate_function(options):
    """The first gate that reads a register's output takes another function."""
    text = read(options.netlist)
    start, end = instance_span(text, options.register + "$_DFF_P_")
    output = re.search(r"\.QN?\(([^)\s]+)\s*\)", text[start:end])
    if not output:
        raise SystemExit(f"{options.register} drives no net")
    net = re.escape(output.group(1))
    pattern = re.compile(r"\n  (\w+?)(_ASAP7_75t_\w+) (\S+) \(([^;]*?)\);", re.S)
    for match in pattern.finditer(text):
        reads = re.search(r"\.(?!Y\b|QN?\b)\w+\(" + net + r"\)", match.group(4))
        if reads and match.group(1) in OTHER_FUNCTION:
            cell = OTHER_FUNCTION[match.group(1)]
            changed = f"\n  {cell}{match.group(2)} {match.group(3)} ({match.group(4)});"
            write(options.out, text[:match.start()] + changed + text[match.end():])
            print(f"{match.group(3)}, which reads {options.register} on net {output.group(1)}, "
                  f"changed from {match.group(1)} to {cell}")
            return
    raise SystemExit(f"no gate of a known pair reads {options.register}")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def pll_origin(text):
    match = re.search(r"- u_pll pvf_pll \+ \w+ \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise SystemExit("no u_pll in the DEF")
    return int(match.group(1)), int(match.group(2))


def halo_cell(options):
    text = read(options.layout)
    x, y = pll_origin(text)
    pattern = re.compile(r"(\n    - (\S+) (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_\w+ (?:\+ SOURCE \w+ )?\+ )"
                         r"PLACED \( -?\d+ -?\d+ \) (\w+) ;")
    match = pattern.search(text)
    target = f"PLACED ( {x - 2 * UM} {y + 10 * UM + 2 * 270} ) N ;"
    text = text[:match.start()] + match.group(1) + target + text[match.end():]
    write(options.out, text)
    print(f"{match.group(2)} moved 2 um west of the PLL, into its halo")


def wire_over(options):
    text = read(options.layout)
    x, y = pll_origin(text)
    start = text.index("\nNETS ")
    match = re.compile(r"\n    - \S+ [^;]*?;", re.S).search(text, start)
    statement = match.group(0)[:-1].rstrip()
    piece = f"( {x - 10 * UM} {y + 15 * UM} ) ( {x + 50 * UM} {y + 15 * UM} )"
    if "+ ROUTED" in statement:
        statement += f"\n      NEW M4 {piece} ;"
    else:
        statement += f" + ROUTED M4 {piece} ;"
    write(options.out, text[:match.start()] + statement + text[match.end():])
    print(f"an M4 wire across the PLL added to {match.group(0).split()[1]}")


def vdda_tie(options):
    text = read(options.layout)
    text, count = re.subn(r"(\n    - VDDA \( PIN VDDA \)) \( \* VDDA \)", r"\1", text)
    text, added = re.subn(r"(\n    - VDD \( PIN VDD \) \( \* VDD \))", r"\1 ( u_pll VDDA )", text)
    if count != 1 or added != 1:
        raise SystemExit("special nets VDD and VDDA not found")
    write(options.out, text)
    print("u_pll/VDDA moved onto VDD")


def utilization(options):
    text = read(options.layout)
    rows = re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text)
    if not rows:
        raise SystemExit("no rows in the layout")
    site, x, y, count, step = max(rows, key=lambda row: int(row[2]))
    top = int(y) + 20 * 270
    row = f"\nROW ROW_fault {site} {x} {top} N DO {count} BY 1 STEP {step} 0 ;"
    index = text.index("\nROW ")
    write(options.out, text[:index] + row + text[index:])
    print(f"a row added 20 rows above the top row, at y {top / UM:.3f} um")


def spare_type(options):
    text = read(options.layout)
    pattern = re.compile(r"\n +- spare_i\d+_xor2 [^;]*;")
    count = len(pattern.findall(text))
    if count == 0:
        raise SystemExit("no xor2 spare in the layout")
    write(options.out, pattern.sub("", text))
    print(f"{count} xor2 spares taken out of the components")


def channel(options):
    text = read(options.layout)
    pattern = re.compile(r"(- u_sector_1 pvf_sector \+ \w+ \( )(-?\d+)( -?\d+ \))")
    match = pattern.search(text)
    text = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 5 * UM) + match.group(3) + text[match.end():]
    write(options.out, text)
    print("u_sector_1 moved 5 um east")


def aspect(options):
    text = read(options.layout)
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    text = text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {match.group(1)} {2 * int(match.group(2))} ) ;")
    write(options.out, text)
    print("die height doubled")


def slvt(options):
    text = read(options.layout)
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("SL" if count[0] % 2 else match.group(2)) + " "

    text = re.sub(r"(\n    - \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(L|R|SL) ", swap, text)
    write(options.out, text)
    print(f"every second of {count[0]} cells swapped to SLVT")


def net_of(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", text[start:end])
    if not match:
        raise SystemExit(f"{instance} has no {pin} connection")
    return match.group(1).strip()


def lock_reader(options):
    text = read(options.netlist)
    net = net_of(text, "u_pll", "lock")
    added = (f"  wire lock_spare_net;\n  wire lock_spare_out;\n"
             f"  BUFx2_ASAP7_75t_R lock_spare_buffer (.A({net}), .Y(lock_spare_net));\n"
             f"  INVx1_ASAP7_75t_R lock_spare_gate (.A(lock_spare_net), .Y(lock_spare_out));\n")
    index = text.rindex("endmodule")
    write(options.out, text[:index] + added + text[index:])
    print(f"a buffer and an inverter added on the lock net {net}")


# ----------------------------------------------------------------------------
# Constraints and reports
# ----------------------------------------------------------------------------

def delayed_pin(options, pin, wire=False):
    """The buffer in front of a partition clock pin, or its wire to the pin
    alone, gets a fixed delay."""
    netlist = read(options.netlist)
    net = net_of(netlist, "u_sector_0", pin)
    pattern = re.compile(r"\n\s*\w+\s+(\\\S+ |\S+)\s*\(([^;]*?)\.Y\(" + re.escape(net) + r"\s*\)", re.S)
    match = pattern.search(netlist)
    if not match or ".A(" not in match.group(2):
        raise SystemExit(f"no buffer drives {net}")
    driver = match.group(1).strip().lstrip("\\")
    text = read(options.sdc)
    if wire:
        text += (f"\nset_assigned_delay -net -from [get_pins {{{driver}/Y}}] "
                 f"-to [get_pins {{u_sector_0/{pin}}}] {options.delay}\n")
        print(f"the wire from {driver} to u_sector_0/{pin} annotated with {options.delay} ps")
    else:
        text += (f"\nset_assigned_delay -cell -from [get_pins {{{driver}/A}}] "
                 f"-to [get_pins {{{driver}/Y}}] {options.delay}\n")
        print(f"{driver}, which drives u_sector_0/{pin}, annotated with {options.delay} ps")
    write(options.out, text)


def ring_lag(options):
    delayed_pin(options, "clk_ring")


def tree_offset(options):
    delayed_pin(options, "clk", wire=True)


def fast_clock(options):
    text = read(options.sdc)
    text, count = re.subn(r"-multiply_by 27", "-multiply_by 40", text)
    if count != 1:
        raise SystemExit("no PLL multiplier in the SDC")
    write(options.out, text)
    print("clk at 40 times the reference, 624 ps")


def gray_bound(options):
    text = read(options.sdc)
    text, count = re.subn(r"^set_max_delay \S+( -ignore_clock_latency -from \[get_pins)",
                          r"set_max_delay 10\1", text, flags=re.M)
    if count == 0:
        raise SystemExit("no register bound in the SDC")
    write(options.out, text)
    print(f"{count} register bound(s) tightened to 10 ps")


def clock_slew(options):
    text = read(options.sdc)
    write(options.out, text + f"\nset_max_transition {options.limit} -clock_path [all_clocks]\n")
    print(f"clock-path slew limited to {options.limit} ps")


def view_arc(options):
    """The setup arcs of one track input of the top's view, 20 ps later."""
    text = read(options.lib)
    pin = 'pin("trk_data[5]")'
    start = text.find(pin)
    if start < 0:
        raise SystemExit("no trk_data[5] in the view")
    end = text.find("\n    pin(", start + len(pin))
    end = len(text) if end < 0 else end

    def later(match):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number.group(0)) + 20:g}", match.group(0))

    groups = text[start:end].split("timing()")
    shifted = 0
    for index, group in enumerate(groups):
        if "timing_type : setup_rising;" in group:
            groups[index] = re.sub(r"values\(.*?\);", later, group, flags=re.S)
            shifted += 1
    if not shifted:
        raise SystemExit("no setup arc on trk_data[5]")
    write(options.out, text[:start] + "timing()".join(groups) + text[end:])
    print(f"trk_data[5]: {shifted} setup arcs of the view 20 ps later")


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def ir_reports(options):
    """Reports from both levels, with VDDA left out or the top's VDD over."""
    top = {"VDD": 2.2 if options.case == "over" else 1.4, "VSS": 1.2}
    if options.case == "over":
        top["VDDA"] = 0.4
    figures = ((options.top_layout, options.top_out, top),
               (options.sector_layout, options.sector_out, {"VDD": 0.6, "VSS": 0.5}))
    for layout, out, drops in figures:
        items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value} % (at most 2)"}
                 for net, value in drops.items()]
        report = {"inputs": {layout: sha256(layout)}, "checks": {"ir": {"status": "pass", "items": items}}}
        write(out, json.dumps(report, indent=1))
    print(f"top drops {top}, partition VDD 0.6% and VSS 0.5%")


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a check's input.")
    commands = parser.add_subparsers(dest="command", required=True)

    for name, function in (("scan-enable", scan_enable), ("scan-link", scan_link),
                           ("spare-chained", spare_chained)):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("chains")
        command.add_argument("out")
        command.set_defaults(function=function)

    command = commands.add_parser("gate-function")
    command.add_argument("netlist")
    command.add_argument("register")
    command.add_argument("out")
    command.set_defaults(function=gate_function)

    command = commands.add_parser("lock-reader")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(function=lock_reader)

    command = commands.add_parser("x-source")
    command.add_argument("netlist")
    command.add_argument("port")
    command.add_argument("out")
    command.set_defaults(function=x_source)

    for name, function in (("halo-cell", halo_cell), ("wire-over", wire_over), ("vdda-tie", vdda_tie),
                           ("utilization", utilization), ("channel", channel), ("aspect", aspect),
                           ("slvt", slvt), ("spare-type", spare_type)):
        command = commands.add_parser(name)
        command.add_argument("layout")
        command.add_argument("out")
        command.set_defaults(function=function)

    command = commands.add_parser("fast-clock")
    command.add_argument("sdc")
    command.add_argument("out")
    command.set_defaults(function=fast_clock)

    command = commands.add_parser("gray-bound")
    command.add_argument("sdc")
    command.add_argument("out")
    command.set_defaults(function=gray_bound)

    command = commands.add_parser("clock-slew")
    command.add_argument("sdc")
    command.add_argument("limit")
    command.add_argument("out")
    command.set_defaults(function=clock_slew)

    for name, function in (("ring-lag", ring_lag), ("tree-offset", tree_offset)):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("sdc")
        command.add_argument("delay")
        command.add_argument("out")
        command.set_defaults(function=function)

    command = commands.add_parser("view-arc")
    command.add_argument("lib")
    command.add_argument("out")
    command.set_defaults(function=view_arc)

    command = commands.add_parser("ir-reports")
    command.add_argument("top_layout")
    command.add_argument("sector_layout")
    command.add_argument("top_out")
    command.add_argument("sector_out")
    command.add_argument("case", choices=["missing-vdda", "over"])
    command.set_defaults(function=ir_reports)

    options = parser.parse_args()
    options.function(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
