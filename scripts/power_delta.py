#!/usr/bin/env python3
"""Rise of a layout's workload power over a base run, instance by instance, by cause.

Compares two sign-off runs' power/instances.tsv: RUN_DIR, on a layout with spare cells, and
BASE_DIR, on the same layout before the spare stage. Every cell but the spares must be in both
tables, so that each rise belongs to one instance that both layouts share. The rise is put
under the cause that the layout gives it:

  spare cells                      the spares' own power (all of it: the base has none)
  spare leaf drivers, switching    the drivers of the core_clk leaf nets that took spare clock
                                   pins, rise in switching power (the spare line's leaf load)
  spare leaf drivers, internal     the same drivers, rise in internal power
  sinks on spare leaves            the other clock pins on those nets, whose clock edge the added
                                   load slows
  fill, taps and decap             removed and new fill, matched as one cause
  other cells, internal/switching  every other cell, by class; their nets meet the spares' new
                                   wires and the nets that the router took up again

The changed column counts the cells whose power moved by more than 0.1 nW. It fails where a
file or a field is missing, a line can't be read, a non-spare cell is in one table and not the
other, the base holds a spare, or the rises don't add up to the difference of the two tables'
totals.

With --spef, it also reads both runs' typical-corner parasitics (parasitics/TT.spef) and
counts the nets whose total capacitance changed: the spare nets, the spare leaf nets and the
rest; with --base-def (the DEF before the spare stage) too, the rest are split into nets whose
wiring the router changed and nets whose wiring is the same.

usage: power_delta.py RUN_DIR BASE_DIR DEF [--tsv FILE] [--spef [--base-def DEF]]
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import CLASSES  # noqa: E402
from spares import read_def  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE_UW = 0.5
FILL = "fill, taps and decap"


def fail(text):
    print("power_delta: FAIL: " + text)
    sys.exit(1)


def read_table(run_dir):
    path = os.path.join(run_dir, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail("no file " + path)
    table = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            fail("unexpected header in " + path)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("line %d of %s has %d fields" % (number, path, len(fields)))
            try:
                table[fields[0]] = (fields[1],) + tuple(float(value) * 1e6 for value in fields[2:])
            except ValueError:
                fail("line %d of %s: a power is not a number" % (number, path))
    if not table:
        fail(path + " holds no instance")
    return path, table


def spef_totals(run_dir):
    """Total capacitance of each net, pF, from a run's typical-corner SPEF."""
    path = os.path.join(run_dir, "parasitics", "TT.spef")
    if not os.path.isfile(path):
        fail("no file " + path)
    names, totals = {}, {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail("unparsed line in %s: %s" % (path, line.strip()))
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    if not totals:
        fail(path + " holds no net")
    return totals


def net_texts(path):
    """A digest of each net's DEF text (pins and wiring), by net name."""
    import hashlib
    digests = {}
    net, text = None, []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if net is not None:
                    digests[net] = hashlib.md5("".join(text).encode()).hexdigest()
                net, text = stripped.split()[1].replace("\\", ""), []
            text.append(stripped)
    if net is not None:
        digests[net] = hashlib.md5("".join(text).encode()).hexdigest()
    if not digests:
        fail("no NETS section in " + path)
    return digests


def class_of(inst, cell):
    for name, _, test in CLASSES:
        if test(inst, cell):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("base_dir")
    parser.add_argument("def_file")
    parser.add_argument("--tsv")
    parser.add_argument("--spef", action="store_true")
    parser.add_argument("--base-def")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        fail("no file " + args.def_file)
    run_path, run = read_table(args.run_dir)
    base_path, base = read_table(args.base_dir)

    in_base = [name for name in base if name.startswith("spare_")]
    if in_base:
        fail("the base run %s holds %d spare cells, such as %s" % (base_path, len(in_base), in_base[0]))

    # Spare leaf nets: the nets on which a spare cell has its clock pin.
    _, _, nets = read_def(args.def_file, want_nets=True)
    drivers, sinks, leaf_nets = set(), set(), set()
    for net, pins in nets.items():
        if any(inst.startswith("spare_") and pin == "CLK" for inst, pin in pins):
            leaf_nets.add(net)
            for inst, pin in pins:
                if inst.startswith("spare_"):
                    continue
                (drivers if pin in ("Y", "GCLK") else sinks).add(inst)
    if not drivers:
        fail("no spare clock pin in " + args.def_file)

    # Fill and decap cells give way to the spares and are placed again, so they are matched as
    # one cause, not by name.
    fill = FILL
    only_run = [name for name in run if name not in base and not name.startswith("spare_")
                and class_of(name, run[name][0]) != fill]
    only_base = [name for name in base if name not in run and class_of(name, base[name][0]) != fill]
    if only_run:
        fail("%d cells of %s are not in %s, such as %s" % (len(only_run), run_path, base_path, only_run[0]))
    if only_base:
        fail("%d cells of %s are not in %s, such as %s" % (len(only_base), base_path, run_path, only_base[0]))
    missing = sorted(name for name in drivers | sinks if name not in run)
    if missing:
        fail("%d cells on spare leaf nets are not in %s, such as %s" % (len(missing), run_path, missing[0]))

    rise = {}
    counts = {}

    def add(cause, value, inst):
        rise[cause] = rise.get(cause, 0.0) + value
        if abs(value) > 1e-4:
            counts.setdefault(cause, set()).add(inst)

    for inst, (cell, internal, switching, leakage, total) in run.items():
        if inst.startswith("spare_"):
            add("spare cells", total, inst)
            continue
        if class_of(inst, cell) == FILL:
            add(FILL, total - (base[inst][4] if inst in base else 0.0), inst)
            continue
        _, b_internal, b_switching, b_leakage, b_total = base[inst]
        if inst in drivers:
            add("spare leaf drivers, switching", switching - b_switching, inst)
            add("spare leaf drivers, internal and leakage", internal + leakage - b_internal - b_leakage, inst)
        elif inst in sinks:
            add("sinks on spare leaves", total - b_total, inst)
        else:
            cls = class_of(inst, cell)
            add("other %s, internal and leakage" % cls, internal + leakage - b_internal - b_leakage, inst)
            add("other %s, switching" % cls, switching - b_switching, inst)

    for inst, (cell, _, _, _, total) in base.items():
        if inst not in run:
            add(FILL, -total, inst)

    run_total = sum(entry[4] for entry in run.values())
    base_total = sum(entry[4] for entry in base.values())
    if abs(sum(rise.values()) - (run_total - base_total)) > SUM_TOLERANCE_UW:
        fail("the rises add up to %.2f uW, the tables' totals differ by %.2f uW"
             % (sum(rise.values()), run_total - base_total))

    line = rise["spare cells"] + rise.get("spare leaf drivers, switching", 0.0)
    rest = sum(rise.values()) - line
    print("# power_delta.py: %s against %s, workload power at TT, uW" % (args.run_dir, args.base_dir))
    print("%-52s %8s %10s" % ("cause", "changed", "rise, uW"))
    for cause in sorted(rise, key=lambda name: (not name.startswith("spare"), name)):
        print("%-52s %8d %10.2f" % (cause, len(counts.get(cause, ())), rise[cause]))
    print("instance tables: base %.2f uW, run %.2f uW, rise %.2f uW" % (base_total, run_total, run_total - base_total))
    print("spare line (spare cells and the leaf drivers' switching): %.2f uW" % line)
    print("rise of everything else: %.2f uW, of it %.2f uW on the sinks of spare leaves"
          % (rest, rise.get("sinks on spare leaves", 0.0)))
    if args.spef:
        before, after = spef_totals(args.base_dir), spef_totals(args.run_dir)
        gone = [net for net in before if net not in after]
        if gone:
            fail("%d nets of the base run's SPEF are not in the run's, such as %s" % (len(gone), gone[0]))
        rewired = None
        if args.base_def:
            if not os.path.isfile(args.base_def):
                fail("no file " + args.base_def)
            old, new = net_texts(args.base_def), net_texts(args.def_file)
            rewired = {net for net in new if old.get(net) != new[net]}
        kinds = {}
        for net, cap in after.items():
            kind = "spare nets" if net.startswith("spare_") else \
                   ("spare leaf nets" if net in leaf_nets else "other nets")
            if kind == "other nets" and rewired is not None:
                kind = "other, rerouted" if net in rewired else "other, same wires"
            change = cap - before.get(net, 0.0)
            entry = kinds.setdefault(kind, [0, 0, 0.0])
            entry[0] += 1
            entry[1] += abs(change) > 1e-7
            entry[2] += change * 1000.0
        print("capacitance at TT, from parasitics/TT.spef of both runs:")
        for kind in ("spare nets", "spare leaf nets") + \
                (("other, rerouted", "other, same wires") if rewired is not None else ("other nets",)):
            count, changed, added = kinds.get(kind, [0, 0, 0.0])
            print("  %-17s %7d nets, %7d changed, %+8.1f fF in all" % (kind, count, changed, added))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("cause\tcells_changed\trise_uw\n")
            for cause in sorted(rise):
                handle.write("%s\t%d\t%.3f\n" % (cause, len(counts.get(cause, ())), rise[cause]))


if __name__ == "__main__":
    main()
