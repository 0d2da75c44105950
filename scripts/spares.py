#!/usr/bin/env python3
"""Spare cell groups: plan their places on a routed DEF, or report and check them."""

import argparse
import collections
import glob
import os
import re
import struct
import sys
import zlib

import numpy

DBU = 1000
SITE = 54
ROW = 270

# GROUP CONTENTS
# Role, cell and the pins that the group's tie cells hold. Each spare data input is tied, each
# output is left open, and the clock pins hang on a core_clk leaf net in the layout stage.
GROUP = [
    ("flop_0", "SDFHx1", {"D": "lo", "SI": "lo", "SE": "lo"}),
    ("flop_1", "SDFHx1", {"D": "lo", "SI": "lo", "SE": "lo"}),
    ("gate", "ICGx2", {"ENA": "lo", "SE": "lo"}),
    ("xor", "XOR2x1", {"A": "lo", "B": "lo"}),
    ("xnor", "XNOR2x1", {"A": "lo", "B": "lo"}),
    ("aoi", "AOI22x1", {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"}),
    ("oai", "OAI22x1", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    ("nand_0", "NAND2x1", {"A": "hi", "B": "hi"}),
    ("nand_1", "NAND2x1", {"A": "hi", "B": "hi"}),
    ("nor_0", "NOR2x1", {"A": "lo", "B": "lo"}),
    ("nor_1", "NOR2x1", {"A": "lo", "B": "lo"}),
    ("buf", "BUFx2", {"A": "hi"}),
    ("inv_0", "INVx1", {"A": "hi"}),
    ("inv_1", "INVx1", {"A": "hi"}),
    ("inv_2", "INVx2", {"A": "lo"}),
    ("tie_lo", "TIELOx1", {}),
    ("tie_hi", "TIEHIx1", {}),
]
VT = "_ASAP7_75t_L"
CLOCK_PINS = {"SDFHx1": "CLK", "ICGx2": "CLK"}
OUTPUT_PINS = {"SDFHx1": "QN", "ICGx2": "GCLK", "TIELOx1": "L", "TIEHIx1": "H"}
KINDS = [
    ("flop", re.compile(r"^SDF")),
    ("clock gate", re.compile(r"^ICG")),
    ("xor", re.compile(r"^X(N)?OR2")),
    ("aoi", re.compile(r"^AOI22")),
]

# Cells that are neither registers nor logic gates. Each name test matches the flow's own
# prefixes for the tree, hold, repair, port and scan enable buffers.
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_|SPARE_FILL_)")
BUFFERS = re.compile(r"^(clkbuf_|clock_macro_buffer_|core_clk_root|clock_mux_enable_buffer|hold\d|port_hold_"
                     r"|rebuffer\d|split\d|load_slew\d|wire\d|max_cap\d|max_length\d|input\d|output\d"
                     r"|port_buffer_|scan_en_buffer_|scan_out_buffer_)")
IDCODE_BITS = ["u_tap_ctrl.dr_shift[%d]$_DFFE_PP_" % bit for bit in range(28, 32)]


def fail(text):
    print("FAIL: " + text)
    sys.exit(1)


# LEF AND DEF
def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
    return sizes


def read_def(path, want_nets=False):
    """Rows, components and, if asked, each net's pins, from a DEF."""
    rows = []
    cells = {}
    nets = {}
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and want_nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif line.lstrip().startswith("- "):
                    fail("unplaced or unparsed component line in %s: %s" % (path, line.strip()))
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    nets[net] = []
                if net is not None and not stripped.startswith("+") and not stripped.startswith("NEW"):
                    for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", stripped):
                        if inst != "PIN":
                            nets[net].append((inst.replace("\\", ""), pin))
                if "+" in stripped or stripped.endswith(";"):
                    net = None
    return rows, cells, nets


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    files += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    return files


def centre(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    return (x + width / 2.0) / DBU, (y + height / 2.0) / DBU


def targets(cells, sizes):
    """Centres of the placed registers and logic gates."""
    points = []
    for name, cell in cells.items():
        master = cell[0]
        if PHYSICAL.match(name) or BUFFERS.match(name) or name.startswith("spare_") or master.startswith("fake"):
            continue
        if master not in sizes:
            fail("no LEF size for %s (%s)" % (master, name))
        points.append(centre(cell, sizes))
    return numpy.array(points)


# PLAN
def free_runs(rows, cells, sizes):
    """Free rows of sites under filler and decap cells, as [start, end) site runs by row."""
    row_of = {}
    for x, y, orient, count, step in rows:
        row_of[y] = (orient, x)
    by_row = collections.defaultdict(list)
    for name, (master, x, y, orient) in cells.items():
        if name.startswith("FILLER_"):
            site = (x - 2160) // SITE
            by_row[y].append((site, site + sizes[master][0] // SITE, name))
    runs = {}
    for y, spans in by_row.items():
        spans.sort()
        merged = []
        for start, end, name in spans:
            if merged and merged[-1][1] == start:
                merged[-1][1] = end
                merged[-1][2].append((start, end, name))
            else:
                merged.append([start, end, [(start, end, name)]])
        runs[y] = merged
    return runs, row_of


def diamond_cover(points, radius, shape):
    """For each 1 um bin, how many points lie in bins within the Manhattan radius."""
    grid = numpy.zeros(shape)
    for x, y in points:
        grid[int(x), int(y)] += 1
    size = (shape[0] + 2 * radius + 1, shape[1] + 2 * radius + 1)
    kernel = numpy.zeros(size)
    for dx in range(-radius, radius + 1):
        for dy in range(-(radius - abs(dx)), radius - abs(dx) + 1):
            kernel[dx % size[0], dy % size[1]] = 1
    total = numpy.fft.irfft2(numpy.fft.rfft2(grid, size) * numpy.fft.rfft2(kernel), size)
    return numpy.rint(total[:shape[0], :shape[1]])


def plan(args):
    sizes = master_sizes(default_lefs())
    rows, cells, _ = read_def(args.def_file)
    points = targets(cells, sizes)
    runs, row_of = free_runs(rows, cells, sizes)
    shape = (300, 202)

    # Free row length in each 1 um bin, so that a group point lies where its cells fit.
    free = numpy.zeros(shape)
    for y, merged in runs.items():
        for start, end, _ in merged:
            for site in range(start, end):
                free[int((2160 + site * SITE) / DBU), int(y / DBU)] += SITE / DBU
    window = numpy.ones((5, 5))
    room = numpy.rint(numpy.fft.irfft2(numpy.fft.rfft2(free) * numpy.fft.rfft2(window, shape), shape))
    room = numpy.roll(room, (-2, -2), axis=(0, 1))
    group_width = sum(sizes[cell + VT][0] for _, cell, _ in GROUP) / DBU
    usable = room >= 2 * group_width

    # GREEDY COVER
    # The IDCODE version bits get the first group. Each further group goes to the usable bin
    # that covers the most registers and gates still uncovered, and groups that the others
    # make redundant are dropped at the end.
    radius = args.plan_reach
    chosen = []
    idcode = [centre(cells[name], sizes) for name in IDCODE_BITS if name in cells]
    if len(idcode) != 4:
        fail("the IDCODE version bits u_tap_ctrl.dr_shift[31:28] are not all in %s" % args.def_file)
    start = numpy.mean(idcode, axis=0)
    near = numpy.argwhere(usable)
    first = near[numpy.argmin(numpy.abs(near[:, 0] + 0.5 - start[0]) + numpy.abs(near[:, 1] + 0.5 - start[1]))]
    chosen.append((int(first[0]), int(first[1])))

    def covers(group):
        return (numpy.abs(points[:, 0] - group[0] - 0.5) + numpy.abs(points[:, 1] - group[1] - 0.5)) <= radius

    left = ~covers(chosen[0])
    while left.any():
        counts = diamond_cover(points[left], radius - 1, shape)
        counts[~usable] = -1
        best = numpy.unravel_index(numpy.argmax(counts), shape)
        if counts[best] <= 0:
            fail("%d registers and gates lie out of reach of every usable bin" % left.sum())
        chosen.append((int(best[0]), int(best[1])))
        left &= ~covers(chosen[-1])
    masks = [covers(group) for group in chosen]
    depth = numpy.sum(masks, axis=0)
    for index in range(len(chosen) - 1, 0, -1):
        if (depth[masks[index]] >= 2).all():
            depth -= masks[index]
            del chosen[index], masks[index]
    print("Plan: %d groups cover %d registers and gates within %d um of a group point"
          % (len(chosen), len(points), radius))

    # CELLS INTO FREE SITES
    # The clock gate and the AOI, which a group has one of, go first, then the rest from the
    # largest down. Each goes into the free run whose nearest legal place is closest to the
    # group point.
    order = sorted(range(len(GROUP)), key=lambda index: (GROUP[index][0] not in ("gate", "aoi"),
                                                         -sizes[GROUP[index][1] + VT][0]))
    row_ys = sorted(runs)
    removed = set()
    with open(args.plan, "w") as out:
        for number, (gx, gy) in enumerate(chosen):
            px, py = gx + 0.5, gy + 0.5
            out.write("group\t%d\t%.3f\t%.3f\n" % (number, px, py))
            for index in order:
                role, cell, _ = GROUP[index]
                width = sizes[cell + VT][0] // SITE
                best = None
                for y in row_ys:
                    dy = abs((y + ROW / 2) / DBU - py)
                    if dy > 12:
                        continue
                    for run in runs[y]:
                        start, end = run[0], run[1]
                        if end - start < width:
                            continue
                        want = int(round((px * DBU - 2160) / SITE - width / 2.0))
                        site = min(max(want, start), end - width)
                        cost = abs((2160 + (site + width / 2.0) * SITE) / DBU - px) + dy
                        if best is None or cost < best[0]:
                            best = (cost, y, run, site)
                if best is None:
                    fail("no free run for %s of group %d near (%.1f, %.1f)" % (cell, number, px, py))
                _, y, run, site = best
                name = "spare_%03d_%s" % (number, role)
                out.write("cell\t%s\t%s\t%d\t%d\t%s\n" % (name, cell + VT, 2160 + site * SITE, y, row_of[y][0]))
                for start, end, filler in run[2]:
                    if start < site + width and end > site:
                        removed.add(filler)
                pieces = []
                if site > run[0]:
                    pieces.append([run[0], site, [f for f in run[2] if f[0] < site]])
                if site + width < run[1]:
                    pieces.append([site + width, run[1], [f for f in run[2] if f[1] > site + width]])
                position = runs[y].index(run)
                runs[y][position:position + 1] = pieces
        for filler in sorted(removed):
            out.write("remove\t%s\n" % filler)
    print("Plan: %d spare cells, %d filler and decap cells give way" % (len(chosen) * len(GROUP), len(removed)))


# REPORT
def report(args):
    sizes = master_sizes(default_lefs())
    _, cells, nets = read_def(args.def_file, want_nets=True)
    points = targets(cells, sizes)
    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        match = re.match(r"^spare_(\d+)_(\w+)$", name)
        if match:
            groups[int(match.group(1))].append((name, cell))
        elif name.startswith("spare_"):
            fail("spare cell %s is not named spare_<group>_<role>" % name)
    if not groups:
        fail("no spare cell in %s" % args.def_file)
    placed = sum(1 for name, cell in cells.items() if not PHYSICAL.match(name) and not cell[0].startswith("fake"))
    spare_count = sum(len(members) for members in groups.values())
    area = sum(sizes[cell[0]][0] * sizes[cell[0]][1] for members in groups.values() for _, cell in members) / DBU ** 2
    bad = []

    # Contents and pins. A tie net may join only its own group's tie cell and inputs.
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pins_of[inst][pin] = net
    for number, members in sorted(groups.items()):
        roles = {name.split("_", 2)[2]: cell for name, cell in members}
        for role, cell, ties in GROUP:
            if role not in roles:
                bad.append("group %d lacks its %s" % (number, role))
                continue
            name = "spare_%03d_%s" % (number, role)
            master = roles[role][0]
            if not master.startswith(cell):
                bad.append("%s is a %s, wanted %s" % (name, master, cell))
            for pin, level in ties.items():
                net = pins_of[name].get(pin)
                driver = "spare_%03d_tie_%s" % (number, level)
                if net is None or (driver, "L" if level == "lo" else "H") not in nets.get(net, []):
                    bad.append("%s/%s is not tied by %s" % (name, pin, driver))
            output = OUTPUT_PINS.get(cell, "Y")
            net = pins_of[name].get(output)
            if cell.startswith("TIE"):
                foreign = [inst for inst, _ in nets.get(net, []) if not inst.startswith("spare_%03d_" % number)]
                if foreign:
                    bad.append("%s also drives %s" % (name, foreign[0]))
            elif net is not None:
                bad.append("%s/%s drives net %s" % (name, output, net))
            if cell in CLOCK_PINS:
                net = pins_of[name].get(CLOCK_PINS[cell])
                if net is None or not net.startswith("clknet_"):
                    bad.append("%s/%s is not on a clock tree leaf net (%s)" % (name, CLOCK_PINS[cell], net))

    # REACH
    centres = numpy.array([numpy.mean([centre(cell, sizes) for _, cell in members], axis=0)
                           for _, members in sorted(groups.items())])
    lines = []

    def reach(places):
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in places:
            nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        return nearest

    group_reach = reach(centres)
    lines.append(("group", len(centres), group_reach))
    for kind, pattern in KINDS:
        places = [centre(cell, sizes) for members in groups.values() for _, cell in members if pattern.match(cell[0])]
        lines.append((kind, len(places), reach(places)))
    print("Spares in %s" % args.def_file)
    print("  groups %d, spare cells %d (%.2f%% of %d placed cells), area %.1f um2"
          % (len(groups), spare_count, 100.0 * spare_count / placed, placed, area))
    print("  reach over %d registers and logic gates, Manhattan, um:" % len(points))
    print("  %-12s %6s %8s %8s %8s %8s" % ("nearest", "count", "mean", "99%", "worst", "limit"))
    for kind, count, distance in lines:
        worst = distance.max()
        print("  %-12s %6d %8.1f %8.1f %8.1f %8.1f" % (kind, count, distance.mean(), numpy.percentile(distance, 99),
                                                     worst, args.reach))
        if worst > args.reach:
            far = int((distance > args.reach).sum())
            bad.append("%d registers and gates lie farther than %.1f um from the nearest %s (worst %.1f um)"
                       % (far, args.reach, kind, worst))
    idcode = [centre(cells[name], sizes) for name in IDCODE_BITS if name in cells]
    if len(idcode) == 4:
        bits = numpy.mean(idcode, axis=0)
        distance = numpy.abs(centres[:, 0] - bits[0]) + numpy.abs(centres[:, 1] - bits[1])
        print("  IDCODE version bits dr_shift[31:28]: group %d at %.1f um" % (sorted(groups)[int(numpy.argmin(distance))],
                                                                           distance.min()))
        if distance.min() > args.idcode_reach:
            bad.append("no group within %.1f um of the IDCODE version bits" % args.idcode_reach)
    else:
        bad.append("the IDCODE version bits are not all in the layout")
    if args.table:
        with open(args.table, "w") as out:
            out.write("group\tx_um\ty_um\tcells\n")
            for (number, members), (x, y) in zip(sorted(groups.items()), centres):
                out.write("%d\t%.2f\t%.2f\t%d\n" % (number, x, y, len(members)))
    for text in bad[:20]:
        print("MISS: " + text)
    if bad:
        fail("%d spare checks missed" % len(bad))
    print("SPARES PASS")


# PICTURE
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def picture(args):
    sizes = master_sizes(default_lefs())
    _, cells, _ = read_def(args.def_file)
    scale = args.pixels_per_um
    width, height = int(300 * scale), int(202 * scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour):
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = height - max(int(y0 * scale) + 1, int(y1 * scale)), height - int(y0 * scale)
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        master, x, y, _ = cell
        w, h = sizes[master]
        if master.startswith("fake"):
            box(x / DBU, y / DBU, (x + w) / DBU, (y + h) / DBU, (40, 60, 120))
        elif name.startswith("spare_"):
            groups[name.split("_")[1]].append(centre(cell, sizes))
        elif not PHYSICAL.match(name):
            box(x / DBU, y / DBU, (x + w) / DBU, (y + h) / DBU, (90, 90, 90))
    for members in groups.values():
        gx, gy = numpy.mean(members, axis=0)
        for step in numpy.linspace(0, 4 * args.reach, int(8 * args.reach * scale)):
            side, along = divmod(step, args.reach)
            dx, dy = [(along, args.reach - along), (args.reach - along, -along),
                      (-along, -args.reach + along), (-args.reach + along, along)][int(side) % 4]
            box(gx + dx, gy + dy, gx + dx, gy + dy, (200, 170, 40))
        for x, y in members:
            box(x - 0.6, y - 0.6, x + 0.6, y + 0.6, (230, 40, 40))
    write_png(args.png, image)
    print("Picture: %d groups in %s" % (len(groups), args.png))


# LEAF LOAD
def spef_caps(path, names):
    """Total capacitance of the named nets in a SPEF."""
    index = {}
    caps = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
                key, name = line.split()[:2]
                if name.replace("\\", "") in names:
                    index[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                name = index.get(words[1], words[1].replace("\\", ""))
                if name in names:
                    caps[name] = float(words[2])
    scale = {("1", "PF"): 1000.0, ("1", "FF"): 1.0}.get(tuple(unit or ()))
    if scale is None:
        fail("%s: capacitance unit %s, wanted 1 PF or 1 FF" % (path, unit))
    caps = {name: value * scale for name, value in caps.items()}
    missing = names - set(caps)
    if missing:
        fail("%s lacks %d leaf nets, such as %s" % (path, len(missing), sorted(missing)[0]))
    return caps


def leaves(args):
    _, _, nets = read_def(args.def_file, want_nets=True)
    drivers = {}
    for net, pins in nets.items():
        if any(inst.startswith("spare_") and pin == "CLK" for inst, pin in pins):
            found = [inst for inst, pin in pins if pin in ("Y", "GCLK") and not inst.startswith("spare_")]
            if len(found) != 1:
                fail("leaf net %s has %d drivers" % (net, len(found)))
            drivers[net] = found[0]
    if not drivers:
        fail("no spare clock pin in %s" % args.def_file)
    before = spef_caps(args.before, set(drivers))
    after = spef_caps(args.after, set(drivers))
    with open(args.out, "w") as out:
        out.write("net\tdriver\tbefore_ff\tafter_ff\n")
        for net in sorted(drivers):
            out.write("%s\t%s\t%.3f\t%.3f\n" % (net, drivers[net], before[net], after[net]))
    added = sum(after[net] - before[net] for net in drivers)
    print("Leaves: %d core_clk leaf nets take spare clock pins, %.1f fF added" % (len(drivers), added))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    plan_parser = sub.add_parser("plan")
    plan_parser.add_argument("def_file")
    plan_parser.add_argument("plan")
    plan_parser.add_argument("--plan-reach", type=int, default=17)
    report_parser = sub.add_parser("report")
    report_parser.add_argument("def_file")
    report_parser.add_argument("--reach", type=float, default=20.0)
    report_parser.add_argument("--idcode-reach", type=float, default=10.0)
    report_parser.add_argument("--table")
    picture_parser = sub.add_parser("picture")
    picture_parser.add_argument("def_file")
    picture_parser.add_argument("png")
    picture_parser.add_argument("--pixels-per-um", type=float, default=5.0)
    picture_parser.add_argument("--reach", type=float, default=20.0)
    leaves_parser = sub.add_parser("leaves")
    leaves_parser.add_argument("def_file")
    leaves_parser.add_argument("before")
    leaves_parser.add_argument("after")
    leaves_parser.add_argument("out")
    args = parser.parse_args()
    {"plan": plan, "report": report, "leaves": leaves, "picture": picture}[args.command](args)


if __name__ == "__main__":
    main()
