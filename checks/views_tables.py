# ---------------------------------------------------------------
# views_tables.py  Arc tables of a written timing view
# ---------------------------------------------------------------
import re
import sys

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock_output",
    "combinational": "combinational",
}
TABLES = {
    "rise_constraint": "rise", "fall_constraint": "fall",
    "cell_rise": "rise", "cell_fall": "fall",
}


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text)]


def blocks(text, start):
    """Yield (head, body, end) of each brace group at depth one under start."""
    depth = 0
    head = start
    position = start
    while position < len(text):
        character = text[position]
        if character == "{":
            if depth == 0:
                opened = position
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                yield text[head:opened], text[opened + 1:position]
                head = position + 1
            if depth < 0:
                return
        elif character == ";" and depth == 0:
            head = position + 1
        position += 1


def read_view(path):
    """Return the cell name, its pins and every arc table of the view."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    library = re.search(r"library\s*\(\s*\"?([^\")]+)\"?\s*\)\s*{", text)
    if not library:
        raise ViewError(f"{path}: no library group")

    templates = {}
    cell = None
    for head, body in blocks(text, library.end()):
        head = head.strip()
        match = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", head)
        if match:
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
            indexes = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
            templates[match.group(1)] = (variables, indexes)
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", head)
        if match:
            if cell is not None:
                raise ViewError(f"{path}: more than one cell")
            cell = (match.group(1), body)
    if cell is None:
        raise ViewError(f"{path}: no cell group")

    name, body = cell
    pins = {}
    arcs = []
    groups = []
    for head, group_body in blocks(body, 0):
        if re.match(r"\s*bus\s*\(", head):
            groups.extend(blocks(group_body, 0))
        else:
            groups.append((head, group_body))
    for head, pin_body in groups:
        head = head.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", head)
        if not match:
            continue
        pin = match.group(1)
        attributes = dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", pin_body, flags=re.M))
        pins[pin] = {
            "direction": attributes.get("direction", ""),
            "capacitance": float(attributes.get("capacitance", "0")),
            "clock": attributes.get("clock", "") == "true",
        }
        for timing_head, timing_body in blocks(pin_body, 0):
            if not timing_head.strip().startswith("timing"):
                continue
            fields = dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", timing_body, flags=re.M))
            kind_name = fields.get("timing_type", "combinational")
            kind = KINDS.get(kind_name)
            if kind is None:
                continue
            related = fields.get("related_pin", "")
            if not related:
                raise ViewError(f"{path}: pin {pin} has a {kind_name} arc without related_pin")
            side = "early" if "sdf_cond" in fields else "late"
            for table_head, table_body in blocks(timing_body, 0):
                match = re.match(r"(\w+)\s*\(\s*(\w+)\s*\)", table_head.strip())
                if not match or match.group(1) not in TABLES:
                    continue
                variables, indexes = templates.get(match.group(2), (None, None))
                if variables is None:
                    raise ViewError(f"{path}: pin {pin} uses unknown template {match.group(2)}")
                own = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", table_body)}
                indexes = {**indexes, **own}
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, flags=re.S)
                if not values:
                    raise ViewError(f"{path}: pin {pin} has a table without values")
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                axes = [variables.get("variable_1"), variables.get("variable_2")]
                first = indexes.get("index_1", [])
                second = indexes.get("index_2", [0.0]) if axes[1] else [0.0]
                if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
                    raise ViewError(f"{path}: pin {pin} has a table whose size does not match its indexes")
                arcs.append({
                    "pin": pin, "related": related, "kind": kind, "side": side,
                    "edge": TABLES[match.group(1)], "axes": axes,
                    "index_1": first, "index_2": second, "values": rows,
                })
    return name, pins, arcs


if __name__ == "__main__":
    cell, pins, arcs = read_view(sys.argv[1])
    print(cell, len(pins), len(arcs))
    kinds = {}
    for arc in arcs:
        key = (arc["kind"], arc["side"], tuple(arc["axes"]))
        kinds[key] = kinds.get(key, 0) + 1
    for key, count in sorted(kinds.items()):
        print(key, count)
