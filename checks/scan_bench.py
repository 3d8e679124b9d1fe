#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_bench.py  Scan shift testbench from a netlist and its chains
# ---------------------------------------------------------------
import argparse
import collections
import re
import sys

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;")
SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s")
HELD_HIGH = ("scan_en", "test_mode")
EXTRA_CYCLES = 256


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if inside and line.startswith("endmodule"):
                break
            match = PORT_LINE.match(line) if inside else None
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports.append((direction, name, width))
    if not ports:
        fail(f"no ports of module {top} in {netlist}")
    return ports


def count_scan_cells(netlists):
    counts = collections.Counter()
    for netlist in netlists:
        module = None
        with open(netlist) as text:
            for line in text:
                if line.startswith("module "):
                    module = line.split()[1].split("(")[0]
                    continue
                if SCAN_CELL.match(line):
                    counts[module] += 1
    return counts


def read_chains(spec):
    path, _, placement = spec.partition("@")
    instance, _, offset = placement.partition(":")
    offset = int(offset or 0)
    lengths = collections.Counter()
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:2] != ["chain", "position"]:
            fail(f"{path} does not start with the chain list header")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unreadable line")
            lengths[int(fields[0]) + offset] += 1
    return instance, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="FILE, or FILE@INSTANCE:BASE for a tile whose chains start at scan_in[BASE]")
    parser.add_argument("--level", required=True)
    parser.add_argument("--shift-clocks", default="scan_clk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist[0], arguments.top)
    widths = {name: width for _, name, width in ports}
    clocks = arguments.shift_clocks.split(",")
    for name in ["scan_in", "scan_out", *clocks, *HELD_HIGH]:
        if name not in widths:
            fail(f"{arguments.top} has no port {name}")
    scan_width = widths["scan_in"]

    # Chains and their lengths
    lengths = {}
    listed_flops = collections.Counter()
    for spec in arguments.chains:
        instance, chains = read_chains(spec)
        for index, length in chains.items():
            if index in lengths:
                fail(f"chain {index} is listed twice")
            if index >= scan_width:
                fail(f"chain {index} has no scan_in bit")
            lengths[index] = length
        listed_flops[instance] += sum(chains.values())
    missing = [index for index in range(scan_width) if index not in lengths]
    if missing:
        fail(f"scan_in bits without a chain: {missing}")

    # Every scan flop of the netlist must lie on a listed chain
    cells = count_scan_cells(arguments.netlist)
    copies = sum(1 for instance in listed_flops if instance)
    tile_flops = sum(count for module, count in cells.items() if module != arguments.top)
    found = cells[arguments.top] + copies * tile_flops
    expected = sum(listed_flops.values())
    if found != expected:
        fail(f"netlist holds {found} scan flops, the chain lists {expected}")

    flops = sum(lengths.values())
    longest = max(lengths.values())
    cycles = longest + EXTRA_CYCLES

    # Testbench
    lines = []
    emit = lines.append
    emit(f"// Shift testbench of {arguments.level}, written by scan_bench.py")
    emit("`timescale 1ns/1ps")
    emit("module scan_shift_tb;")
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        emit(f"  {kind} [{width - 1}:0] {name};")
    emit("")
    emit(f"  int length [{scan_width}];")
    emit("  int errors = 0;")
    emit("  int checked = 0;")
    emit("")
    emit(f"  {arguments.top} dut (")
    emit(",\n".join(f"    .{name} ({name})" for _, name, _ in ports))
    emit("  );")
    emit("")
    emit("  function automatic bit pattern(int chain, int cycle);")
    emit("    int unsigned x = (chain + 1) * 32'h9e3779b1 ^ (cycle + 7) * 32'h85ebca6b;")
    emit("    x ^= x >> 15;")
    emit("    x *= 32'h2c1b3c6d;")
    emit("    x ^= x >> 12;")
    emit("    return x[7];")
    emit("  endfunction")
    emit("")
    emit("  initial begin")
    for direction, name, _ in ports:
        if direction == "input":
            value = "'1" if name in HELD_HIGH else "'0"
            emit(f"    {name} = {value};")
    for index in sorted(lengths):
        emit(f"    length[{index}] = {lengths[index]};")
    emit("")
    emit(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    emit(f"      for (int chain = 0; chain < {scan_width}; chain++) scan_in[chain] = pattern(chain, cycle);")
    emit("      #5;")
    emit("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    emit("      #5;")
    emit("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    emit(f"      for (int chain = 0; chain < {scan_width}; chain++) begin")
    emit("        int source;")
    emit("        bit expected;")
    emit("        source = cycle - length[chain] + 1;")
    emit("        if (source >= 0) begin")
    emit("          expected = pattern(chain, source) ^ length[chain][0];")
    emit("          checked++;")
    emit("          if (scan_out[chain] !== expected) begin")
    emit("            if (errors < 20) $display(\"chain %0d: cycle %0d scan_out %b, expected %b\","
         " chain, cycle, scan_out[chain], expected);")
    emit("            errors++;")
    emit("          end")
    emit("        end")
    emit("      end")
    emit("    end")
    emit("")
    level = arguments.level
    emit(f"    $display(\"FIGURE scan_chains_{level} {len(lengths)}\");")
    emit(f"    $display(\"FIGURE scan_flops_{level} {flops}\");")
    emit(f"    $display(\"FIGURE scan_longest_chain_{level} {longest}\");")
    emit(f"    $display(\"FIGURE scan_bits_checked_{level} %0d\", checked);")
    emit(f"    $display(\"FIGURE scan_mismatches_{level} %0d\", errors);")
    emit(f"    if (errors == 0 && checked > 0) $display(\"PASS check-scan-{level}\");")
    emit(f"    else $display(\"FAIL check-scan-{level}: %0d of %0d bits wrong\", errors, checked);")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")

    with open(arguments.out, "w") as bench:
        bench.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
