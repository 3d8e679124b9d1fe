#!/usr/bin/env python3
# ---------------------------------------------------------------
# supply_pins.py  Bump pads as the top abstract's supply pins
# ---------------------------------------------------------------
import csv
import re
import sys

PITCH = 48.0
PAD = 16.0


def pads(bumps):
    sites = {}
    with open(bumps, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            sites[row["site"]] = (row["net"], row["layer"])
    if not sites:
        sys.exit(f"supply_pins: {bumps} lists no bump")
    found = {"VDD": [], "VSS": []}
    for site, (net, layer) in sorted(sites.items()):
        column, row = (int(value) for value in site.split("_"))
        x, y = (column + 0.5) * PITCH, (row + 0.5) * PITCH
        found[net].append((layer, x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: supply_pins.py ABSTRACT.lef bumps.tsv OUT.lef")
    text = open(sys.argv[1]).read()
    found = pads(sys.argv[2])

    # The mesh stays in the obstructions on M8 and M9, so only the pads
    # are offered for connection.
    for net, rects in found.items():
        pattern = re.compile(rf"(  PIN {net}\n.*?\n    PORT\n).*?(\n    END\n  END {net}\n)", re.S)
        body = "\n".join(f"      LAYER {layer} ;\n        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
                         for layer, x1, y1, x2, y2 in rects)
        text, count = pattern.subn(lambda match: match.group(1) + body + match.group(2), text)
        if count != 1:
            sys.exit(f"supply_pins: {sys.argv[1]} has {count} ports of {net}")
    open(sys.argv[3], "w").write(text)
    print(f"supply_pins: {len(found['VDD'])} VDD and {len(found['VSS'])} VSS pads")


if __name__ == "__main__":
    main()
