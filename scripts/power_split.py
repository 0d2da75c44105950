#!/usr/bin/env python3
"""Split a sign-off run's workload power by kind of cell.

Reads the run's report.json (its power figures) and power/instances.tsv (the power of each
instance) and prints sign-off's own groups (clock, sequential, combinational, macros) with
the parts that it does not split: clock tree buffers, clock gates, flops, latches, hold
buffers, port hold buffers, repair buffers, port buffers and logic.

The split must add up to sign-off's groups: the flops and latches to its sequential figure,
the clock classes to its clock figure, every class with the macro figure to its total.
It exits with 1 where they don't, where a file, a figure or a field is missing, or where a
line can't be read.

With --leaves (the spare stage's table of core_clk leaf nets that took spare clock pins) and
--base (a run of the layout without spares), the rise in each such leaf driver's switching
power over the base run is taken out of the driver's class and shown as the spares' leaf load.

usage: power_split.py RUN_DIR [--name NAME] [--tsv FILE] [--leaves FILE --base RUN_DIR]
"""
import argparse
import json
import os
import re
import sys

# Instance classes, in the order that they are tried: (class, sign-off group, test).
# Cell names are the kit's (…_ASAP7_75t_L/SL); instance names are the flow's.
CLASSES = [
    ("macros (instance table)", "macro", lambda inst, cell: cell.startswith("fake")),
    ("spare flops", "sequential", lambda inst, cell: inst.startswith("spare_") and cell.startswith("SDF")),
    # A spare clock gate drives no clock net, and sign-off counts it with the combinational cells.
    ("spare clock gates", "combinational", lambda inst, cell: inst.startswith("spare_") and cell.startswith("ICG")),
    ("spare gates and ties", "combinational", lambda inst, cell: inst.startswith("spare_")),
    ("flops", "sequential", lambda inst, cell: re.match(r"(DFF|SDF|ASYNC_DFF)", cell)),
    ("latches", "sequential", lambda inst, cell: re.match(r"(DLL|DHL|DLH)", cell)),
    ("clock gates", "clock", lambda inst, cell: cell.startswith("ICG")),
    ("clock tree buffers", "clock",
     lambda inst, cell: re.match(r"(clkbuf_|clock_macro_buffer_|core_clk_root|clock_mux_enable_buffer)", inst)),
    ("hold buffers", "combinational", lambda inst, cell: re.match(r"hold\d", inst)),
    ("port hold buffers", "combinational", lambda inst, cell: inst.startswith("port_hold_")),
    ("port buffers", "combinational",
     lambda inst, cell: re.match(r"(input\d|output\d|port_buffer_)", inst)),
    ("repair buffers", "combinational",
     lambda inst, cell: re.match(r"(rebuffer\d|split\d|load_slew\d|remap\d|wire\d|max_cap\d|max_length\d)",
                                 inst)),
    ("fill, taps and decap", "none",
     lambda inst, cell: re.match(r"(FILLER|TAP|DECAP|FILLCELL)", cell) or re.match(r"(FILLER_|TAP_|PHY_)", inst)),
    ("logic", "combinational", lambda inst, cell: True),
]

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw"]

# Largest gaps accepted between the split and sign-off's figures, mW. The clock group holds
# a few cells on clock nets that no class names (clock muxes, gating logic); they stay in
# logic here and are shown as the clock group's remainder.
SUM_TOLERANCE_MW = 0.05
CLOCK_REMAINDER_MAX_MW = 0.2


def fail(text):
    print("power_split: FAIL: " + text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--name", default="")
    parser.add_argument("--tsv")
    parser.add_argument("--leaves")
    parser.add_argument("--base")
    args = parser.parse_args()
    if bool(args.leaves) != bool(args.base):
        fail("--leaves and --base go together")

    report_path = os.path.join(args.run_dir, "report.json")
    table_path = os.path.join(args.run_dir, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            fail("no file " + path)
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("report.json lacks " + ", ".join(missing))

    drivers = {}
    if args.leaves:
        if not os.path.isfile(args.leaves):
            fail("no file " + args.leaves)
        with open(args.leaves) as handle:
            if handle.readline().split() != ["net", "driver", "before_ff", "after_ff"]:
                fail("unexpected header in " + args.leaves)
            for line in handle:
                fields = line.split("\t")
                if len(fields) != 4:
                    fail("line of %d fields in %s" % (len(fields), args.leaves))
                drivers[fields[1]] = None
        base_path = os.path.join(args.base, "power", "instances.tsv")
        if not os.path.isfile(base_path):
            fail("no file " + base_path)
        base_switching = {}
        with open(base_path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in drivers:
                    base_switching[fields[0]] = float(fields[3])
        missing = [name for name in drivers if name not in base_switching]
        if missing:
            fail("%d leaf drivers are not in %s, such as %s" % (len(missing), base_path, missing[0]))

    power = {name: 0.0 for name, _, _ in CLASSES}
    count = {name: 0 for name, _, _ in CLASSES}
    group_of = {name: group for name, group, _ in CLASSES + [("spare leaf load", "clock", None)]}
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in " + table_path + ": " + " ".join(header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("line %d of %s has %d fields" % (number, table_path, len(fields)))
            inst, cell = fields[0], fields[1]
            try:
                parts = [float(value) for value in fields[2:]]
            except ValueError:
                fail("line %d of %s: a power is not a number" % (number, table_path))
            if abs(parts[0] + parts[1] + parts[2] - parts[3]) > 1e-9 + 1e-6 * abs(parts[3]):
                fail("line %d of %s: total is not internal + switching + leakage" % (number, table_path))
            for name, _, test in CLASSES:
                if test(inst, cell):
                    power[name] += parts[3] * 1000.0
                    count[name] += 1
                    if inst in drivers:
                        drivers[inst] = (name, (parts[1] - base_switching[inst]) * 1000.0)
                    break
    if sum(count.values()) == 0:
        fail(table_path + " holds no instance")
    leaf_load = 0.0
    if drivers:
        missing = [name for name, entry in drivers.items() if entry is None]
        if missing:
            fail("%d leaf drivers are not in %s, such as %s" % (len(missing), table_path, missing[0]))
        for name, rise in drivers.values():
            power[name] -= rise
            leaf_load += rise
    power["spare leaf load"] = leaf_load
    count["spare leaf load"] = len(drivers)

    def group_sum(group):
        return sum(power[name] for name in power if group_of[name] == group)

    sequential = group_sum("sequential")
    clock_named = group_sum("clock")
    combinational_named = group_sum("combinational")
    macro_table = group_sum("macro")
    filler = group_sum("none")
    clock_remainder = figures["clock_power_mw"] - clock_named
    total_from_split = sequential + clock_named + combinational_named + filler + figures["macro_power_mw"]

    checks = [
        ("sequential: flops and latches", sequential, figures["sequential_power_mw"], SUM_TOLERANCE_MW),
        ("clock, sequential and combinational: cells without macros",
         sequential + clock_named + combinational_named + filler,
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"],
         SUM_TOLERANCE_MW),
        ("total: cells and sign-off's macro figure", total_from_split, figures["power_mw"], SUM_TOLERANCE_MW),
    ]
    bad = []
    for text, found, wanted, tolerance in checks:
        if abs(found - wanted) > tolerance:
            bad.append("%s: split %.3f mW, sign-off %.3f mW" % (text, found, wanted))
    if not (-SUM_TOLERANCE_MW <= clock_remainder <= CLOCK_REMAINDER_MAX_MW):
        bad.append("clock group: named classes %.3f mW, sign-off %.3f mW, remainder %.3f outside %.2f to %.2f"
                   % (clock_named, figures["clock_power_mw"], clock_remainder, -SUM_TOLERANCE_MW,
                      CLOCK_REMAINDER_MAX_MW))
    if filler > SUM_TOLERANCE_MW:
        bad.append("fill, taps and decap draw %.3f mW" % filler)

    name = args.name or os.path.basename(os.path.normpath(args.run_dir))
    print("# power_split.py on %s (workload power at TT from sign-off's report.json and power/instances.tsv)"
          % args.run_dir)
    print("%-36s %-14s %8s %10s" % ("class", "sign-off group", "cells", "mW"))
    for cls, group, _ in CLASSES:
        if group == "macro":
            continue
        print("%-36s %-14s %8d %10.3f" % (cls, group, count[cls], power[cls]))
    print("%-36s %-14s %8d %10.3f" % ("spare leaf load (leaf drivers' rise)", "clock", count["spare leaf load"],
                                     leaf_load))
    print("%-36s %-14s %8s %10.3f" % ("other cells on clock nets", "clock", "", clock_remainder))
    print("%-36s %-14s %8d %10.3f" % ("macros (sign-off's macro figure)", "macro", count["macros (instance table)"],
                                     figures["macro_power_mw"]))
    spare_classes = [cls for cls in power if cls.startswith("spare")]
    print("%-36s %-14s %8d %10.3f" % ("spares, all (spare lines above)", "", sum(count[cls] for cls in spare_classes
                                      if cls != "spare leaf load"), sum(power[cls] for cls in spare_classes)))
    print("sign-off groups: clock %.3f, sequential %.3f, combinational %.3f, macros %.3f, total %.3f mW"
          % (figures["clock_power_mw"], figures["sequential_power_mw"], figures["combinational_power_mw"],
             figures["macro_power_mw"], figures["power_mw"]))
    print("split sums: clock classes %.3f, flops and latches %.3f, combinational classes %.3f less the clock"
          " remainder %.3f, total %.3f mW" % (clock_named, sequential, combinational_named, clock_remainder,
                                              total_from_split))
    if args.tsv:
        columns = ["run", "total_mw", "clock_mw", "sequential_mw", "combinational_mw", "macro_mw"] + \
                  [cls.replace(" ", "_").replace(",", "") + "_mw" for cls, group, _ in CLASSES if group not in ("macro", "none")] + \
                  ["hold_buffers", "cells"]
        values = [name] + ["%.3f" % figures[key] for key in FIGURES[:1] + FIGURES[1:]] + \
                 ["%.3f" % power[cls] for cls, group, _ in CLASSES if group not in ("macro", "none")] + \
                 [str(count["hold buffers"]),
                  str(sum(count[cls] for cls, group, _ in CLASSES if group not in ("none", "macro")))]
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(columns) + "\n" + "\t".join(values) + "\n")
    if bad:
        for text in bad:
            print("power_split: FAIL: " + text)
        sys.exit(1)
    print("power_split: the split adds up to sign-off's groups")


if __name__ == "__main__":
    main()
