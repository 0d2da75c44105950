#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture", "bist", "tap")

# Clock-to-output arcs are compared at one operating point, since the table indices differ
# between corners.
CLOCK_SLEW_PS = 20.0
OUTPUT_LOAD_FF = 4.0


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = tokenize(path.read_text())
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        name = tokens[i]
        i += 1
        if name == "}":
            stack.pop()
            continue
        if name == ";":
            continue
        if i < len(tokens) and tokens[i] == ":":
            i += 1
            value = []
            while i < len(tokens) and tokens[i] not in (";", "}"):
                value.append(unquote(tokens[i]))
                i += 1
            if i < len(tokens) and tokens[i] == ";":
                i += 1
            stack[-1].attrs[name] = " ".join(value)
        elif i < len(tokens) and tokens[i] == "(":
            i += 1
            args = []
            while tokens[i] != ")":
                if tokens[i] != ",":
                    args.append(unquote(tokens[i]))
                i += 1
            i += 1
            if i < len(tokens) and tokens[i] == "{":
                i += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs.setdefault(name, args)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def expand_bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def liberty_cell(library, top):
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == top]
    if len(cells) != 1:
        raise ValueError(f"no cell {top} in library {library.args}")
    return cells[0]


def liberty_pins(library, cell):
    """Every bit-level pin of the cell, with its group; a bus without bit pins is expanded by its type."""
    types = {group.args[0]: group for group in library.find("type") + cell.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find("bus"):
        bits = bus.find("pin")
        for pin in bits:
            for name in pin.args:
                pins[name] = pin
        if not bits:
            bus_type = types[bus.attrs["bus_type"]]
            for name in expand_bits(bus.args[0], int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])):
                pins[name] = bus
    return pins


def scale(library, attribute, factors):
    """Factor from the library's own unit to ps or fF."""
    if attribute == "capacitive_load_unit":
        value, name = library.attrs[attribute]
        return float(value) * factors[name.lower()]
    match = re.fullmatch(r"([\d.]+)\s*(\w+)", library.attrs[attribute])
    return float(match.group(1)) * factors[match.group(2).lower()]


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    k = 1
    while k < len(xs) - 1 and x > xs[k]:
        k += 1
    x0, x1, y0, y1 = xs[k - 1], xs[k], ys[k - 1], ys[k]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, templates, slew, load):
    rows = [numbers([row]) for row in table.attrs["values"]]
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        if len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        raise ValueError(f"table without template: {table.args}")
    axes = []
    for index in ("1", "2"):
        variable = template.attrs.get(f"variable_{index}")
        if variable is None:
            break
        points = table.attrs.get(f"index_{index}", template.attrs.get(f"index_{index}"))
        at = load if "capacitance" in variable else slew
        axes.append((numbers(points), at))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], values, axes[0][1])
    (first, first_at), (second, second_at) = axes
    along_second = [interpolate(second, row, second_at) for row in rows]
    return interpolate(first, along_second, first_at)


def hold_values(table, templates):
    """A hold table's values at its smallest related-pin transition, for every constrained-pin
    transition."""
    rows = [numbers([row]) for row in table.attrs["values"]]
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        return [value for row in rows for value in row]
    variables = [template.attrs.get(f"variable_{index}") for index in ("1", "2")]
    if "related_pin_transition" not in variables:
        return [value for row in rows for value in row]
    axis = variables.index("related_pin_transition")
    points = numbers(table.attrs.get(f"index_{axis + 1}", template.attrs.get(f"index_{axis + 1}")))
    smallest = points.index(min(points))
    if axis == 1:
        return [row[smallest] for row in rows]
    if variables[1] is None and len(rows) == 1:
        return [rows[0][smallest]]
    return rows[smallest]


def view_timing(path, top):
    """The cell's pins, its slowest clock-to-output arc as (ps, output pin, clock pin), the
    minimum period in ps of each clock pin, and the hold checks of each input pin as a list of
    (clock pin, largest value at the smallest clock transition, largest value of the table)
    in ps."""
    library = parse_liberty(path)
    cell = liberty_cell(library, top)
    time_ps = scale(library, "time_unit", {"ps": 1.0, "ns": 1000.0, "fs": 0.001})
    load_ff = scale(library, "capacitive_load_unit", {"ff": 1.0, "pf": 1000.0})
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    slew = CLOCK_SLEW_PS / time_ps
    load = OUTPUT_LOAD_FF / load_ff
    pins = liberty_pins(library, cell)
    worst = None
    periods = {}
    holds = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            if kind in ("hold_rising", "hold_falling") and pin.attrs.get("direction") != "output":
                for table in timing.find("rise_constraint") + timing.find("fall_constraint"):
                    holds.setdefault(name, []).append((timing.attrs.get("related_pin", "?"),
                                                       max(hold_values(table, templates)) * time_ps,
                                                       max(numbers(table.attrs["values"])) * time_ps))
            if kind == "minimum_period":
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
                periods[name] = max(table_value(table, templates, slew, load) for table in tables) * time_ps
            if kind not in ("rising_edge", "falling_edge") or pin.attrs.get("direction") not in ("output", "inout"):
                continue
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                delay = table_value(table, templates, slew, load) * time_ps
                if worst is None or delay > worst[0]:
                    worst = (delay, name, timing.attrs.get("related_pin", "?"))
    return set(pins), worst, periods, holds


def read_reference(path):
    """{clock: (reference pin, early arrival in ps)} from a view's .ref file."""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            clock, pin, arrival = words
            found[clock] = (pin, float(arrival))
        except ValueError:
            raise ValueError(f"line {number} is not 'clock pin arrival': {line.strip()}") from None
    return found


# CONSTRAINTS

PERIOD_TOLERANCE_PS = 0.01


def sdc_periods(path):
    """{clock port: period in the SDC's unit} from the create_clock lines of a flat SDC."""
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]", line)
        if match:
            found[match.group(3)] = float(match.group(2))
    return found


def sdc_reference_pins(path):
    """{clock: set of reference pins} of the port delays of a flat SDC."""
    found = {}
    for line in path.read_text().splitlines():
        if "-reference_pin" not in line:
            continue
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        pin = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if not clock or not pin:
            raise ValueError(f"{path.name}: a port delay with a reference pin can't be read: {line.strip()}")
        found.setdefault(clock.group(1), set()).add(pin.group(1))
    return found


# VERILOG, LEF AND DEF

def verilog_ports(path, top):
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header, _, rest = body.partition(";")
    ports = []
    statements = [header.strip().lstrip("(").rstrip(")")] + rest.split(";")
    for statement in statements:
        direction = bus = None
        for item in statement.split(","):
            item = item.strip()
            match = re.match(r"(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", item, re.S)
            if match:
                direction = match.group(1)
                bus = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                item = match.group(5)
            elif direction is None:
                break
            name = item.split()[0].lstrip("\\") if item.split() else ""
            if name:
                ports.extend(expand_bits(name, *bus) if bus else [name])
    return ports


def lef_macro(path, top):
    size = None
    pins = set()
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif inside and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif inside and words[0] == "PIN":
            pins.add(words[1])
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == top:
            break
    if size is None:
        raise ValueError(f"{path}: no macro {top} with a SIZE")
    return size, pins


def def_die(path):
    units = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, units
            elif words and words[0] == "COMPONENTS":
                break
    raise ValueError(f"{path}: no DIEAREA ahead of COMPONENTS")


# CHECKS

def main():
    parser = argparse.ArgumentParser(description="Check the hard block's handoff views against each other and the DEF.")
    parser.add_argument("--dir", type=Path, required=True, help="handoff folder")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the block")
    parser.add_argument("--top", default="timpani_pmi")
    parser.add_argument("--modes", default=" ".join(MODES), help="modes whose SDC the folder holds")
    parser.add_argument("--view-modes", help="modes whose timing views the folder holds; default --modes")
    parser.add_argument("--view", action="append", default=[], metavar="MODE_CORNER=PATH",
                        help="timing view in place of the folder's")
    parser.add_argument("--ref", action="append", default=[], metavar="MODE_CORNER=PATH",
                        help="reference arrivals in place of the folder's")
    parser.add_argument("--lef", type=Path, help="abstract in place of the folder's")
    parser.add_argument("--netlist", type=Path, help="netlist in place of the folder's")
    parser.add_argument("--no-gds", action="store_true", help="the folder has no GDS")
    args = parser.parse_args()

    top = args.top
    modes = args.modes.split()
    view_modes = (args.view_modes or args.modes).split()
    views = {(mode, corner): args.dir / f"{top}_{mode}_{corner}.lib" for mode in view_modes for corner in CORNERS}
    for override in args.view:
        name, _, path = override.partition("=")
        mode, _, corner = name.rpartition("_")
        if (mode, corner) not in views:
            parser.error(f"--view {override}: no view {name} among {' '.join(view_modes)} at {' '.join(CORNERS)}")
        views[(mode, corner)] = Path(path)
    references = {key: args.dir / f"{top}_{key[0]}_{key[1]}.ref" for key in views}
    for override in args.ref:
        name, _, path = override.partition("=")
        mode, _, corner = name.rpartition("_")
        if (mode, corner) not in references:
            parser.error(f"--ref {override}: no view {name} among {' '.join(view_modes)} at {' '.join(CORNERS)}")
        references[(mode, corner)] = Path(path)
    lef = args.lef or args.dir / f"{top}.lef"
    netlist = args.netlist or args.dir / f"{top}.v"
    sdcs = [args.dir / f"{top}_{mode}.sdc" for mode in modes]
    files = [] if args.no_gds else [args.dir / f"{top}.gds"]
    files += [lef, netlist, args.dir / f"{top}.spef", args.dir / "scan_chains.tsv"]
    files += sdcs + list(views.values()) + list(references.values()) + [args.def_file]
    files = list(dict.fromkeys(files))

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Files
    present = set()
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
        elif path.stat().st_size == 0:
            fail(f"{path} is empty")
        else:
            present.add(path)
    print(f"files: {len(present)} of {len(files)} present and not empty" + (", no GDS asked for" if args.no_gds else ""))
    for path in sdcs:
        if path in present and "create_clock" not in path.read_text():
            fail(f"{path} creates no clock")

    # Ports of the netlist in each view and in the abstract
    ports = verilog_ports(netlist, top) if netlist in present else []
    if netlist in present:
        print(f"netlist: module {top} has {len(ports)} port bits")
        if not ports:
            fail(f"{netlist}: module {top} has no ports")
    measures = {}
    for (mode, corner), path in views.items():
        if path not in present:
            continue
        name = f"{mode}_{corner}" + ("" if path.name == f"{top}_{mode}_{corner}.lib" else f" ({path.name})")
        try:
            pins, worst, periods, holds = view_timing(path, top)
        except (ValueError, KeyError, IndexError) as error:
            fail(f"{path} can't be read: {error}")
            continue
        missing = [port for port in ports if port not in pins]
        if missing:
            fail(f"{path.name} lacks {len(missing)} of the netlist's ports: {' '.join(missing[:8])}")
        if worst is None:
            fail(f"{path.name} has no clock-to-output arc")
            continue
        delay, pin, clock = worst
        measures.setdefault((mode, "worst clock-to-output"), {})[corner] = delay
        for clock_pin, period in periods.items():
            measures.setdefault((mode, f"{clock_pin} minimum period"), {})[corner] = period
        listed = ", ".join(f"{clock_pin} {period:.1f} ps" for clock_pin, period in sorted(periods.items()))
        print(f"{name}: {len(pins)} pins, worst clock-to-output {delay:.1f} ps ({clock} to {pin}), "
              f"minimum period {listed}")

        # Input hold
        # The hold constraints count from the clock port, and a minimum input delay of 0 from the
        # early arrival at the clock's reference register, so that arrival is taken off. It was
        # measured with an ideal edge at the clock port, so each table is read at its smallest
        # clock transition, and at every data transition.
        if not holds:
            fail(f"{path.name} has no hold check at any input pin")
            continue
        reference = references[(mode, corner)]
        if reference not in present:
            print(f"{name}: input hold not judged without {reference.name}")
            continue
        try:
            arrivals = read_reference(reference)
        except ValueError as error:
            fail(f"{reference} can't be read: {error}")
            continue
        counted = {}
        unlisted = {}
        for input_pin, checks in holds.items():
            for clock_pin, value, _ in checks:
                if clock_pin not in arrivals:
                    unlisted.setdefault(clock_pin, set()).add(input_pin)
                    continue
                value -= arrivals[clock_pin][1]
                if input_pin not in counted or value > counted[input_pin][0]:
                    counted[input_pin] = (value, clock_pin)
        for clock_pin, inputs in sorted(unlisted.items()):
            fail(f"{reference.name} has no line for {clock_pin}, the related clock of hold checks at "
                 f"{len(inputs)} inputs")
        raw, raw_pin = max((value, input_pin) for input_pin, checks in holds.items() for _, _, value in checks)
        if not counted:
            continue
        largest, hold_pin = max((value, input_pin) for input_pin, (value, _) in counted.items())
        clock_pin = counted[hold_pin][1]
        positive = sorted(input_pin for input_pin, (value, _) in counted.items() if value > 0)
        print(f"{name}: largest input hold requirement {largest:.1f} ps at {hold_pin} from the reference register "
              f"({clock_pin} at {arrivals[clock_pin][1]:.2f} ps), {len(positive)} of {len(counted)} inputs above 0 ps; "
              f"{raw:.1f} ps at {raw_pin} from the clock port")
        if positive:
            fail(f"{path.name} has a positive hold requirement from the reference register at {len(positive)} of "
                 f"{len(counted)} inputs, up to {largest:.1f} ps at {hold_pin}")

    if lef in present and args.def_file in present:
        (width, height), lef_pins = lef_macro(lef, top)
        die_width, die_height, units = def_die(args.def_file)
        missing = [port for port in ports if port not in lef_pins]
        if missing:
            fail(f"{lef.name} lacks {len(missing)} of the netlist's ports: {' '.join(missing[:8])}")
        if abs(width - die_width) > 0.5 / units or abs(height - die_height) > 0.5 / units:
            fail(f"{lef.name} is {width:g} by {height:g} um, the DEF's die {die_width:g} by {die_height:g} um")
        else:
            print(f"abstract: {width:g} by {height:g} um, as the DEF's die; {len(lef_pins)} pins")

    # Minimum period and the clock's period
    # No view may ask for a longer period of a clock than its mode's constraints give it.
    sdc_of = {mode: args.dir / f"{top}_{mode}.sdc" for mode in modes}
    for (mode, name), values in sorted(measures.items()):
        if not name.endswith(" minimum period") or sdc_of.get(mode) not in present:
            continue
        clock_pin = name[:-len(" minimum period")]
        periods = sdc_periods(sdc_of[mode])
        if clock_pin not in periods:
            fail(f"{sdc_of[mode].name} creates no clock on {clock_pin}, which the {mode} views time")
            continue
        for corner, value in sorted(values.items()):
            if value > periods[clock_pin] + PERIOD_TOLERANCE_PS:
                fail(f"{mode} {corner} view's {clock_pin} minimum period ({value:.1f} ps) is above its "
                     f"{periods[clock_pin]:.1f} ps clock period in {sdc_of[mode].name}")
        print(f"{mode}: {clock_pin} minimum period up to {max(values.values()):.1f} ps, clock period "
              f"{periods[clock_pin]:.1f} ps")

    # Reference registers of the flat SDCs
    # Each mode's flat SDC is written at the slow corner, and its port budgets must count from
    # the reference register that the slow .ref file names for the views that the mode uses.
    for mode in modes:
        sdc = sdc_of[mode]
        view_mode = mode if mode in view_modes else "func"
        reference = references.get((view_mode, "slow"))
        if sdc not in present or reference not in present:
            continue
        try:
            wanted = read_reference(reference)
        except ValueError as error:
            fail(f"{reference} can't be read: {error}")
            continue
        found = sdc_reference_pins(sdc)
        if not found:
            fail(f"{sdc.name} counts no port budget from a reference register")
        for clock, pins in sorted(found.items()):
            if len(pins) != 1:
                fail(f"{sdc.name} counts {clock}'s port budgets from {len(pins)} registers: {' '.join(sorted(pins))}")
            elif clock not in wanted:
                fail(f"{reference.name} has no line for {clock}, whose budgets {sdc.name} counts from a register")
            elif next(iter(pins)) != wanted[clock][0]:
                fail(f"{sdc.name} counts {clock}'s port budgets from {next(iter(pins))}, {reference.name} from "
                     f"{wanted[clock][0]}")
        if all(len(pins) == 1 and clock in wanted and next(iter(pins)) == wanted[clock][0]
               for clock, pins in found.items()) and found:
            print(f"{sdc.name}: port budgets count from the reference registers of {reference.name}")

    # Corner order
    # A fast view that is not faster than the slow one was written with the slow libraries
    # loaded. With both corners in one session, the fast view took the slow minimum period.
    for (mode, name), values in measures.items():
        for lower, upper in (("fast", "slow"), ("fast", "typical"), ("typical", "slow")):
            if lower in values and upper in values and not values[lower] < values[upper]:
                fail(f"{mode} {lower} view's {name} ({values[lower]:.1f} ps) is not below the {mode} {upper} "
                     f"view's ({values[upper]:.1f} ps)")

    if failures:
        print(f"HANDOFF FAIL: {len(failures)} problems")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
