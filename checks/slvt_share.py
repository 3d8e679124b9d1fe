#!/usr/bin/env python3
# ---------------------------------------------------------------
# slvt_share.py  SLVT share of the cells of a netlist
# ---------------------------------------------------------------

import argparse
import collections
import re
import sys

CELL_LINE = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\\?\S+\s*\(")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")

# Taps, fill and decap have no function, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_modules(paths):
    flavours = collections.defaultdict(collections.Counter)
    children = collections.defaultdict(collections.Counter)
    for path in paths:
        module = None
        with open(path) as text:
            for line in text:
                match = MODULE_LINE.match(line)
                if match:
                    module = match.group(1)
                    flavours[module]
                    continue
                if module is None:
                    continue
                cell = CELL_LINE.match(line)
                if cell:
                    if not PHYSICAL.match(cell.group(1)):
                        flavours[module][cell.group(2)] += 1
                    continue
                instance = INSTANCE_LINE.match(line)
                if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    children[module][instance.group(1)] += 1
    return flavours, children


def flat_count(module, flavours, children, own_only):
    total = collections.Counter(flavours[module])
    if own_only:
        return total
    for child, copies in children[module].items():
        if child not in flavours:
            fail(f"module {child} under {module} has no netlist")
        for flavour, count in flat_count(child, flavours, children, False).items():
            total[flavour] += copies * count
    return total


def report(name, counts, limit):
    cells = sum(counts.values())
    if cells == 0:
        fail(f"{name}: no kit cells found")
    share = 100.0 * counts["SL"] / cells
    print(f"FIGURE cells_{name} {cells}")
    print(f"FIGURE slvt_cells_{name} {counts['SL']}")
    print(f"FIGURE slvt_pct_{name} {share:.2f}")
    return share <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    flavours, children = read_modules(arguments.netlists)
    if arguments.top not in flavours:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlists)}")

    passed = report(arguments.top, flat_count(arguments.top, flavours, children, True), arguments.max_pct)
    if children[arguments.top]:
        counts = flat_count(arguments.top, flavours, children, False)
        passed = report(f"{arguments.top}_all_levels", counts, arguments.max_pct) and passed

    if passed:
        print(f"PASS check-slvt-{arguments.top}: at most {arguments.max_pct:g}% SLVT")
    else:
        print(f"FAIL check-slvt-{arguments.top}: over {arguments.max_pct:g}% SLVT")
        sys.exit(1)


if __name__ == "__main__":
    main()
