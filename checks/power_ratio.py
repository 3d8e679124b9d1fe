#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_ratio.py  Idle and quarter-load power against full load
# ---------------------------------------------------------------

import argparse
import re
import sys

ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
LOADS = ("idle", "quarter", "workload")


def fail(message):
    print(f"FAIL check-power: {message}")
    sys.exit(1)


def level_power(path, tile):
    """Total power in mW of the top's own cells, of one tile and of all."""
    power = {"chobe_ring": 0.0, "ring_stop": 0.0, "all_levels": 0.0}
    rows = 0
    with open(path) as text:
        for line in text:
            match = ROW.match(line)
            if not match:
                continue
            total = float(match.group(4)) * 1000.0
            name = match.group(5)
            rows += 1
            power["all_levels"] += total
            if "/" not in name:
                power["chobe_ring"] += total
            elif name.startswith(tile + "/"):
                power["ring_stop"] += total
    if rows == 0:
        fail(f"no instance rows in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LOAD=FILE")
    parser.add_argument("--tile", default="u_stop0")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--quarter-max-pct", type=float, required=True)
    parser.add_argument("--full-max-mw", type=float, required=True)
    arguments = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in arguments.report)
    missing = [load for load in LOADS if load not in reports]
    if missing:
        fail(f"no report of {', '.join(missing)}")

    power = {load: level_power(reports[load], arguments.tile) for load in LOADS}
    limits = {"idle": arguments.idle_max_pct, "quarter": arguments.quarter_max_pct}

    passed = True
    for level in ("ring_stop", "chobe_ring", "all_levels"):
        for load in LOADS:
            print(f"FIGURE power_mw_{level}_{load} {power[load][level]:.3f}")
        full = power["workload"][level]
        if full <= 0.0:
            fail(f"no full-load power for {level}")
        for load, limit in limits.items():
            share = 100.0 * power[load][level] / full
            print(f"FIGURE power_{load}_pct_{level} {share:.1f}")
            if share > limit:
                print(f"FAIL check-power: {level} {load} power is {share:.1f}% of full load, over {limit:g}%")
                passed = False

    full = power["workload"]["all_levels"]
    if full >= arguments.full_max_mw:
        print(f"FAIL check-power: all_levels full-load power is {full:.2f} mW, not under {arguments.full_max_mw:g} mW")
        passed = False

    if not passed:
        sys.exit(1)
    print("PASS check-power")


if __name__ == "__main__":
    main()
