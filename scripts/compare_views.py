#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_handoff import CORNERS, liberty_cell, liberty_pins, numbers, parse_liberty, read_reference

# Figures agree within 1% or 0.5 ps, as committed views must agree with rebuilt ones.
RELATIVE = 0.01
ABSOLUTE_PS = 0.5

TIMING_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


def close(first, second):
    gap = abs(first - second)
    return gap <= ABSOLUTE_PS or gap <= RELATIVE * max(abs(first), abs(second))


def table_figures(table, templates):
    """Index points and values of a table, with the template's indices filled in."""
    template = templates.get(table.args[0]) if table.args else None
    figures = []
    for index in ("index_1", "index_2", "index_3"):
        points = table.attrs.get(index, template.attrs.get(index) if template else None)
        if points is not None:
            figures.append((index, numbers(points)))
    figures.append(("values", numbers(table.attrs.get("values", []))))
    return figures


def pin_figures(pin, templates):
    """Every attribute and timing table of a pin, keyed by what must match between views."""
    figures = {}
    for name, value in pin.attrs.items():
        figures[("attribute", name)] = value
    seen = {}
    for timing in pin.find("timing"):
        key = tuple(timing.attrs.get(name, "") for name in TIMING_KEYS)
        seen[key] = seen.get(key, 0) + 1
        arc = key + (seen[key],)
        for table in timing.groups:
            figures[("table", arc, table.kind)] = table_figures(table, templates)
    return figures


def describe(key):
    if key[0] == "attribute":
        return key[1]
    related, kind, sense, condition, when, count = key[1]
    arc = f"{kind} from {related}" if related else kind
    if condition:
        arc += " (early)"
    return f"{arc} {key[2]}"


def same_value(first, second):
    first = first if isinstance(first, list) else [first]
    second = second if isinstance(second, list) else [second]
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        if one == other:
            continue
        try:
            if not close(float(one), float(other)):
                return False
        except ValueError:
            return False
    return True


def same_figures(first, second):
    if [name for name, _ in first] != [name for name, _ in second]:
        return False
    for (_, one), (_, other) in zip(first, second):
        if len(one) != len(other) or not all(close(a, b) for a, b in zip(one, other)):
            return False
    return True


def read_view(path, top):
    library = parse_liberty(path)
    cell = liberty_cell(library, top)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    return {name: pin_figures(pin, templates) for name, pin in liberty_pins(library, cell).items()}


def differences(first, second):
    """(pin, what) for each pin, attribute or table that differs between two views."""
    found = []
    for pin in sorted(set(first) | set(second)):
        if pin not in first or pin not in second:
            found.append((pin, "pin present in one view only"))
            continue
        one, other = first[pin], second[pin]
        for key in sorted(set(one) | set(other), key=str):
            if key not in one or key not in other:
                found.append((pin, f"{describe(key)} present in one view only"))
            elif key[0] == "attribute" and not same_value(one[key], other[key]):
                found.append((pin, f"{describe(key)} {one[key]} against {other[key]}"))
            elif key[0] == "table" and not same_figures(one[key], other[key]):
                found.append((pin, f"{describe(key)} differs"))
    return found


def reference_differences(first, second):
    """What differs between two modes' reference arrivals, clock by clock."""
    found = []
    for clock in sorted(set(first) | set(second)):
        if clock not in first or clock not in second:
            found.append(f"{clock} has a reference line in one file only")
        elif not close(first[clock][1], second[clock][1]):
            found.append(f"{clock} reference arrival {second[clock][1]:.2f} ps against {first[clock][1]:.2f} ps")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views of the modes, pin by pin.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of TOP_MODE_CORNER.lib views")
    parser.add_argument("--modes", required=True, help="modes to compare, in order")
    parser.add_argument("--top", default="timpani_pmi")
    parser.add_argument("--same", action="append", default=[], metavar="MODE=OTHER",
                        help="MODE's views must equal OTHER's at every corner")
    parser.add_argument("--view", action="append", default=[], metavar="MODE_CORNER=PATH",
                        help="view in place of the folder's")
    parser.add_argument("--ref", action="append", default=[], metavar="MODE_CORNER=PATH",
                        help="reference arrivals in place of the folder's")
    args = parser.parse_args()

    modes = args.modes.split()
    paths = {(mode, corner): args.dir / f"{args.top}_{mode}_{corner}.lib" for mode in modes for corner in CORNERS}
    for override in args.view:
        name, _, path = override.partition("=")
        mode, _, corner = name.rpartition("_")
        paths[(mode, corner)] = Path(path)

    failures = []
    views = {}
    for key, path in paths.items():
        try:
            views[key] = read_view(path, args.top)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{path} can't be read: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("MODES FAIL: views missing")
        return 1

    print(f"views of {', '.join(modes)} at {', '.join(CORNERS)}, compared pin by pin "
          f"within {RELATIVE:.0%} or {ABSOLUTE_PS} ps")

    # Groups of equal modes
    groups = []
    found = {}
    for mode in modes:
        for group in groups:
            diffs = {corner: differences(views[(group[0], corner)], views[(mode, corner)]) for corner in CORNERS}
            found[(group[0], mode)] = diffs
            if not any(diffs.values()):
                group.append(mode)
                break
        else:
            groups.append([mode])

    for group in groups:
        if len(group) > 1:
            print(f"identical: {' '.join(group)}")
        else:
            print(f"alone: {group[0]}")
    for index, group in enumerate(groups):
        for other in groups[index + 1:]:
            diffs = found.get((group[0], other[0]))
            if diffs is None:
                diffs = {corner: differences(views[(group[0], corner)], views[(other[0], corner)]) for corner in CORNERS}
            counts = ", ".join(f"{len(diffs[corner])} at {corner}" for corner in CORNERS)
            corner = next(corner for corner in CORNERS if diffs[corner])
            pin, what = diffs[corner][0]
            print(f"differ: {group[0]} and {other[0]}, {counts}; first at {corner}, pin {pin}: {what}")

    # Shared views
    # A shared mode is also handed off with the other mode's .ref files, so its reference
    # arrivals must agree with them too.
    references = {(mode, corner): args.dir / f"{args.top}_{mode}_{corner}.ref" for mode in modes for corner in CORNERS}
    for override in args.ref:
        name, _, path = override.partition("=")
        mode, _, corner = name.rpartition("_")
        references[(mode, corner)] = Path(path)
    for claim in args.same:
        mode, _, other = claim.partition("=")
        group = next((group for group in groups if mode in group), [])
        if mode not in modes or other not in modes:
            failures.append(f"{claim} names a mode that was not compared")
            continue
        if other not in group:
            failures.append(f"{mode} differs from {other}, so it needs views of its own")
            continue
        apart = []
        unread = len(failures)
        for corner in CORNERS:
            pair = []
            for key in ((other, corner), (mode, corner)):
                try:
                    pair.append(read_reference(references[key]))
                except (OSError, ValueError) as error:
                    failures.append(f"{references[key]} can't be read: {error}")
            if len(pair) == 2:
                apart += [f"{what} at {corner}" for what in reference_differences(*pair)]
        if apart:
            failures.append(f"{mode} differs from {other} in its reference arrivals: {'; '.join(apart)}")
        elif len(failures) == unread:
            print(f"shared: {mode} uses the {other} views and reference arrivals")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"MODES FAIL: {len(failures)} problems")
        return 1
    print("MODES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
