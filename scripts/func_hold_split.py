#!/usr/bin/env python3
"""Sort the functional hold ends of one layout by what sets their slack, from ends_func.tsv.

Each end's slack is split as data delay less library hold, less the hold uncertainty, less
the effective skew (late capture clock less early launch clock, with the pessimism taken
back). The uncertainty is not in the file: it is read back from every end and must be the
same at all of them, or the script fails. An end is put down to skew when it would meet the
margin with an effective skew of zero, and to a short path when it would not.
"""

import argparse
import csv
import statistics
import sys

FIELDS = ["launch_clock_ps", "capture_clock_ps", "crpr_ps", "library_hold_ps", "data_ps", "slack_ps", "length_um"]
CLASSES = [
    ("same_leaf", "flop to flop on one clock leaf net"),
    ("same_branch", "flop to flop, two leaves under one clock gate"),
    ("other_branch", "flop to flop, two gates or a gate and the free tree"),
    ("into_macro", "flop to an SRAM macro pin"),
    ("from_macro", "SRAM macro output to a flop"),
    ("port", "from an input port"),
    ("other", "latch or clock gate at either end"),
]


def end_class(row):
    if row["start_kind"] == "port":
        return "port"
    if row["end_kind"] == "macro" and row["start_kind"] == "flop":
        return "into_macro"
    if row["start_kind"] == "macro" and row["end_kind"] == "flop":
        return "from_macro"
    if row["start_kind"] != "flop" or row["end_kind"] != "flop":
        return "other"
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same_leaf"
    if row["launch_branch"] == row["capture_branch"]:
        return "same_branch"
    return "other_branch"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin in ps")
    parser.add_argument("--pairs", type=int, default=8, help="branch pairs to list")
    parser.add_argument("--fed", help="hold_fed.tsv: every pin that hold buffers feed, with the buffers")
    args = parser.parse_args()

    with open(args.ends) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        sys.exit(f"{args.ends}: no ends")
    for row in rows:
        missing = [field for field in FIELDS + ["hold_buffers"] if row.get(field) in (None, "")]
        if missing:
            sys.exit(f"{args.ends}: end {row.get('endpoint')} lacks {', '.join(missing)}")
        for field in FIELDS:
            row[field] = float(row[field])
        row["skew_ps"] = row["capture_clock_ps"] - row["launch_clock_ps"] + row["crpr_ps"]
        row["buffers"] = set() if row["hold_buffers"] == "-" else set(row["hold_buffers"].split(","))

    # The uncertainty, read back from the register-launched ends.
    residuals = [row["data_ps"] - row["library_hold_ps"] - row["skew_ps"] - row["slack_ps"]
                 for row in rows if row["start_kind"] != "port"]
    if not residuals:
        sys.exit(f"{args.ends}: no register-launched end to read the uncertainty from")
    uncertainty = statistics.mean(residuals)
    if max(residuals) - min(residuals) > 0.1:
        sys.exit(f"{args.ends}: the slack is not data less hold, skew and one uncertainty: "
                 f"{min(residuals):.2f} to {max(residuals):.2f} ps left over")
    print(f"hold uncertainty read back: {uncertainty:.2f} ps at {len(residuals)} ends")

    print(f"{'class':13} {'ends':>5} {'bufs':>5} {'<0':>5} {'skew':>5} {'short':>5} "
          f"{'eskew':>6} {'max':>6} {'crpr':>6} {'hold':>5} {'data':>6} {'slack':>6} {'min':>6} {'um':>6}")
    total = 0
    for name, _ in CLASSES:
        group = [row for row in rows if end_class(row) == name]
        if not group:
            continue
        total += len(group)

        def mean(field):
            return statistics.mean(row[field] for row in group)

        slacks = [row["slack_ps"] for row in group]
        # Skew-caused: would meet the margin with no effective skew. Ports have no launch clock.
        by_skew = sum(1 for row in group if name != "port" and row["skew_ps"] > 0
                      and row["slack_ps"] + row["skew_ps"] >= args.margin)
        buffers = set().union(*(row["buffers"] for row in group))
        print(f"{name:13} {len(group):5d} {len(buffers):5d} {sum(slack < 0 for slack in slacks):5d} {by_skew:5d} {len(group) - by_skew:5d} "
              f"{mean('skew_ps'):6.1f} {max(row['skew_ps'] for row in group):6.1f} {mean('crpr_ps'):6.1f} "
              f"{mean('library_hold_ps'):5.1f} {mean('data_ps'):6.1f} {statistics.mean(slacks):6.1f} "
              f"{min(slacks):6.1f} {mean('length_um'):6.1f}")
    if total != len(rows):
        sys.exit(f"{args.ends}: {len(rows) - total} ends in no class")
    listed = set().union(*(row["buffers"] for row in rows))
    print(f"{'all':13} {len(rows):5d} {len(listed):5d} {sum(row['slack_ps'] < 0 for row in rows):5d}")

    # Where the flow's hold buffers go: scan inputs, the ends above, or other pins.
    if args.fed:
        with open(args.fed) as handle:
            fed = list(csv.DictReader(handle, delimiter="\t"))
        if not fed or any(not row.get("pin") or not row.get("hold_buffers") for row in fed):
            sys.exit(f"{args.fed}: no pins, or a pin without buffers")
        scan = set().union(*(set(row["hold_buffers"].split(",")) for row in fed if row["pin"].endswith("/SI")))
        every = set().union(*(set(row["hold_buffers"].split(",")) for row in fed))
        other_pins = [row for row in fed if not row["pin"].endswith("/SI")
                      and not set(row["hold_buffers"].split(",")) <= listed]
        print(f"\nhold buffers: {len(every)} in all; {len(scan)} feed a scan input; {len(listed)} feed the ends above "
              f"({len(listed & scan)} of them a scan input too); {len(every - scan - listed)} feed only other pins, "
              f"at {len(other_pins)} pins")

    # Across two branches: from a gated branch or the free tree, to a gated branch or the free tree.
    def side(branch):
        return "free tree" if branch.startswith("port:") else "gated"
    crossing = {}
    for row in rows:
        if end_class(row) == "other_branch":
            crossing.setdefault((side(row["launch_branch"]), side(row["capture_branch"])), []).append(row)
    print("\nflop to flop across two branches: ends, buffers, mean effective skew, mean slack")
    for (launch, capture), group in sorted(crossing.items(), key=lambda item: -len(item[1])):
        print(f"  {launch} -> {capture}: {len(group)}, {len(set().union(*(row['buffers'] for row in group)))}, "
              f"{statistics.mean(row['skew_ps'] for row in group):.1f} ps, "
              f"{statistics.mean(row['slack_ps'] for row in group):.1f} ps")

    # By the unit of the capturing flop, and the kinds of gate at both ends (the generate block
    # that holds each gate), for the flop to flop ends.
    def gate_block(branch):
        parts = branch.split(".")
        return parts[1].split("\\")[0] if len(parts) > 2 else branch
    units = {}
    for row in rows:
        if end_class(row) in ("same_branch", "other_branch"):
            key = (row["endpoint"].split(".")[0], gate_block(row["launch_branch"]), gate_block(row["capture_branch"]))
            units.setdefault(key, []).append(row)
    print("\nflop to flop by unit and gate blocks (launch -> capture): ends, buffers, mean launch and "
          "capture clock, mean effective skew")
    for (unit, launch, capture), group in sorted(units.items(), key=lambda item: -len(item[1]))[:args.pairs]:
        print(f"  {unit}: {launch} -> {capture}: {len(group)}, {len(set().union(*(row['buffers'] for row in group)))}, "
              f"{statistics.mean(row['launch_clock_ps'] for row in group):.1f} and "
              f"{statistics.mean(row['capture_clock_ps'] for row in group):.1f} ps, "
              f"{statistics.mean(row['skew_ps'] for row in group):.1f} ps")

    # The pairs of clock branches that most of the skew-caused ends cross.
    pairs = {}
    for row in rows:
        if end_class(row) in ("same_branch", "other_branch", "into_macro", "from_macro"):
            pairs.setdefault((row["launch_branch"], row["capture_branch"]), []).append(row)
    print(f"\nmost crossed branch pairs (launch -> capture): ends, mean effective skew, mean slack")
    for (launch, capture), group in sorted(pairs.items(), key=lambda item: -len(item[1]))[:args.pairs]:
        print(f"  {launch} -> {capture}: {len(group)}, "
              f"{statistics.mean(row['skew_ps'] for row in group):.1f} ps, "
              f"{statistics.mean(row['slack_ps'] for row in group):.1f} ps")


if __name__ == "__main__":
    main()
