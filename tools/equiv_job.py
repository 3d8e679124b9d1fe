#!/usr/bin/env python3
# ---------------------------------------------------------------
# equiv_job.py  Inputs and job file of one equivalence run
# ---------------------------------------------------------------
import argparse
import re
import shutil
from pathlib import Path


def without_ports(text, top, ports):
    """The netlist with these outputs of the top turned into plain wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"no module {top} in the netlist")
    kept = [name for name in re.split(r"\s*,\s*", match[2].strip()) if name not in ports]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
        if count != 1:
            raise SystemExit(f"the netlist declares output {port} {count} times")
    return text


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    options = parser.parse_args()

    # Inputs, one folder below the job
    inputs = options.work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = options.netlist.read_text()
    (inputs / "netlist.v").write_text(without_ports(netlist, options.top, options.remove) if options.remove else netlist)
    hints = []
    if options.hints and options.hints.is_dir():
        shutil.copytree(options.hints, inputs / "hints", dirs_exist_ok=True)
        hints = ["inputs/hints"]

    # Job
    constants = ", ".join(f"{name}: {value}" for name, value in (word.split("=") for word in options.constants))
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted(hints)}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (options.work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
