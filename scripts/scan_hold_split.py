#!/usr/bin/env python3
"""Sort the scan links of one layout by what sets their hold slack, from links.tsv."""

import argparse
import csv
import statistics
import sys

CLASSES = [
    ("same_leaf", "launch and capture on one clock leaf net"),
    ("same_branch", "two leaves under one clock gate"),
    ("other_branch", "two clock gates, or a gate and the free tree"),
    ("lockup", "from a lockup latch"),
    ("port", "from scan_in"),
]
FIELDS = ["launch_clock_ps", "capture_clock_ps", "crpr_ps", "library_hold_ps", "data_ps", "slack_ps", "length_um"]


def link_class(row):
    if row["start_kind"] != "flop":
        return row["start_kind"]
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same_leaf"
    if row["launch_branch"] == row["capture_branch"]:
        return "same_branch"
    return "other_branch"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("links")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin in ps")
    args = parser.parse_args()

    with open(args.links) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.links}: no links")
    for row in rows:
        missing = [field for field in FIELDS + ["hold_buffers"] if row.get(field) in (None, "")]
        if missing:
            sys.exit(f"{args.links}: link to {row.get('endpoint')} lacks {', '.join(missing)}")
        for field in FIELDS:
            row[field] = float(row[field])
        row["hold_buffers"] = int(row["hold_buffers"])
        # Skew as the check sees it: late capture less early launch, less the pessimism taken back.
        row["skew_ps"] = row["capture_clock_ps"] - row["launch_clock_ps"] + row["crpr_ps"]

    print(f"{'class':13} {'links':>6} {'buffers':>7} {'<0':>5} {f'<{args.margin:g}':>5} "
          f"{'skew':>6} {'max':>6} {'crpr':>6} {'hold':>5} {'data':>6} {'slack':>6} {'min':>6} {'um':>8}")
    total = 0
    for name, _ in CLASSES:
        group = [row for row in rows if link_class(row) == name]
        if not group:
            continue
        total += len(group)

        def mean(field):
            return statistics.mean(row[field] for row in group)

        slacks = [row["slack_ps"] for row in group]
        print(f"{name:13} {len(group):6d} {sum(row['hold_buffers'] for row in group):7d} "
              f"{sum(slack < 0 for slack in slacks):5d} {sum(slack < args.margin for slack in slacks):5d} "
              f"{mean('skew_ps'):6.1f} {max(row['skew_ps'] for row in group):6.1f} {mean('crpr_ps'):6.1f} "
              f"{mean('library_hold_ps'):5.1f} {mean('data_ps'):6.1f} {statistics.mean(slacks):6.1f} {min(slacks):6.1f} "
              f"{sum(row['length_um'] for row in group):8.0f}")
    if total != len(rows):
        sys.exit(f"{args.links}: {len(rows) - total} links in no class")
    print(f"{'all':13} {len(rows):6d} {sum(row['hold_buffers'] for row in rows):7d} {'':>68} "
          f"{sum(row['length_um'] for row in rows):8.0f}")


if __name__ == "__main__":
    main()
