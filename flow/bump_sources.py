#!/usr/bin/env python3
# ---------------------------------------------------------------
# bump_sources.py  Top supply feed points into the sign-off file
# ---------------------------------------------------------------
"""Write the top's bump feed points, as the grid stage lists them in
bumps.tsv, into the [power] table of the top's sign-off configuration,
between its two marker lines. With --check, only compare."""

import argparse
import csv
import sys
from pathlib import Path

BEGIN = "# Bump feed points, written by flow/bump_sources.py from the grid stage"
END = "# End of bump feed points"


def source_lines(bumps):
    points = {}
    with open(bumps, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            points.setdefault(row["net"], []).append(
                f'["{row["layer"]}", {float(row["x"]):.3f}, {float(row["y"]):.3f}]')
    if not points:
        sys.exit(f"bump_sources: {bumps} lists no feed point")
    lines = [BEGIN]
    for net in sorted(points):
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points[net])
        lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", default="build/chobe_ring/bumps.tsv")
    parser.add_argument("--config", default="signoff/chobe_ring.common.toml")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    text = Path(options.config).read_text().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"bump_sources: {options.config} needs one pair of marker lines")
    first, last = text.index(BEGIN), text.index(END)
    wanted = source_lines(options.bumps)
    if text[first:last + 1] == wanted:
        print(f"bump_sources: {options.config} holds the feed points of {options.bumps}")
        return
    if options.check:
        sys.exit(f"bump_sources: {options.config} differs from {options.bumps}; run make bump-sources")
    Path(options.config).write_text("\n".join(text[:first] + wanted + text[last + 1:]) + "\n")
    print(f"bump_sources: {options.config} rewritten from {options.bumps}")


if __name__ == "__main__":
    main()
