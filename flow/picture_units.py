#!/usr/bin/env python3
# ---------------------------------------------------------------
# picture_units.py  Placement drawing with cells coloured by unit
# ---------------------------------------------------------------

import argparse
import collections
import re

# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------
# Each level lists its units in legend order, as (label, colour, name
# pattern). A cell takes the first unit whose pattern matches its name.
TILE_UNITS = [
    ("cw input register",      "#e31a1c", r"u_cw_lane\.(slot_|u_slot_)"),
    ("cw staging register",    "#fd8d3c", r"u_cw_lane\.(staged_|u_staged_|u_control_)"),
    ("cw output register",     "#800026", r"u_cw_lane\."),
    ("ccw input register",     "#1f78b4", r"u_ccw_lane\.(slot_|u_slot_)"),
    ("ccw staging register",   "#74c0e8", r"u_ccw_lane\.(staged_|u_staged_|u_control_)"),
    ("ccw output register",    "#08306b", r"u_ccw_lane\."),
    ("injection queue 0",      "#1b7837", r"g_injection\[0\]\."),
    ("injection queue 1",      "#5aae61", r"g_injection\[1\]\."),
    ("injection queue 2",      "#a6d96a", r"g_injection\[2\]\."),
    ("injection queue 3",      "#01665e", r"g_injection\[3\]\."),
    ("injection queue 4",      "#80cdc1", r"g_injection\[4\]\."),
    ("best-effort queue",      "#e7298a", r"u_best_effort_queue\."),
    ("ejection buffer",        "#6a3d9a", r"u_ejection_buffer\."),
    ("ejection output queue",  "#c2a5cf", r"u_ejection_output_queue\."),
    ("cw slot table",          "#b35806", r"u_cw_table\."),
    ("ccw slot table",         "#dfc27d", r"u_ccw_table\."),
    ("slot counter",           "#ffff33", r"u_slot_counter\."),
    ("credit registers",       "#f781bf", r"u_credit_registers\."),
    ("configuration decoder",  "#808000", r"u_config_decoder\."),
    ("packet state",           "#00bcd4", r"u_packet_state\."),
    ("fault flags",            "#000000", r"u_fault_flags\."),
    ("cluster input strip",    "#ffc000", r"u_cluster_input\."),
    ("cluster output strip",   "#8c510a", r"u_cluster_output\."),
    ("reset synchronizers",    "#7f7f7f", r"(u_\w*reset\w*_sync\.|ring_reset_n\$|slot_sync_registered\$)"),
]

TOP_UNITS = [
    ("cw link stages",         "#e31a1c", r"u_link_cw\d"),
    ("ccw link stages",        "#1f78b4", r"u_link_ccw\d"),
    ("slot-sync master",       "#ff7f0e", r"u_slot_sync_master\."),
    ("host gateway",           "#6a3d9a", r"u_host_gateway\."),
    ("reset fan-out",          "#33a02c", r"(u_reset_fanout\.|u_ring_reset_sync\.)"),
    ("cluster port strips",    "#b35806", r"strip_buffer_"),
    ("port buffers",           "#e7298a", r"port_buffer_"),
]

# Cells that no unit owns, drawn in greys
SUPPORT = [
    ("clock tree",                 "#4d4d4d", r"clkbuf_|clkload"),
    ("hold, repair, port buffers", "#a8a8a8", r"(eco_)?hold\d|rebuffer|split|fanout|load_slew|wire\d|max_cap|max_length|remap|scan_en_root|scan_clk_buffer|input\d|output\d"),
    ("taps and ties",              "#d0d0d0", r"TAP_|PHY_EDGE"),
]
UNTRACED = ("logic not traced", "#efe3c8", None)

SKIPPED_MASTERS = re.compile(r"(FILLER|DECAP)")
TIE_MASTERS     = re.compile(r"TIE(HI|LO)")
CELL_MASTER     = re.compile(r"_ASAP7_")
SYNTH_NAME      = re.compile(r"_\d+_$")

# ---------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------
def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def def_sections(path):
    sections, name, lines = {}, None, []
    with open(path) as deffile:
        for line in deffile:
            words = line.split(None, 2)
            if not words:
                continue
            if name is None and words[0] in ("DIEAREA", "UNITS"):
                sections[words[0]] = line
            elif name is None and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                name, lines = words[0], []
            elif name and words[0] == "END" and len(words) > 1 and words[1].strip() == name:
                sections[name] = "".join(lines)
                name = None
            elif name:
                lines.append(line)
    return sections


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    sections = def_sections(path)
    scale = float(sections["UNITS"].split()[3])
    numbers = [float(n) / scale for n in re.findall(r"-?\d+", sections["DIEAREA"])]
    die = numbers[:4]

    cells = {}
    for words in statements(sections["COMPONENTS"]):
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
            cells[unescape(words[0])] = (words[1], x, y, words[at + 5])

    nets = []
    for words in statements(sections["NETS"]):
        text = " ".join(words[1:]).split(" + ")[0]
        nets.append([(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)])

    pins = []
    for words in statements(sections["PINS"]):
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            pins.append((words[0], float(words[at + 2]) / scale, float(words[at + 3]) / scale))

    blockages = []
    for words in statements(sections.get("BLOCKAGES", "")):
        numbers = [float(n) / scale for n in re.findall(r"-?\d+", " ".join(words))]
        if words[0] == "PLACEMENT" or (words[0] == "LAYER" and words[1] == "M7"):
            blockages.append(numbers[-4:])
    return die, cells, nets, pins, blockages


def cell_box(master, x, y, orient, sizes):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height

# ---------------------------------------------------------------
# Unit assignment
# ---------------------------------------------------------------
def first_unit(name, table):
    for index, (_, _, pattern) in enumerate(table):
        if re.match(pattern, name):
            return index
    return None


# Unnamed logic takes the unit of the registers that it feeds, nearest
# first, and what feeds no register takes the unit of its drivers.
def trace_logic(cells, nets, outputs, owner, logic, buffers):
    drivers_of, loads_of = collections.defaultdict(list), collections.defaultdict(list)
    for net in nets:
        source = [inst for inst, pin in net if inst in cells and pin in outputs.get(cells[inst][0], ())]
        if len(source) != 1:
            continue
        for inst, pin in net:
            if inst in cells and inst != source[0]:
                drivers_of[inst].append(source[0])
                loads_of[source[0]].append(inst)

    passing = logic | buffers

    def spread(links):
        frontier = set(owner)
        label = dict(owner)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in links.get(name, ()):
                    if other in passing and other not in label:
                        votes[other][label[name]] += 1
            for other, count in votes.items():
                label[other] = max(count.items(), key=lambda item: (item[1], -item[0]))[0]
            frontier = set(votes)
        return label

    backward = spread(drivers_of)
    forward = spread(loads_of)
    return {name: backward.get(name, forward.get(name)) for name in logic}

# ---------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------
def quoted(text):
    return '"' + text.replace('"', "'") + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ring_stop", "chobe_ring"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile-def", help="tile layout, for its keep-out at the top")
    parser.add_argument("--drawing", required=True, help="MVG output")
    parser.add_argument("--table", required=True, help="unit boxes and centroids")
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    sizes, outputs = read_lef(options.lef)
    die, cells, nets, pins, blockages = read_def(options.def_file)
    units = TILE_UNITS if options.level == "ring_stop" else TOP_UNITS
    legend = units + SUPPORT + [UNTRACED]

    # Unit of every drawn cell
    owner, logic, support, blocks = {}, set(), {}, []
    for name, (master, x, y, orient) in cells.items():
        if SKIPPED_MASTERS.match(master):
            continue
        if not CELL_MASTER.search(master):
            blocks.append((name, cell_box(master, x, y, orient, sizes), orient))
            continue
        unit = first_unit(name, units)
        kind = first_unit(name, SUPPORT)
        if unit is not None:
            owner[name] = unit
        elif TIE_MASTERS.match(master):
            support[name] = len(units) + 2
        elif kind is not None:
            support[name] = len(units) + kind
        elif SYNTH_NAME.search(name):
            logic.add(name)
        else:
            support[name] = len(legend) - 1
    traced = trace_logic(cells, nets, outputs, owner, logic, set(support))
    colour_of = dict(support)
    colour_of.update(owner)
    for name, unit in traced.items():
        colour_of[name] = unit if unit is not None else len(legend) - 1

    # Unit boxes and centroids, over all cells and over the named ones
    def summary(names):
        boxes = [cell_box(*cells[name], sizes) for name in names]
        if not boxes:
            return ["-"] * 6
        return ["%.1f" % value for value in (
            min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes),
            sum(b[0] + b[2] for b in boxes) / 2 / len(boxes),
            sum(b[1] + b[3] for b in boxes) / 2 / len(boxes))]

    groups = collections.defaultdict(list)
    for name in owner:
        match = re.match(r"(u_link_c?cw\d|g_injection\[\d\])", name)
        if match:
            groups[match.group(1)].append(name)

    with open(options.table, "w") as table:
        corners = ["x_min", "y_min", "x_max", "y_max", "x_centre", "y_centre"]
        table.write("\t".join(["unit", "cells", "named"] + corners + ["named_" + c for c in corners]) + "\n")
        for index, (label, _, _) in enumerate(legend):
            members = [name for name, unit in colour_of.items() if unit == index]
            named = [name for name in members if name in owner]
            row = [label.replace(" ", "_"), str(len(members)), str(len(named))] + summary(members) + summary(named)
            table.write("\t".join(row) + "\n")
        for group, names in sorted(groups.items()):
            row = [group, str(len(names)), str(len(names))] + ["-"] * 6 + summary(names)
            table.write("\t".join(row) + "\n")
    count = collections.Counter(colour_of.values())

    # Legend beside the tile and below the wider top
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin, line = 48, 21
    if options.level == "ring_stop":
        plot_width = int(options.width * 0.63)
        scale = plot_width / die_width
        plot_height = int(die_height * scale)
        legend_x, legend_y, columns = margin + plot_width + 40, margin, 1
        page_height = max(margin * 2 + plot_height, legend_y + line * (len(legend) + 3))
    else:
        plot_width = options.width - 2 * margin
        scale = plot_width / die_width
        plot_height = int(die_height * scale)
        legend_x, legend_y, columns = margin, margin + plot_height + 44, 3
        page_height = legend_y + line * ((len(legend) + columns - 1) // columns + 2)

    def point(x, y):
        return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale

    out = ["viewbox 0 0 %d %d" % (options.width, page_height),
           "fill white rectangle 0,0 %d,%d" % (options.width, page_height),
           "font DejaVu-Sans", "stroke-antialias 0"]

    # Cells, largest unit first so that small units stay visible. At the
    # top a cell is under a pixel wide, so each is drawn at least two.
    smallest = 1 if options.level == "ring_stop" else 2
    for index in sorted(set(colour_of.values()), key=lambda unit: -count[unit]):
        out.append("fill %s stroke none" % legend[index][1])
        for name, unit in colour_of.items():
            if unit != index:
                continue
            x0, y0, x1, y1 = cell_box(*cells[name], sizes)
            left, top = point(x0, y1)
            right, bottom = point(x1, y0)
            out.append("rectangle %.1f,%.1f %.1f,%.1f" % (left, top, max(right, left + smallest), max(bottom, top + smallest)))

    # Outline, keep-outs and blocks
    left, top = point(die[0], die[3])
    right, bottom = point(die[2], die[1])
    out.append("fill none stroke black stroke-width 1.5 rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom))
    keepouts = list(blockages)
    if options.level == "chobe_ring" and options.tile_def:
        _, _, _, _, tile_blockages = read_def(options.tile_def)
        keepouts = []
        for name, (x0, y0, x1, y1), orient in blocks:
            for bx0, by0, bx1, by1 in tile_blockages:
                xs = (x0 + bx0, x0 + bx1) if orient in ("N", "FS") else (x1 - bx1, x1 - bx0)
                ys = (y0 + by0, y0 + by1) if orient in ("N", "FN") else (y1 - by1, y1 - by0)
                keepouts.append((xs[0], ys[0], xs[1], ys[1]))
    for x0, y0, x1, y1 in keepouts:
        left, top = point(x0, y1)
        right, bottom = point(x1, y0)
        out.append("fill #ffffff stroke #000000 stroke-width 1 rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom))
        out.append("stroke #000000 line %.1f,%.1f %.1f,%.1f line %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom, left, bottom, right, top))
    for name, (x0, y0, x1, y1), orient in blocks:
        left, top = point(x0, y1)
        right, bottom = point(x1, y0)
        out.append("fill none stroke #303030 stroke-width 2 rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom))
        out.append("stroke none fill #303030 font-size 15 text %.1f,%.1f %s" % ((left + right) / 2 - 40, (top + bottom) / 2 + 5, quoted("%s (%s)" % (name, orient))))

    # Link stage names at their register centroids, cw above and ccw
    # below, since a channel holds one stage of each
    if options.level == "chobe_ring":
        stages = collections.defaultdict(list)
        for name in owner:
            match = re.match(r"u_link_(c?cw\d)", name)
            if match:
                stages[match.group(1)].append(cell_box(*cells[name], sizes))
        out.append("stroke none fill black font-size 11 text-undercolor #ffffffc0")
        for stage, boxes in sorted(stages.items()):
            x = sum(b[0] + b[2] for b in boxes) / 2 / len(boxes)
            y = sum(b[1] + b[3] for b in boxes) / 2 / len(boxes)
            px, py = point(x, y)
            shift = -8 if stage.startswith("cw") else 16
            out.append("text %.1f,%.1f %s" % (px - 14, py + shift, quoted(stage)))
        out.append("text-undercolor none")

    # Pins as short marks on the outline
    out.append("fill #000000 stroke none")
    for name, x, y in pins:
        px, py = point(x, y)
        out.append("rectangle %.1f,%.1f %.1f,%.1f" % (px - 1, py - 1, px + 1, py + 1))

    # Axes in microns
    out.append("stroke none fill black font-size 12")
    step = 10 if options.level == "ring_stop" else 50
    for tick in range(0, int(die_width) + 1, step):
        px, py = point(tick, die[1])
        out.append("text %.1f,%.1f %s" % (px - 8, py + 16, quoted(str(tick))))
    for tick in range(0, int(die_height) + 1, step):
        px, py = point(die[0], tick)
        out.append("text %.1f,%.1f %s" % (px - 34, py + 4, quoted(str(tick))))

    # Title and edge names
    title = {"ring_stop": "ring_stop placed and routed, cells coloured by unit (um)",
             "chobe_ring": "chobe_ring placed and routed, top cells coloured by unit, tiles outlined (um)"}[options.level]
    out.append("font-size 17 text %d,%d %s" % (margin, 28, quoted(title)))
    if options.level == "ring_stop":
        out.append("font-size 12 text %d,%d %s" % (margin, margin + plot_height + 34, quoted(
            "west: cw_in, ccw_out   east: cw_out, ccw_in   south: clu_*   north: clock, reset, sync, scan   crossed box: keep-out")))
    else:
        out.append("font-size 12 text %d,%d %s" % (margin, margin + plot_height + 34, quoted(
            "tile cells are not drawn   crossed box: tile keep-out with the top M7 blockage")))

    # Legend
    column_width = (options.width - legend_x) // columns
    for position, (label, colour, _) in enumerate(legend):
        column, row = position % columns, position // columns
        x = legend_x + column * column_width
        y = legend_y + row * line
        out.append("fill %s stroke #000000 stroke-width 0.5 rectangle %d,%d %d,%d" % (colour, x, y, x + 16, y + 14))
        text = "%s (%d)" % (label, count.get(position, 0))
        out.append("stroke none fill black font-size 14 text %d,%d %s" % (x + 24, y + 12, quoted(text)))
    rows = (len(legend) + columns - 1) // columns
    out.append("font-size 12 text %d,%d %s" % (legend_x, legend_y + rows * line + 14, quoted(
        "Unnamed logic is coloured as the registers it feeds.")))

    with open(options.drawing, "w") as drawing:
        drawing.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
