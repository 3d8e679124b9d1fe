#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_report.py  Power by group and unit at three loads
# ---------------------------------------------------------------

import argparse
import re
import sys
from collections import deque
from pathlib import Path

LOADS = ("idle", "quarter", "full")
BENCH_TESTS = {"idle": "idle", "quarter": "quarter", "full": "workload"}
ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}
TILE_CLOCK_PINS = {"ring_clk", "clu_clk", "scan_clk"}
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^port_buffer_\d+$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
GROUPS = ("clock tree", "registers", "combinational logic", "port buffers")

# Tile units, by the first name in the RTL hierarchy
UNITS = (
    ("lanes",                  ("u_cw_lane", "u_ccw_lane")),
    ("injection queues",       ("g_injection",)),
    ("best-effort queue",      ("u_best_effort_queue",)),
    ("ejection buffer",        ("u_ejection_buffer",)),
    ("output queue",           ("u_ejection_output_queue",)),
    ("slot tables",            ("u_cw_table", "u_ccw_table")),
    ("slot counter",           ("u_slot_counter",)),
    ("credit registers",       ("u_credit_registers",)),
    ("configuration decoder",  ("u_config_decoder",)),
    ("packet state",           ("u_packet_state",)),
    ("cluster ports",          ("u_cluster_input", "u_cluster_output")),
    ("fault flags",            ("u_fault_flags",)),
    ("reset synchronizers",    ("u_cluster_reset_sync", "u_cluster_reset_ring_sync",
                                "u_ring_reset_cluster_sync", "ring_reset_n", "slot_sync_registered")),
    ("clock tree",             ()),
    ("unattributed",           ()),
)
UNIT_NOTES = (
    "A cell named in the RTL hierarchy counts in its unit, its clock gates included.",
    "Other logic counts in the unit of the nearest named cell that it feeds, or else",
    "of the nearest that feeds it. The configuration decoder holds no registers and",
    "its gates carry no hierarchical name, so its logic counts with the table and",
    "credit registers that it writes. The clock tree unit holds the tree's buffers",
    "and the clock muxes, and the clock tree group adds every clock gate.",
)
PORT_UNITS = (("clu_", "cluster ports"), ("cw_", "lanes"), ("ccw_", "lanes"), ("stop_fault", "fault flags"))


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
class Netlist:
    """Cells of one flat level, with the nets on their pins."""

    def __init__(self, path, block_outputs=None):
        self.master = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        self.port_nets = {}
        block_outputs = block_outputs or {}
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "input", "output", "inout", "assign", "endmodule")):
                if statement.startswith(("input", "output", "inout")):
                    self._declare(statement)
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master.startswith(PHYSICAL):
                continue
            self.master[name] = master
            self.inputs[name] = []
            self.outputs[name] = []
            outputs = block_outputs.get(master)
            for pin, net_text in CONNECTION.findall(connections):
                for net in re.split(r"\s*,\s*", net_text.strip("{} \n")):
                    net = plain(net.strip())
                    if not net or net.startswith(("1'b", "'")):
                        continue
                    is_output = pin in outputs if outputs is not None else pin in OUTPUT_PINS
                    if is_output:
                        self.outputs[name].append((pin, net))
                        self.driver[net] = name
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads.setdefault(net, []).append((name, pin))

    def _declare(self, statement):
        words = statement.replace(",", " ").split()
        direction = words[0]
        for word in words[1:]:
            if word.startswith("["):
                continue
            self.port_nets[plain(word)] = direction

    def clock_cells(self, clock_pins):
        """Cells that drive a clock pin, directly or through other such cells."""
        pending = deque(net for name, pins in self.inputs.items() for pin, net in pins
                        if pin in clock_pins.get(self.master[name], CLOCK_PINS))
        seen_nets = set()
        cells = set()
        while pending:
            net = pending.popleft()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            cell = self.driver.get(net)
            if cell is None or cell in cells or is_register(self.master[cell]):
                continue
            cells.add(cell)
            for pin, upstream in self.inputs[cell]:
                if self.master[cell].startswith("ICG") and pin != "CLK":
                    continue
                pending.append(upstream)
        return cells


def is_register(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL"))


def group_of(name, master, clock_cells):
    if name in clock_cells or master.startswith("ICG"):
        return "clock tree"
    if is_register(master):
        return "registers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    return "combinational logic"


def block_ports(path):
    text = Path(path).read_text()
    header = text[:text.index("endmodule")]
    return {plain(word) for direction, names in DECLARATION.findall(header) if direction == "output"
            for word in names.replace(",", " ").split()}


# ---------------------------------------------------------------
# Unit of every tile cell
# ---------------------------------------------------------------
def named_unit(name):
    first = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    for unit, prefixes in UNITS:
        if first in prefixes:
            return unit
    return None


def tile_units(netlist, clock_cells):
    """A cell that the RTL named keeps its unit. Other logic joins the unit
    of the nearest named cell that it feeds, or failing that, that feeds it."""
    unit = {}
    for name in netlist.master:
        named = named_unit(name)
        if named:
            unit[name] = named
        elif name in clock_cells:
            unit[name] = "clock tree"

    for direction in ("downstream", "upstream"):
        pending = deque(unit)
        while pending:
            cell = pending.popleft()
            if direction == "downstream":
                neighbours = [netlist.driver.get(net) for pin, net in netlist.inputs[cell]]
            else:
                neighbours = [load for pin, net in netlist.outputs[cell] for load, _ in netlist.loads.get(net, [])]
            for other in neighbours:
                if other is None or other in unit or other not in netlist.master:
                    continue
                unit[other] = unit[cell]
                pending.append(other)

    # Logic between ports alone takes the unit of its ports.
    for name in netlist.master:
        if name in unit:
            continue
        nets = [net for pin, net in netlist.inputs[name] + netlist.outputs[name]]
        for net in nets:
            for prefix, port_unit in PORT_UNITS:
                if net.startswith(prefix) and net.split("[")[0] in netlist.port_nets:
                    unit[name] = port_unit
        unit.setdefault(name, "unattributed")
    return unit


# ---------------------------------------------------------------
# Power reports
# ---------------------------------------------------------------
def bench_verdicts(path):
    """The power check's verdict on each bench run. A run without one failed."""
    verdicts = {load: "no verdict in the log" for load in LOADS}
    text = Path(path).read_text() if Path(path).exists() else ""
    for load in LOADS:
        test = BENCH_TESTS[load]
        for line in text.splitlines():
            if line.startswith(f"bench run test={test}:"):
                verdicts[load] = line.split(":", 1)[1].strip()
            elif line.startswith(f"FAIL check-power: bench run test={test} "):
                verdicts[load] = "FAIL " + line.split(f"test={test} ", 1)[1]
    return verdicts


def read_powers(path):
    """Internal, switching and leakage power in mW of each instance."""
    powers = {}
    with open(path) as text:
        for line in text:
            match = ROW.match(line)
            if match:
                powers[plain(match.group(5))] = tuple(float(match.group(k)) * 1e3 for k in (1, 2, 3))
    if not powers:
        sys.exit(f"FAIL power-reports: no instance rows in {path}")
    return powers


def add(table, key, values, count=1):
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0])
    row[0] += count
    for k in range(3):
        row[k + 1] += values[k]


def table_lines(title, rows, order, total):
    width = max(len(title), *(len(key) for key in order)) + 2
    lines = [f"{title:<{width}}{'cells':>8}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}{'share':>8}",
             "-" * (width + 64)]
    for key in order:
        count, internal, switching, leakage = rows.get(key, [0, 0.0, 0.0, 0.0])
        power = internal + switching + leakage
        share = 100.0 * power / total if total > 0 else 0.0
        lines.append(f"{key:<{width}}{count:>8d}{internal:>12.4f}{switching:>12.4f}{leakage:>12.4f}{power:>12.4f}{share:>7.1f}%")
    return lines


def group_lines(rows, total):
    """Dynamic power by group, and leakage of all groups on a row of its own."""
    width = 24
    lines = [f"{'group':<{width}}{'cells':>8}{'mW':>12}{'share':>8}", "-" * (width + 28)]
    leakage = 0.0
    cells = 0
    for group in GROUPS:
        count, internal, switching, leak = rows.get(group, [0, 0.0, 0.0, 0.0])
        leakage += leak
        cells += count
        lines.append(f"{group:<{width}}{count:>8d}{internal + switching:>12.4f}{100.0 * (internal + switching) / total:>7.1f}%")
    lines.append(f"{'leakage (all cells)':<{width}}{cells:>8d}{leakage:>12.4f}{100.0 * leakage / total:>7.1f}%")
    lines.append("-" * (width + 28))
    lines.append(f"{'total':<{width}}{cells:>8d}{total:>12.4f}{100.0:>7.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LOAD=FILE")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile", default="u_stop0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="", help="line naming the run and the layouts")
    parser.add_argument("--bench-log", required=True, help="log of the power check's bench runs")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--quarter-max-pct", type=float, required=True)
    options = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in options.report)
    missing = [load for load in LOADS if load not in reports]
    if missing:
        sys.exit(f"FAIL power-reports: no instance report of {', '.join(missing)}")

    verdicts = bench_verdicts(options.bench_log)
    tile_outputs = block_ports(options.tile_netlist)
    tile = Netlist(options.tile_netlist)
    top = Netlist(options.top_netlist, block_outputs={"ring_stop": tile_outputs})
    tile_clock = tile.clock_cells({})
    top_clock = top.clock_cells({"ring_stop": TILE_CLOCK_PINS})
    units = tile_units(tile, tile_clock)
    tiles = sorted(name for name, master in top.master.items() if master == "ring_stop")
    if options.tile not in tiles:
        sys.exit(f"FAIL power-reports: {options.tile} is not a tile of the top")

    out = Path(options.out)
    for level in ("ring_stop", "chobe_ring"):
        (out / level).mkdir(parents=True, exist_ok=True)

    totals = {}
    for load in LOADS:
        powers = read_powers(reports[load])
        tile_groups, tile_units_power, top_groups, all_groups, tile_totals = {}, {}, {}, {}, {}
        unmatched = 0.0
        for name, values in powers.items():
            if "/" in name:
                instance, cell = name.split("/", 1)
                master = tile.master.get(cell)
                if master is None:
                    unmatched += sum(values)
                    continue
                group = group_of(cell, master, tile_clock)
                add(all_groups, group, values)
                add(tile_totals, instance, values)
                if instance == options.tile:
                    add(tile_groups, group, values)
                    add(tile_units_power, units.get(cell, "unattributed"), values)
            else:
                master = top.master.get(name)
                if master is None:
                    unmatched += sum(values)
                    continue
                group = group_of(name, master, top_clock)
                add(top_groups, group, values)
                add(all_groups, group, values)
        # Fillers and taps are listed without power. Any other row must be a
        # cell of the netlists.
        if unmatched > 0.0:
            sys.exit(f"FAIL power-reports: {unmatched:.6f} mW of {reports[load]} is on cells that the netlists lack")

        tile_total = sum(sum(row[1:]) for row in tile_groups.values())
        top_total = sum(sum(row[1:]) for row in top_groups.values())
        all_total = sum(sum(row[1:]) for row in all_groups.values())
        totals[load] = {"ring_stop": tile_total, "chobe_ring": top_total, "all_levels": all_total}

        heading = [f"Power of {{level}} at {load} load, typical corner (TT, 0.7 V, 25 C)",
                   f"Activity: {reports[load]}", options.source,
                   f"Bench run test={BENCH_TESTS[load]}: {verdicts[load]}", ""]

        lines = [line.format(level=f"ring_stop ({options.tile})") for line in heading]
        lines += [f"Total power  {tile_total:.4f} mW", "", "Power by group (mW)"]
        lines += group_lines(tile_groups, tile_total)
        lines += ["", "Power by unit (mW)"]
        lines += table_lines("unit", tile_units_power, [unit for unit, _ in UNITS], tile_total)
        lines += ["", *UNIT_NOTES]
        (out / "ring_stop" / f"power_{load}.rpt").write_text("\n".join(lines) + "\n")

        lines = [line.format(level="chobe_ring") for line in heading]
        lines += [f"Total power, top cells  {top_total:.4f} mW",
                  f"Total power, eight tiles {sum(sum(row[1:]) for row in tile_totals.values()):.4f} mW",
                  f"Total power, all levels {all_total:.4f} mW", "",
                  "Power by group of the top's own cells (mW)"]
        lines += group_lines(top_groups, top_total)
        lines += ["", "Power by group of the top with its tiles (mW)"]
        lines += group_lines(all_groups, all_total)
        lines += ["", "Power by tile (mW)"]
        lines += table_lines("tile", tile_totals, tiles, all_total)
        (out / "chobe_ring" / f"power_{load}.rpt").write_text("\n".join(lines) + "\n")

        if load == "full":
            # Instance powers for the drop analysis. The tile takes the
            # copy with the highest power, and the top each copy's sum.
            hungry = max(tiles, key=lambda name: sum(tile_totals[name][1:]))
            with open(out / "ring_stop" / "ir_power.tsv", "w") as table:
                for name, values in powers.items():
                    if name.startswith(hungry + "/"):
                        table.write(f"{name.split('/', 1)[1]}\t{sum(values) * 1e-3:.6e}\n")
            with open(out / "chobe_ring" / "ir_power.tsv", "w") as table:
                for name, values in powers.items():
                    if "/" not in name and name in top.master:
                        table.write(f"{name}\t{sum(values) * 1e-3:.6e}\n")
                for name in tiles:
                    table.write(f"{name}\t{sum(tile_totals[name][1:]) * 1e-3:.6e}\n")
            print(f"FIGURE ir_tile_copy {hungry}")

    # Ratios against full load
    limits = {"idle": options.idle_max_pct, "quarter": options.quarter_max_pct}
    passed = True
    for level, key, title in (("ring_stop", "ring_stop", f"ring_stop ({options.tile})"),
                              ("chobe_ring", "chobe_ring", "chobe_ring, top cells"),
                              ("chobe_ring", "all_levels", "chobe_ring with its tiles")):
        full = totals["full"][key]
        if full <= 0.0:
            sys.exit(f"FAIL power-reports: no full-load power of {title}")
        rows = [f"Load ratios of {title}", "",
                f"{'load':<10}{'mW':>10}{'of full':>10}{'limit':>8}  verdict", "-" * 48]
        for load in LOADS:
            share = 100.0 * totals[load][key] / full
            print(f"FIGURE power_mw_{key}_{load} {totals[load][key]:.4f}")
            if load in limits:
                verdict = "PASS" if share <= limits[load] else "FAIL"
                if verdict == "FAIL":
                    print(f"FAIL power-reports: {title} at {load} load is {share:.1f}% of full load, over {limits[load]:g}%")
                    passed = False
                rows.append(f"{load:<10}{totals[load][key]:>10.4f}{share:>9.1f}%{limits[load]:>7.0f}%  {verdict}")
                print(f"FIGURE power_{load}_pct_{key} {share:.1f}")
            else:
                rows.append(f"{load:<10}{totals[load][key]:>10.4f}{share:>9.1f}%")
        with open(out / level / "power_ratios.rpt", "a" if key == "all_levels" else "w") as text:
            text.write("\n".join(rows) + "\n\n")

    for load in LOADS:
        if verdicts[load] != "BENCH PASS":
            print(f"FAIL power-reports: bench run test={BENCH_TESTS[load]}: {verdicts[load]}")
            passed = False
    if not passed:
        sys.exit(1)
    print("PASS power-reports")


if __name__ == "__main__":
    main()
