#!/usr/bin/env python3
"""Measure the hold repair margin that global-route timing calls for.

Joins the hold slack of the same ends at FF in one mode at three stages of one layout:
global route (GRT, from scripts/hold_slack_dump.tcl with DUMP_WIRES=global), after detailed
routing (ROUTED, the same script on the routed database and its SPEF) and in sign-off
(SIGNOFF, sign-off's sta.tsv of that mode at FF). For the ends that all three list, it
prints the distribution of routed less global-route slack, sign-off less routed, and sign-off
less global-route, and the margin that covers the low tail of routed less global-route slack
plus the ECO's own hold margin:

    margin = ECO margin + max(0, -(routed - GRT) at the TAIL quantile)

The tail is taken over the ends whose global-route slack lies under --near ps, since only
ends near the repair margin are padded or not by it; ends far above it may lose more and
still need nothing. The tail over all ends is printed beside it.

usage: hold_margin.py GRT ROUTED SIGNOFF [--mode func] [--eco-margin 5] [--tail 0.001]
       [--limit 30] [--near 16]

Only ends with a global-route slack under --limit ps count, since the dumps list only ends
under their own limit (40 ps). Exits with 1 on a line that can't be read, on a sign-off file
without hold slacks for the mode, or when fewer than 1,000 ends join.
"""
import argparse
import sys


def fail(text):
    print("hold_margin: FAIL: " + text)
    sys.exit(1)


def read_dump(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail("%s line %d: %d fields, wanted 2" % (path, number, len(fields)))
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                fail("%s line %d: slack is not a number" % (path, number))
    if not slacks:
        fail(path + " holds no end")
    return slacks


def read_signoff(path):
    """Sign-off's sta.tsv: rows 'slack min hold 0 SLACK_NS END START' for register and macro ends."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != "min":
                continue
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail("%s line %d: slack is not a number" % (path, number))
            end = fields[5].replace("\\", "")
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        fail(path + " holds no hold slack")
    return slacks


def quantile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(share * len(ordered))))
    return ordered[index]


def describe(name, values):
    return ("%-28s mean %+6.2f  least %+7.2f  0.1%% %+7.2f  1%% %+7.2f  10%% %+7.2f  median %+6.2f  "
            "90%% %+6.2f  most %+6.2f ps" % (name, sum(values) / len(values), min(values), quantile(values, 0.001),
                                            quantile(values, 0.01), quantile(values, 0.1), quantile(values, 0.5),
                                            quantile(values, 0.9), max(values)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grt")
    parser.add_argument("routed")
    parser.add_argument("signoff")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--eco-margin", type=float, default=5.0)
    parser.add_argument("--tail", type=float, default=0.001)
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--near", type=float, default=16.0)
    args = parser.parse_args()

    grt = read_dump(args.grt)
    routed = read_dump(args.routed)
    signoff = read_signoff(args.signoff)
    ends = [end for end in grt if grt[end] < args.limit and end in routed and end in signoff]
    if len(ends) < 1000:
        fail("only %d ends join across the three stages" % len(ends))
    routed_less_grt = [routed[end] - grt[end] for end in ends]
    signoff_less_routed = [signoff[end] - routed[end] for end in ends]
    signoff_less_grt = [signoff[end] - grt[end] for end in ends]
    near = [routed[end] - grt[end] for end in ends if grt[end] < args.near]
    if len(near) < 100:
        fail("only %d ends under %.0f ps at global route" % (len(near), args.near))
    tail_all = quantile(routed_less_grt, args.tail)
    tail = quantile(near, args.tail)
    margin = args.eco_margin + max(0.0, -tail)
    print("# hold_margin.py: %s at FF, %d ends under %.0f ps at global route that all three stages list"
          % (args.mode, len(ends), args.limit))
    print(describe("routed less global route", routed_less_grt))
    print(describe("sign-off less routed", signoff_less_routed))
    print(describe("sign-off less global route", signoff_less_grt))
    print(describe("global-route slack", [grt[end] for end in ends]))
    print(describe("sign-off slack", [signoff[end] for end in ends]))
    print(describe("routed less GRT, GRT < %.0f" % args.near, near) + ", %d ends" % len(near))
    below = sum(1 for end in ends if signoff[end] < 0)
    print("sign-off ends under 0 among them: %d" % below)
    print("tail of routed less global route over all %d ends: %.2f ps at %.1f%%"
          % (len(ends), tail_all, 100 * args.tail))
    print("margin: ECO margin %.1f ps + %.2f ps (the %.1f%% tail of routed less global route at ends under %.0f ps) = %.1f ps"
          % (args.eco_margin, max(0.0, -tail), 100 * args.tail, args.near, margin))


if __name__ == "__main__":
    main()
