#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_map.py  Picture and figures of one rail's static drop
# ---------------------------------------------------------------

import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

SUPPLY = 0.7
WIDTH_PX = 900
MARGIN = (40, 70, 190, 40)          # top, bottom, right, left in pixels
BACKGROUND = (235, 235, 235)
OUTLINE = (0, 0, 0)
BLOCK = (90, 90, 90)
BUMP = (255, 255, 255)

# Colour ramp from no drop to the worst, blue to red
RAMP = numpy.array([(48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 242, 152),
                    (164, 252, 60), (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3)], float)


def ramp(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(numpy.uint8)


def read_outline(path):
    die, blocks, keepouts, sources = None, [], [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "block":
            blocks.append((words[1], [float(value) for value in words[2:6]]))
        elif words[0] == "keepout":
            keepouts.append([float(value) for value in words[1:5]])
        elif words[0] == "source":
            sources.append((float(words[1]), float(words[2])))
    if die is None:
        sys.exit(f"FAIL ir-maps: {path} has no die outline")
    return die, blocks, keepouts, sources


def read_drops(path, rail_volts):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            drop = abs(rail_volts - float(row["Voltage"]))
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not rows:
        sys.exit(f"FAIL ir-maps: {path} holds no pin voltages")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--corner", default="", help="x0,y0,x1,y1 of a region, as fractions of the die")
    parser.add_argument("--powers", default="", help="instance powers, to give the region's share")
    parser.add_argument("--bumps", default="", help="bump list, whose missing sites are marked")
    parser.add_argument("--bump-pitch", type=float, default=48.0)
    options = parser.parse_args()

    rail_volts = SUPPLY if options.net == "VDD" else 0.0
    die, blocks, keepouts, sources = read_outline(options.outline)
    rows = read_drops(options.voltages, rail_volts)
    block_names = {name for name, _ in blocks}

    # Figures
    worst = max(rows, key=lambda row: row[3])
    mean = sum(row[3] for row in rows) / len(rows)
    tag = f"{options.level}_{options.net}"
    print(f"FIGURE ir_worst_mv_{tag} {worst[3] * 1e3:.3f}")
    print(f"FIGURE ir_worst_pct_{tag} {100.0 * worst[3] / SUPPLY:.3f}")
    print(f"FIGURE ir_mean_mv_{tag} {mean * 1e3:.3f}")
    print(f"FIGURE ir_worst_at_{tag} {worst[1]:.2f},{worst[2]:.2f} {worst[0]}")
    for name, box in blocks:
        drops = [row[3] for row in rows if row[0] == name]
        if drops:
            print(f"FIGURE ir_block_mv_{tag}_{name} {max(drops) * 1e3:.3f}")
    if options.corner:
        fractions = [float(value) for value in options.corner.split(",")]
        x0, x1 = (die[0] + fraction * (die[2] - die[0]) for fraction in fractions[0::2])
        y0, y1 = (die[1] + fraction * (die[3] - die[1]) for fraction in fractions[1::2])
        inside = [row for row in rows if x0 <= row[1] <= x1 and y0 <= row[2] <= y1]
        outside = [row for row in rows if not (x0 <= row[1] <= x1 and y0 <= row[2] <= y1)]
        if options.powers:
            watts = {}
            for line in Path(options.powers).read_text().splitlines():
                name, value = line.split("\t")
                watts[name] = float(value)
            total = sum(watts.values())
            share = sum(watts.get(row[0], 0.0) for row in inside)
            area = (x1 - x0) * (y1 - y0) / ((die[2] - die[0]) * (die[3] - die[1]))
            print(f"FIGURE ir_corner_power_pct_{tag} {100.0 * share / total:.1f} of the power on {100.0 * area:.0f}% of the area")
        for label, part in (("corner", inside), ("rest", outside)):
            if part:
                top = max(part, key=lambda row: row[3])
                print(f"FIGURE ir_{label}_worst_mv_{tag} {top[3] * 1e3:.3f} at {top[1]:.2f},{top[2]:.2f}")
                print(f"FIGURE ir_{label}_mean_mv_{tag} {sum(row[3] for row in part) / len(part) * 1e3:.3f}")

    # Raster of the worst drop in each pixel
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    microns_per_px = die_width / WIDTH_PX
    width, height = WIDTH_PX, int(round(die_height / microns_per_px))
    worst_px = numpy.full((height, width), numpy.nan)

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - die[0]) / microns_per_px)))
        row = min(height - 1, max(0, int((die[3] - y) / microns_per_px)))
        return row, column

    for name, x, y, drop in rows:
        if name in block_names:
            continue
        row, column = pixel(x, y)
        if numpy.isnan(worst_px[row, column]) or drop > worst_px[row, column]:
            worst_px[row, column] = drop

    # Pixels between pins take their neighbours' worst, a few pixels far.
    for _ in range(4):
        empty = numpy.isnan(worst_px)
        if not empty.any():
            break
        padded = numpy.pad(worst_px, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.all(numpy.isnan(around), axis=0), numpy.nan, numpy.nanmax(
            numpy.where(numpy.isnan(around), -1.0, around), axis=0))
        worst_px = numpy.where(empty, filled, worst_px)

    # A tile at the top is drawn at the drop that the solver gives for its pins.
    for name, box in blocks:
        drops = [row[3] for row in rows if row[0] == name]
        row1, column0 = pixel(box[0], box[1])
        row0, column1 = pixel(box[2], box[3])
        worst_px[row0:row1 + 1, column0:column1 + 1] = max(drops) if drops else numpy.nan

    full_scale = worst[3] if worst[3] > 0 else 1e-6
    image = numpy.empty((height, width, 3), numpy.uint8)
    image[:] = BACKGROUND
    known = ~numpy.isnan(worst_px)
    image[known] = ramp(worst_px[known] / full_scale)

    def frame(box, colour, thickness=1):
        row1, column0 = pixel(box[0], box[1])
        row0, column1 = pixel(box[2], box[3])
        for k in range(thickness):
            image[max(0, row0 + k), column0:column1 + 1] = colour
            image[max(0, row1 - k), column0:column1 + 1] = colour
            image[row0:row1 + 1, max(0, column0 + k)] = colour
            image[row0:row1 + 1, min(width - 1, column1 - k)] = colour

    for name, box in blocks:
        frame(box, BLOCK, 2)
    for box in keepouts:
        frame(box, OUTLINE, 2)
    if len(sources) <= 200:
        for x, y in sources:
            row, column = pixel(x, y)
            image[max(0, row - 4):row + 5, column] = BUMP
            image[row, max(0, column - 4):column + 5] = BUMP
    # Sites of the bump grid that the list leaves out lost their bump.
    removed = []
    if options.bumps:
        with open(options.bumps, newline="") as table:
            present = {row["site"] for row in csv.DictReader(table, delimiter="\t")}
        pitch = options.bump_pitch
        for column in range(int(die_width / pitch)):
            for row_index in range(int(die_height / pitch)):
                if f"{column}_{row_index}" not in present:
                    removed.append(((column + 0.5) * pitch, (row_index + 0.5) * pitch))
    for x, y in removed:
        half = 8.0
        frame([x - half, y - half, x + half, y + half], OUTLINE, 2)
    frame(die, OUTLINE, 2)
    row, column = pixel(worst[1], worst[2])
    for k in range(-6, 7):
        image[min(height - 1, max(0, row + k)), min(width - 1, max(0, column + k))] = OUTLINE
        image[min(height - 1, max(0, row + k)), min(width - 1, max(0, column - k))] = OUTLINE

    # Canvas with the colour scale
    top, bottom, right, left = MARGIN
    canvas = numpy.full((height + top + bottom, width + left + right, 3), 255, numpy.uint8)
    canvas[top:top + height, left:left + width] = image
    bar_left = left + width + 20
    bar = ramp(numpy.linspace(1.0, 0.0, height))[:, None, :]
    canvas[top:top + height, bar_left:bar_left + 20] = numpy.repeat(bar, 20, axis=1)

    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        with open(raw, "wb") as ppm:
            ppm.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
            ppm.write(canvas.tobytes())
        labels = []
        for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
            millivolts = full_scale * fraction * 1e3
            y = top + int((1.0 - fraction) * (height - 1)) + 5
            labels += ["-annotate", f"+{bar_left + 26}+{y}",
                       f"{millivolts:.2f} mV  {100.0 * millivolts * 1e-3 / SUPPLY:.2f}%"]
        title = (f"{options.level} {options.net} static drop at {options.scale:g} x full-load power, "
                 f"worst {worst[3] * 1e3:.2f} mV ({100.0 * worst[3] / SUPPLY:.2f}% of 0.7 V) at "
                 f"({worst[1]:.1f}, {worst[2]:.1f}) um")
        legend = ("x marks the worst pin. White crosses: bump feed points. Black squares: sites without a bump. "
                  "Each tile (grey frame) is drawn at its supply pins' drop."
                  if sources and len(sources) <= 200 else
                  "x marks the worst pin. Black frame: keep-out. Fed along the M6 supply pins.")
        labels += ["-pointsize", "15", "-annotate", f"+{left}+{top - 14}", title,
                   "-pointsize", "13", "-annotate", f"+{left}+{top + height + 28}", legend,
                   "-annotate", f"+{left}+{top + height + 50}",
                   f"Die {die_width:.1f} x {die_height:.1f} um, one pixel {microns_per_px:.2f} um."]
        Path(options.image).parent.mkdir(parents=True, exist_ok=True)
        command = ["convert", str(raw), "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
                   *labels, "-dither", "None", "-colors", "64",
                   "-define", "png:exclude-chunk=date,time", f"PNG8:{options.image}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL ir-maps: the picture of {tag} was not written: {result.stderr.strip()}")
    print(f"PASS ir-map {tag}")


if __name__ == "__main__":
    main()
