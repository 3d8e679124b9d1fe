#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_summary.py  Worst drop of both levels against the target
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("ring_stop", "chobe_ring")
RAILS = ("VDD", "VSS")


def figures(log):
    values = {}
    if not log.exists():
        return values, [f"FAIL ir-maps: {log} is missing"]
    text = log.read_text()
    faults = [line for line in text.splitlines() if line.startswith("FAIL ")]
    if "PASS ir-map " not in text:
        faults.append(f"FAIL ir-maps: {log} holds no map verdict")
    for name, value in re.findall(r"^FIGURE (\S+) (.*)$", text, re.M):
        values[name] = value
    return values, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--share", action="append", default=[], help="LEVEL=PCT at the workload's power")
    options = parser.parse_args()
    shares = {level: float(pct) for level, pct in (entry.split("=") for entry in options.share)}
    folder = Path(options.folder)

    faults = []
    worst = {}
    lines = [f"Static drop, worst pin of each rail (supply 0.7 V)", "",
             f"{'level':<12}{'rail':<6}{'power':>7}{'mV':>9}{'% of 0.7 V':>12}  {'at (um)':<18}instance",
             "-" * 82]
    for level in LEVELS:
        for rail in RAILS:
            for scale, stem in ((options.scale, f"ir_{rail}"), (1.0, f"ir_{rail}_workload")):
                values, problems = figures(folder / level / f"{stem}.log")
                faults += problems
                tag = f"{level}_{rail}"
                if f"ir_worst_mv_{tag}" not in values:
                    faults.append(f"FAIL ir-maps: no worst drop of {level} {rail} at {scale:g}")
                    continue
                millivolts = float(values[f"ir_worst_mv_{tag}"])
                percent = float(values[f"ir_worst_pct_{tag}"])
                place, instance = values[f"ir_worst_at_{tag}"].split(" ", 1)
                worst[(level, rail, scale)] = percent
                lines.append(f"{level:<12}{rail:<6}{scale:>6.2f}x{millivolts:>9.3f}{percent:>11.3f}%  "
                             f"{'(' + place + ')':<18}{instance}")
                print(f"FIGURE ir_worst_pct_{tag}_{scale:.2f}x {percent:.3f}")

    lines += ["", f"Both levels add at {options.scale:g} x full-load power (limit {options.max_pct:g}% a rail)", "",
              f"{'rail':<6}{'tile':>9}{'top':>9}{'sum':>9}{'limit':>9}  verdict", "-" * 50]
    for rail in RAILS:
        parts = [worst.get((level, rail, options.scale)) for level in LEVELS]
        if None in parts:
            faults.append(f"FAIL ir-maps: no sum for {rail}")
            continue
        total = sum(parts)
        verdict = "PASS" if total <= options.max_pct else "FAIL"
        lines.append(f"{rail:<6}{parts[0]:>8.3f}%{parts[1]:>8.3f}%{total:>8.3f}%{options.max_pct:>8g}%  {verdict}")
        print(f"FIGURE ir_sum_pct_{rail} {total:.3f}")
        if verdict == "FAIL":
            faults.append(f"FAIL ir-maps: {rail} drops {total:.2f}% over both levels, over {options.max_pct:g}%")

    if shares:
        lines += ["", "Each level at the workload's own power against its share of the budget", "",
                  f"{'level':<12}{'rail':<6}{'drop':>9}{'share':>9}", "-" * 36]
        for level in LEVELS:
            for rail in RAILS:
                if (level, rail, 1.0) in worst and level in shares:
                    lines.append(f"{level:<12}{rail:<6}{worst[(level, rail, 1.0)]:>8.3f}%{shares[level]:>8g}%")

    Path(options.out).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)
    print("PASS ir-maps")


if __name__ == "__main__":
    main()
