# ---------------------------------------------------------------
# move_arc.py  One setup arc of the tile's SS view moved 20 ps
# ---------------------------------------------------------------
import re
import sys

PIN = "cw_in_flit[12]"
TIMING = "setup_rising"
TABLE = "rise_constraint"
ROW = 3
COLUMN = 4
ORIGINAL = "-18.17"
MOVED = "1.83"


def fail(text):
    print(f"move_arc: {text}")
    sys.exit(1)


source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

pin = text.find(f'pin("{PIN}")')
if pin < 0:
    fail(f"{source} has no pin {PIN}")
end = text.find("\n    pin(", pin + 1)
timing = re.search(rf"timing_type : {TIMING};\s*{TABLE}\(\w+\) \{{\s*values\(", text[pin:end])
if not timing:
    fail(f"pin {PIN} has no {TABLE} of {TIMING}")

# Rows are the quoted strings of the values list, one a line.
start = pin + timing.end()
stop = text.index(");", start)
rows = re.findall(r'"([^"]*)"', text[start:stop])
values = rows[ROW].split(",")
if values[COLUMN] != ORIGINAL:
    fail(f"{PIN} {TABLE} row {ROW} column {COLUMN} holds {values[COLUMN]}, not {ORIGINAL}")
values[COLUMN] = MOVED
old_row = f'"{rows[ROW]}"'
new_row = f'"{",".join(values)}"'
position = text.index(old_row, start)
moved = text[:position] + new_row + text[position + len(old_row):]

# Guard: exactly one number of the file differs, by 20 ps
before = re.findall(r"[-0-9.]+", text)
after = re.findall(r"[-0-9.]+", moved)
changes = [(a, b) for a, b in zip(before, after) if a != b]
if len(before) != len(after) or changes != [(ORIGINAL, MOVED)]:
    fail(f"the change did not apply to exactly one value: {changes[:5]}")
with open(target, "w") as file:
    file.write(moved)
print(f"move_arc: {PIN} {TIMING} {TABLE} [{ROW}][{COLUMN}] {ORIGINAL} -> {MOVED} ps in {target}")
