# ---------------------------------------------------------------
# move_arc.py  Two setup arcs of the tile's SS view moved 20 ps
# ---------------------------------------------------------------
import re
import sys

# A pin with one clock, and one whose arcs come from two
ARCS = [
    # pin               timing          table              row column original moved
    ("cw_in_flit[12]", "setup_rising", "rise_constraint", 3,  4,     "-13.02", "6.98"),
    ("clu_rst_n",      "setup_rising", "rise_constraint", 3,  2,     "19.73",  "39.73"),
]
RELATED = {"clu_rst_n": "ring_clk"}


def fail(text):
    print(f"move_arc: {text}")
    sys.exit(1)


def move(text, pin_name, timing_type, table, row, column, original, moved_value):
    pin = text.find(f'pin("{pin_name}")')
    if pin < 0:
        fail(f"the view has no pin {pin_name}")
    end = text.find("\n    pin(", pin + 1)
    related = RELATED.get(pin_name)
    group = rf'related_pin : "{related}";\s*' if related else ""
    timing = re.search(rf"{group}timing_type : {timing_type};\s*{table}\(\w+\) \{{\s*values\(", text[pin:end])
    if not timing:
        fail(f"pin {pin_name} has no {table} of {timing_type}")

    # Rows are the quoted strings of the values list, one a line.
    start = pin + timing.end()
    stop = text.index(");", start)
    rows = re.findall(r'"([^"]*)"', text[start:stop])
    values = rows[row].split(",")
    if values[column] != original:
        fail(f"{pin_name} {table} row {row} column {column} holds {values[column]}, not {original}")
    values[column] = moved_value
    old_row = f'"{rows[row]}"'
    new_row = f'"{",".join(values)}"'
    position = text.index(old_row, start)
    print(f"move_arc: {pin_name} {timing_type} {table} [{row}][{column}] {original} -> {moved_value} ps")
    return text[:position] + new_row + text[position + len(old_row):]


source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
moved = text
for arc in ARCS:
    moved = move(moved, *arc)

# Guard: exactly the listed numbers of the file differ, each by 20 ps
before = re.findall(r"[-0-9.]+", text)
after = re.findall(r"[-0-9.]+", moved)
changes = [(a, b) for a, b in zip(before, after) if a != b]
if len(before) != len(after) or sorted(changes) != sorted((arc[5], arc[6]) for arc in ARCS):
    fail(f"the change did not apply to exactly the listed values: {changes[:5]}")
with open(target, "w") as file:
    file.write(moved)
print(f"move_arc: wrote {target}")
