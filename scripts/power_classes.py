#!/usr/bin/env python3
"""Split a sign-off run's workload power further than power_split.py does.

Reads the run's report.json, power/instances.tsv and activity/activity.tcl, and the layout's
DEF, and prints power_split's classes by internal, switching and leakage power, the clock trees
above and below the clock gates, the flops by cell, the repair buffers by cause, the power of
each VT, and the largest cells and nets. The classes must add up to sign-off's figures within
0.05 mW. It exits with 1 where they don't, where a file, a figure or a field is missing, or
where a line can't be read.

usage: power_classes.py RUN_DIR [--def FILE] [--tsv FILE]
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import CLASSES, CLOCK_REMAINDER_MAX_MW, FIGURES, SUM_TOLERANCE_MW  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
FILL = "fill, taps and decap"
MACROS = "macros (instance table)"
TREE = "clock tree buffers"
PORT = "PIN"
CLOCK_PORTS = ["core_clk", "ahb_clk", "tck"]

# The DEF gives no pin directions. These are the kit's output pins and the fake macros' output
# buses; every other cell pin is taken as an input, and each net must have exactly one driver.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUT = re.compile(r".*_out(\[\d+\])?$")

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(L|SL|R)$")

# Prefixes of the cells that repair and the port stage insert, in the order that they are tried.
CAUSES = [
    ("rebuffer", r"rebuffer\d", "setup buffering by timed placement and repair"),
    ("split", r"split\d", "design-rule repair, fanout"),
    ("wire", r"wire\d", "design-rule repair, wire length"),
    ("max_cap", r"max_cap\d", "design-rule repair, capacitance"),
    ("max_length", r"max_length\d", "design-rule repair, wire length"),
    ("load_slew", r"load_slew\d", "design-rule repair, slew"),
    ("remap", r"remap\d", "logic rebuilt by setup repair"),
    ("hold", r"hold\d", "hold buffers"),
    ("input", r"input\d", "input port buffers"),
    ("output", r"output\d", "output port buffers"),
    ("port_buffer_", r"port_buffer_", "port buffers"),
    ("port_hold_", r"port_hold_", "port hold buffers"),
]
CAUSE_CLASSES = {"repair buffers", "hold buffers", "port buffers", "port hold buffers"}
TOP_ROWS = 20


def fail(text):
    print("power_classes: FAIL: " + text)
    sys.exit(1)


def class_of(inst, cell):
    for name, _, test in CLASSES:
        if test(inst, cell):
            return name
    fail("no class for %s (%s)" % (inst, cell))


def vt_of(cell):
    match = VT_SUFFIX.match(cell)
    if not match:
        fail("cell %s has no VT suffix" % cell)
    return match.group(1), VT_NAMES[match.group(2)]


# INPUTS

def read_figures(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    with open(path) as handle:
        try:
            report = json.load(handle)
        except ValueError:
            fail(path + " is not JSON")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES + PARTS_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("report.json lacks " + ", ".join(missing))
    return figures


def read_instances(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail("unexpected header in " + path + ": " + " ".join(header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("line %d of %s has %d fields" % (number, path, len(fields)))
            try:
                parts = [float(value) * 1000.0 for value in fields[2:]]
            except ValueError:
                fail("line %d of %s: a power is not a number" % (number, path))
            if abs(parts[0] + parts[1] + parts[2] - parts[3]) > 1e-6 + 1e-6 * abs(parts[3]):
                fail("line %d of %s: total is not internal + switching + leakage" % (number, path))
            inst, cell = fields[0], fields[1]
            if inst in table:
                fail("line %d of %s: %s is listed twice" % (number, path, inst))
            table[inst] = (cell, parts, class_of(inst, cell))
    if not table:
        fail(path + " holds no instance")
    return table


def read_def(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    cells = {}
    ports = {}
    nets = {}
    declared = {}
    section = None
    net = None
    port = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if section is None:
                words = line.split()
                if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if line.startswith("END " + section):
                if net is not None:
                    fail("line %d of %s: net %s ends inside its pin list" % (number, path, net))
                section = None
                continue
            words = line.split()
            if not words:
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        fail("line %d of %s: unparsed component" % (number, path))
                    cells[words[1].replace("\\", "")] = words[2]

            elif section == "PINS":
                if words[0] == "-":
                    port = words[1].replace("\\", "")
                    ports[port] = None
                if "DIRECTION" in words:
                    where = words.index("DIRECTION")
                    if port is None or where + 1 == len(words):
                        fail("line %d of %s: unparsed pin" % (number, path))
                    ports[port] = words[where + 1]

            else:
                start = 0
                if words[0] == "-":
                    if net is not None or len(words) < 2:
                        fail("line %d of %s: unparsed net" % (number, path))
                    net = words[1].replace("\\", "")
                    if net in nets:
                        fail("line %d of %s: net %s is listed twice" % (number, path, net))
                    nets[net] = []
                    start = 2
                elif net is None:
                    continue
                index = start
                while index < len(words):
                    if words[index] in ("+", ";"):
                        net = None
                        break
                    if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        fail("line %d of %s: unparsed pin list of net %s" % (number, path, net))
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            fail("no %s section in %s" % (name, path))
    found = {"COMPONENTS": len(cells), "PINS": len(ports), "NETS": len(nets)}
    for name, count in found.items():
        if count != declared[name]:
            fail("%s declares %d %s and holds %d" % (path, declared[name], name, count))
    return cells, ports, nets


def read_activity(path, wanted):
    """Toggle rates (per second) of the wanted pins and ports."""
    if not os.path.isfile(path):
        fail("no file " + path)
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    lines = 0
    in_loop = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if in_loop:
                continue
            match = entry.match(line)
            if not match:
                # The file ends in the loop that applies the table, which is code, not data.
                if line.startswith("foreach "):
                    in_loop = True
                    continue
                fail("line %d of %s: unparsed line" % (number, path))
            try:
                rate = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail("line %d of %s: toggle rate or duty is not a number" % (number, path))
            lines += 1
            name = match.group(1).replace("\\", "")
            if name in wanted:
                rates[name] = rate
    if lines == 0:
        fail(path + " holds no activity")
    missing = sorted(name for name in wanted if name not in rates)
    if missing:
        fail("%d pins are not in %s, such as %s" % (len(missing), path, missing[0]))
    return rates, lines


# OUTPUT

def mw(value):
    return "%.3f" % value


def parts_text(parts):
    return "%10.3f %10.3f %10.3f %10.3f" % tuple(parts)


def add_parts(into, parts):
    for index in range(4):
        into[index] += parts[index]


def title(text):
    print()
    print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tsv")
    args = parser.parse_args()
    def_path = args.def_file or os.path.join(args.run_dir, "layout", "final.def")

    figures = read_figures(os.path.join(args.run_dir, "report.json"))
    table_path = os.path.join(args.run_dir, "power", "instances.tsv")
    table = read_instances(table_path)
    cells, ports, nets = read_def(def_path)

    # Layout and power table
    only_def = [inst for inst in cells if inst not in table]
    only_table = [inst for inst in table if inst not in cells]
    if only_def:
        fail("%d cells of %s are not in %s, such as %s" % (len(only_def), def_path, table_path, only_def[0]))
    if only_table:
        fail("%d cells of %s are not in %s, such as %s" % (len(only_table), table_path, def_path, only_table[0]))
    other_cell = [inst for inst in cells if cells[inst] != table[inst][0]]
    if other_cell:
        inst = other_cell[0]
        fail("%d cells differ between the DEF and the power table, such as %s (%s, %s)"
             % (len(other_cell), inst, cells[inst], table[inst][0]))

    # Drivers and loads
    driver = {}
    loads = {}
    input_net = {}
    driven = {}
    for net, pins in nets.items():
        sources = []
        for inst, pin in pins:
            if inst == PORT:
                direction = ports.get(pin)
                if direction == "INPUT":
                    sources.append((inst, pin))
                elif direction != "OUTPUT":
                    fail("net %s meets port %s of direction %s" % (net, pin, direction))
            elif inst not in cells:
                fail("net %s meets %s, which is not a component" % (net, inst))
            elif pin in OUTPUT_PINS or (cells[inst].startswith("fake") and MACRO_OUTPUT.match(pin)):
                sources.append((inst, pin))
            else:
                input_net[(inst, pin)] = net
        if len(sources) != 1:
            fail("net %s has %d drivers" % (net, len(sources)))
        driver[net] = sources[0]
        loads[net] = len(pins) - 1
        if sources[0][0] != PORT:
            driven.setdefault(sources[0][0], []).append(net)

    # CLOCK TREES
    # Each clock net is traced up to the port or the cell that starts its tree, through clock
    # gates (pin CLK), tree buffers and any other buffer or inverter (pin A), since tck's
    # falling-edge flops take their clock through inverters. Any other cell ends the walk and is
    # shown as the root (the report buffer's clock mux is such a cell).
    passes = re.compile(r"(BUF|INV|CKINV|HB)")
    source = {}

    def trace(net):
        chain = []
        while net not in source:
            if net in chain:
                fail("the clock walk from %s runs in a loop" % chain[0])
            chain.append(net)
            inst, pin = driver[net]
            if inst == PORT:
                source[net] = (pin, None)
                break
            cell = cells[inst]
            if cell.startswith("ICG"):
                up_pin = "CLK"
            elif table[inst][2] == TREE or passes.match(cell):
                up_pin = "A"
            else:
                source[net] = ("%s (%s)" % (inst, cell), None)
                break
            up = input_net.get((inst, up_pin))
            if up is None:
                fail("%s (%s) has no net on its %s pin" % (inst, cell, up_pin))
            net = up
        for net in reversed(chain):
            if net in source:
                continue
            inst = driver[net][0]
            up = input_net[(inst, "CLK" if cells[inst].startswith("ICG") else "A")]
            root, gate = source[up]
            source[net] = (root, inst if cells[inst].startswith("ICG") else gate)
        return source[chain[0]] if chain else source[net]

    def clock_of(inst, pin):
        net = input_net.get((inst, pin))
        if net is None:
            fail("%s (%s) has no net on its %s pin" % (inst, cells[inst], pin))
        return trace(net)

    gates = sorted(inst for inst in table if table[inst][2] == "clock gates")
    gate_pins = set()
    for gate in gates:
        gate_pins.add(gate + ".CLK")
        gate_pins.add(gate + ".GCLK")
    buffers = {}
    for inst, (cell, parts, cls) in table.items():
        if cls == TREE:
            buffers[inst] = clock_of(inst, "A")
    flops = {}
    for inst, (cell, parts, cls) in table.items():
        if cls == "flops":
            flops[inst] = clock_of(inst, "CLK")
    gate_source = {gate: clock_of(gate, "CLK") for gate in gates}
    roots = set(root for root, _ in list(buffers.values()) + list(flops.values()) + list(gate_source.values()))
    root_ports = [root for root in roots if root in ports]
    rates, activity_lines = read_activity(os.path.join(args.run_dir, "activity", "activity.tcl"),
                                          gate_pins | set(root_ports))

    tsv_rows = []

    def keep(table_name, name, detail, count, parts, open_text="", flops_below=""):
        tsv_rows.append([table_name, name, detail, str(count)] + [mw(value) for value in parts] +
                        [open_text, str(flops_below)])

    print("# power_classes.py on %s (workload power at TT from sign-off's report.json, power/instances.tsv,"
          " activity/activity.tcl and %s)" % (args.run_dir, def_path))
    print("# %d cells, %d nets, %d activity lines" % (len(cells), len(nets), activity_lines))

    # CLASSES BY PART
    power = {name: [0.0] * 4 for name, _, _ in CLASSES}
    count = {name: 0 for name, _, _ in CLASSES}
    for cell, parts, cls in table.values():
        add_parts(power[cls], parts)
        count[cls] += 1
    group_of = {name: group for name, group, _ in CLASSES}
    table_sum = [0.0] * 4
    for name in power:
        add_parts(table_sum, power[name])

    def group_sum(group):
        return sum(power[name][3] for name in power if group_of[name] == group)

    sequential = group_sum("sequential")
    clock_named = group_sum("clock")
    combinational_named = group_sum("combinational")
    filler = group_sum("none")
    macro_table = group_sum("macro")
    macro_beyond = figures["macro_power_mw"] - macro_table
    clock_remainder = figures["clock_power_mw"] - clock_named
    total = table_sum[3] + macro_beyond

    title("1. power_split's classes by part (mW)")
    print("%-36s %-14s %8s %10s %10s %10s %10s" % ("class", "sign-off group", "cells", "internal", "switching",
                                                   "leakage", "total"))
    for name, group, _ in CLASSES:
        print("%-36s %-14s %8d %s" % (name, group, count[name], parts_text(power[name])))
        keep("classes", name, group, count[name], power[name])
    print("%-36s %-14s %8d %s" % ("instance table", "", len(table), parts_text(table_sum)))
    print("%-36s %-14s %8s %10.3f %10.3f %10.3f %10.3f"
          % ("sign-off's figures", "", "", figures["internal_power_mw"], figures["switching_power_mw"],
             figures["leakage_power_mw"], figures["power_mw"]))
    print("macros: %.3f mW in the instance table, %.3f mW as sign-off's macro figure, so %.3f mW that no"
          " part holds" % (macro_table, figures["macro_power_mw"], macro_beyond))
    print("total: instance table %.3f mW and the macros' %.3f mW beyond it, %.3f mW" % (table_sum[3], macro_beyond,
                                                                                        total))

    checks = [
        ("internal", table_sum[0], figures["internal_power_mw"], SUM_TOLERANCE_MW),
        ("switching", table_sum[1], figures["switching_power_mw"], SUM_TOLERANCE_MW),
        ("leakage", table_sum[2], figures["leakage_power_mw"], SUM_TOLERANCE_MW),
        ("total", total, figures["power_mw"], SUM_TOLERANCE_MW),
        ("sequential: flops and latches", sequential, figures["sequential_power_mw"], SUM_TOLERANCE_MW),
        ("clock, sequential and combinational: cells without macros",
         sequential + clock_named + combinational_named + filler,
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"],
         SUM_TOLERANCE_MW),
    ]
    bad = []
    for text, found, wanted, tolerance in checks:
        if abs(found - wanted) > tolerance:
            bad.append("%s: classes %.3f mW, sign-off %.3f mW" % (text, found, wanted))
    if not (-SUM_TOLERANCE_MW <= clock_remainder <= CLOCK_REMAINDER_MAX_MW):
        bad.append("clock group: named classes %.3f mW, sign-off %.3f mW, remainder %.3f outside %.2f to %.2f"
                   % (clock_named, figures["clock_power_mw"], clock_remainder, -SUM_TOLERANCE_MW,
                      CLOCK_REMAINDER_MAX_MW))
    if filler > SUM_TOLERANCE_MW:
        bad.append("fill, taps and decap draw %.3f mW" % filler)

    # CLOCK TREES ABOVE AND BELOW THE GATES
    title("2. clock tree buffers by root, above and below the clock gates (mW)")
    for root in sorted(root_ports, key=lambda name: (CLOCK_PORTS + [name]).index(name)):
        print("%s toggles at %.6g per second, a %.3f GHz clock" % (root, rates[root], rates[root] / 2e9))
    order = [root for root in CLOCK_PORTS if root in roots] + sorted(root for root in roots if root not in CLOCK_PORTS)
    tree = {}
    for inst, (root, gate) in buffers.items():
        key = (root, gate is not None)
        tree.setdefault(key, [0, [0.0] * 4])
        tree[key][0] += 1
        add_parts(tree[key][1], table[inst][1])
    print("%-44s %-6s %8s %10s %10s %10s %10s" % ("root", "gates", "buffers", "internal", "switching", "leakage",
                                                  "total"))
    for root in order:
        for is_below in (False, True):
            if (root, is_below) in tree or (root == "core_clk" and root in roots):
                number, parts = tree.get((root, is_below), [0, [0.0] * 4])
                side = "below" if is_below else "above"
                print("%-44s %-6s %8d %s" % (root, side, number, parts_text(parts)))
                keep("tree", root, side, number, parts)

    below_gate = {gate: [0, [0.0] * 4, 0, [0.0] * 4] for gate in gates}
    for inst, (root, gate) in buffers.items():
        if gate is not None:
            if gate not in below_gate:
                fail("tree buffer %s lies below %s, which is not in the clock gate class" % (inst, gate))
            below_gate[gate][0] += 1
            add_parts(below_gate[gate][1], table[inst][1])
    for inst, (root, gate) in flops.items():
        if gate is not None:
            if gate not in below_gate:
                fail("flop %s lies below %s, which is not in the clock gate class" % (inst, gate))
            below_gate[gate][2] += 1
            add_parts(below_gate[gate][3], table[inst][1])

    # Open ratios are relative to the gate's own CLK pin; a gate below another gate is also
    # scaled by the upper gate's ratio when the tree is estimated free-running.
    open_ratio = {}
    for gate in gates:
        clock_rate = rates[gate + ".CLK"]
        open_ratio[gate] = rates[gate + ".GCLK"] / clock_rate if clock_rate > 0 else None

    def overall_ratio(gate):
        ratio = 1.0
        while gate is not None:
            if open_ratio[gate] is None:
                return None
            ratio *= open_ratio[gate]
            gate = gate_source[gate][1]
        return ratio

    title("clock gates: open = GCLK toggle rate / CLK toggle rate; flops and tree buffers below each gate,"
          " down to the next gate (mW)")
    print("%-52s %-9s %-7s %7s %8s %10s %10s" % ("gate", "root", "open", "flops", "buffers", "buffer mW",
                                                 "flop mW"))
    for gate in gates:
        root, upper = gate_source[gate]
        buffers_below, buffer_parts, flops_below, flop_parts = below_gate[gate]
        ratio = open_ratio[gate]
        open_text = "%.3f" % ratio if ratio is not None else "-"
        print("%-52s %-9s %-7s %7d %8d %10.3f %10.3f" % (gate, root if upper is None else "gated", open_text,
                                                         flops_below, buffers_below, buffer_parts[3],
                                                         flop_parts[3]))
        keep("gate", gate, root if upper is None else "below " + upper, buffers_below, buffer_parts, open_text,
             flops_below)
    nested = [gate for gate in gates if gate_source[gate][1] is not None]
    if nested:
        print("%d gates lie below another gate, such as %s" % (len(nested), nested[0]))

    above = [0, [0.0] * 4]
    below = [0, [0.0] * 4]
    for (root, is_below), (number, parts) in tree.items():
        side = below if is_below else above
        side[0] += number
        add_parts(side[1], parts)
    weight = sum(below_gate[gate][1][3] for gate in gates if open_ratio[gate] is not None)
    weighted_open = sum(below_gate[gate][1][3] * open_ratio[gate] for gate in gates
                        if open_ratio[gate] is not None) / weight if weight > 0 else None
    free_running = 0.0
    unknown = []
    for gate in gates:
        number, parts = below_gate[gate][0], below_gate[gate][1]
        if number == 0:
            continue
        ratio = overall_ratio(gate)
        if not ratio:
            unknown.append(gate)
            continue
        free_running += (parts[0] + parts[1]) / ratio + parts[2]
    core_above = tree.get(("core_clk", False), [0, [0.0] * 4])
    print("tree above the gates: %d buffers, %.3f mW, of them %d buffers and %.3f mW on core_clk"
          % (above[0], above[1][3], core_above[0], core_above[1][3]))
    print("tree below the gates: %d buffers, %.3f mW at the gates' activity" % (below[0], below[1][3]))
    if weighted_open is not None:
        print("the gates are open %.1f %% of their clock edges, weighted by the tree power below each gate"
              % (100.0 * weighted_open))
    if unknown:
        print("no free-running estimate: %d gates with buffers below never open, such as %s"
              % (len(unknown), unknown[0]))
    elif below[0]:
        print("free-running, the tree below the gates would draw about %.3f mW (internal and switching power"
              " scaled by 1 / open)" % free_running)
    keep("tree", "all roots", "above", above[0], above[1])
    keep("tree", "all roots", "below", below[0], below[1])

    flop_sides = {False: [0, [0.0] * 4], True: [0, [0.0] * 4]}
    free_roots = {}
    for inst, (root, gate) in flops.items():
        side = flop_sides[gate is not None]
        side[0] += 1
        add_parts(side[1], table[inst][1])
        if gate is None:
            free_roots[root] = free_roots.get(root, 0) + 1
    print("flops behind a gate: %d, %.3f mW" % (flop_sides[True][0], flop_sides[True][1][3]))
    print("flops on a free-running clock: %d, %.3f mW (%s)"
          % (flop_sides[False][0], flop_sides[False][1][3],
             ", ".join("%s %d" % (root, free_roots[root]) for root in order if root in free_roots)))

    # FLOPS BY CELL
    title("3. flops by cell (mW)")
    print("%-24s %7s %10s %10s %10s %10s %8s %10s %8s %10s" % ("cell", "flops", "internal", "switching", "leakage",
                                                               "total", "free", "free mW", "gated", "gated mW"))
    kinds = {}
    for inst, (root, gate) in flops.items():
        cell, parts, _ = table[inst]
        kind = kinds.setdefault(cell, [0, [0.0] * 4, 0, 0.0, 0, 0.0])
        kind[0] += 1
        add_parts(kind[1], parts)
        if gate is None:
            kind[2] += 1
            kind[3] += parts[3]
        else:
            kind[4] += 1
            kind[5] += parts[3]
    for cell in sorted(kinds, key=lambda name: -kinds[name][1][3]):
        number, parts, free, free_mw, gated, gated_mw = kinds[cell]
        print("%-24s %7d %s %8d %10.3f %8d %10.3f" % (cell, number, parts_text(parts), free, free_mw, gated,
                                                      gated_mw))
        keep("flops", cell, "all", number, parts)
    print("%-24s %7d %s %8d %10.3f %8d %10.3f" % ("all flops", len(flops), parts_text(power["flops"]),
                                                  flop_sides[False][0], flop_sides[False][1][3],
                                                  flop_sides[True][0], flop_sides[True][1][3]))
    print("spare flops (%d) and latches (%d) are left out, see table 1" % (count["spare flops"], count["latches"]))

    # REPAIR BUFFERS BY CAUSE
    by_cause = {prefix: [0, [0.0] * 4] for prefix, _, _ in CAUSES}
    by_cell = {}
    by_vt = {}
    patterns = [(prefix, re.compile(pattern)) for prefix, pattern, _ in CAUSES]
    for inst, (cell, parts, cls) in table.items():
        if cls not in CAUSE_CLASSES:
            continue
        prefix = next((name for name, pattern in patterns if pattern.match(inst)), None)
        if prefix is None:
            fail("%s of class %s has no known prefix" % (inst, cls))
        base, vt = vt_of(cell)
        by_cause[prefix][0] += 1
        add_parts(by_cause[prefix][1], parts)
        entry = by_cell.setdefault((prefix, base), [0, {}, [0.0] * 4])
        entry[0] += 1
        entry[1][vt] = entry[1].get(vt, 0) + 1
        add_parts(entry[2], parts)
        entry = by_vt.setdefault((prefix, vt), [0, [0.0] * 4])
        entry[0] += 1
        add_parts(entry[1], parts)

    title("4. repair, hold and port buffers by cause, from the instance name prefix (mW)")
    print("%-13s %-66s %7s %10s %10s %10s %10s" % ("prefix", "cause", "cells", "internal", "switching", "leakage",
                                                   "total"))
    all_causes = [0, [0.0] * 4]
    for prefix, _, cause in CAUSES:
        number, parts = by_cause[prefix]
        print("%-13s %-66s %7d %s" % (prefix, cause, number, parts_text(parts)))
        keep("cause", prefix, cause, number, parts)
        all_causes[0] += number
        add_parts(all_causes[1], parts)
    print("%-13s %-66s %7d %s" % ("all", "", all_causes[0], parts_text(all_causes[1])))

    title("by prefix and cell (mW)")
    print("%-13s %-12s %7s %6s %6s %6s %10s %10s %10s %10s" % ("prefix", "cell", "cells", "LVT", "SLVT", "RVT",
                                                               "internal", "switching", "leakage", "total"))
    for prefix, _, _ in CAUSES:
        rows = [key for key in by_cell if key[0] == prefix]
        for key in sorted(rows, key=lambda item: (-by_cell[item][0], item[1])):
            number, vts, parts = by_cell[key]
            print("%-13s %-12s %7d %6d %6d %6d %s" % (prefix, key[1], number, vts.get("LVT", 0), vts.get("SLVT", 0),
                                                      vts.get("RVT", 0), parts_text(parts)))
            keep("cause cell", prefix, key[1], number, parts)

    title("by prefix and VT (mW)")
    print("%-13s %-6s %7s %10s %10s %10s %10s" % ("prefix", "VT", "cells", "internal", "switching", "leakage",
                                                  "total"))
    for prefix, _, _ in CAUSES:
        for vt in ("LVT", "SLVT", "RVT"):
            if (prefix, vt) in by_vt:
                number, parts = by_vt[(prefix, vt)]
                print("%-13s %-6s %7d %s" % (prefix, vt, number, parts_text(parts)))
                keep("cause vt", prefix, vt, number, parts)

    # PARTS AND VT
    title("5. internal, switching and leakage power of the whole design, and the power of each VT (mW)")
    print("%-44s %10s %8s" % ("part", "mW", "share"))
    for index, name in enumerate(("internal", "switching", "leakage")):
        print("%-44s %10.3f %7.1f %%" % (name, table_sum[index], 100.0 * table_sum[index] / total if total else 0.0))
    print("%-44s %10.3f %7.1f %%" % ("macros beyond the instance table", macro_beyond,
                                     100.0 * macro_beyond / total if total else 0.0))
    print("%-44s %10.3f" % ("total", total))

    vts = {vt: [0, [0.0] * 4] for vt in ("LVT", "SLVT", "RVT")}
    for cell, parts, cls in table.values():
        if cls in (FILL, MACROS):
            continue
        vt = vt_of(cell)[1]
        vts[vt][0] += 1
        add_parts(vts[vt][1], parts)
    cell_count = sum(entry[0] for entry in vts.values())
    cell_power = sum(entry[1][3] for entry in vts.values())
    print()
    print("cells without fill, taps, decap and macros")
    print("%-6s %8s %8s %10s %10s %10s %10s %8s %9s" % ("VT", "cells", "share", "internal", "switching", "leakage",
                                                        "total", "share", "leak/all"))
    for vt in ("LVT", "SLVT", "RVT"):
        number, parts = vts[vt]
        print("%-6s %8d %7.1f %% %s %7.1f %% %8.2f %%"
              % (vt, number, 100.0 * number / cell_count if cell_count else 0.0, parts_text(parts),
                 100.0 * parts[3] / cell_power if cell_power else 0.0,
                 100.0 * parts[2] / parts[3] if parts[3] else 0.0))
        keep("vt", vt, "", number, parts)

    # LARGEST CELLS AND NETS
    # The macros' rows hold only the switching power of their output buses, so they are ranked
    # with the nets below and not with the cells.
    title("6. the %d largest cells by total power, without macros and fill (mW)" % TOP_ROWS)
    print("%-64s %-24s %-26s %10s" % ("instance", "cell", "class", "total"))
    standard = [inst for inst in table if table[inst][2] not in (MACROS, FILL)]
    for inst in sorted(standard, key=lambda name: -table[name][1][3])[:TOP_ROWS]:
        cell, parts, cls = table[inst]
        print("%-64s %-24s %-26s %10.3f" % (inst, cell, cls, parts[3]))
        keep("top cell", inst, cell, 1, parts)

    # Switching power is booked on the driving instance, not on a net, so a cell that drives
    # several nets (a full adder's CON and SN) is shown once with its nets taken together.
    # Nets driven by input ports have no instance to book them on and are not ranked.
    title("the %d largest nets by the switching power booked on their driver (mW)" % TOP_ROWS)
    print("%-64s %-44s %7s %10s" % ("net", "driver", "fanout", "switching"))
    ranked = sorted(driven, key=lambda name: -table[name][1][1])[:TOP_ROWS]
    for inst in ranked:
        names = sorted(driven[inst])
        text = " + ".join(names) if len(names) <= 2 else "%s + %d more nets" % (names[0], len(names) - 1)
        fanout = sum(loads[net] for net in names)
        print("%-64s %-44s %7d %10.3f" % (text, inst, fanout, table[inst][1][1]))
        keep("top net", text, inst, fanout, table[inst][1])
    several = sum(1 for inst in driven if len(driven[inst]) > 1)
    print("drivers of more than one net, with their nets taken together: %d" % several)

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(["table", "name", "detail", "count", "internal_mw", "switching_mw", "leakage_mw",
                                    "total_mw", "open", "flops"]) + "\n")
            for row in tsv_rows:
                handle.write("\t".join(row) + "\n")

    print()
    if bad:
        for text in bad:
            print("power_classes: FAIL: " + text)
        sys.exit(1)
    print("power_classes: the classes add up to sign-off's figures")


if __name__ == "__main__":
    main()
