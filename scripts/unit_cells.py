#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    children = defaultdict(list)
    module = None
    for line in open(path):
        start = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line) or re.match(r"^\s*module\s+(\S+)", line)
        if start:
            module = start.group(1).lstrip("\\")
            children[module]
            continue
        if module is None or re.match(r"^\s*endmodule", line):
            if module is not None:
                module = None
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            children[module].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return children


def cell_count(children, module, memo):
    if module not in children:
        return 1
    if module not in memo:
        memo[module] = sum(cell_count(children, kind, memo) for kind, _ in children[module])
    return memo[module]


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    children = read_netlist(netlist)
    memo = {}
    units = Counter()
    glue = 0
    for kind, name in children[top]:
        if kind in children:
            unit = re.sub(r"\[\d+\]", "[*]", name)
            units[unit] += cell_count(children, kind, memo)
        else:
            glue += 1
    width = max([len(unit) for unit in units] + [10])
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:<{width}} {count:>8}")
    print(f"  {'top level':<{width}} {glue:>8}")
    print(f"  {'total':<{width}} {sum(units.values()) + glue:>8}")


if __name__ == "__main__":
    main()
