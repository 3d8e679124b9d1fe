#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_flop_function.py  Scan flops load SI alone with SE high
# ---------------------------------------------------------------

import argparse
import fnmatch
import gzip
import itertools
import os
import re
import sys

CHECK = "scan-flop-function"


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------
# Liberty groups
# ---------------------------------------------------------------
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def attribute(self, name):
        return self.attributes.get(name, [None])[0]

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="replace")


def parse_liberty(text):
    text = COMMENT.sub(" ", text.replace("\\\n", " "))
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError("the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name == ";":
                continue
            mark = take()
            if mark == ":":
                value = take()
                if peek() == ";":
                    take()
                group.attributes.setdefault(name, []).append(unquote(value))
            elif mark == "(":
                arguments = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(unquote(token))
                if peek() == "{":
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.children.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise LibertyError(f"unexpected '{mark}' after {name}")

    root = Group("file", [])
    while peek() is not None:
        kind = take()
        if take() != "(":
            raise LibertyError(f"no group at {kind}")
        arguments = []
        while (token := take()) != ")":
            if token != ",":
                arguments.append(unquote(token))
        if take() != "{":
            raise LibertyError(f"group {kind} has no body")
        library = Group(kind, arguments)
        body(library)
        root.children.append(library)
    return root


# ---------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------
# Liberty binds inversion first, then XOR, then AND, then OR. Two
# operands side by side with no operator are an AND.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'*&+|^()]))")


def tokenize_expression(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read '{text[position:].strip()}' in \"{text}\"")
        name, constant, operator = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        else:
            tokens.append(("operator", operator))
        position = match.end()
    return tokens


def parse_expression(text):
    tokens = tokenize_expression(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def advance():
        nonlocal position
        position += 1

    def starts_operand():
        kind, value = peek()
        return kind in ("name", "constant") or value in ("!", "(")

    def disjunction():
        node = conjunction()
        while peek()[1] in ("+", "|"):
            advance()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while True:
            if peek()[1] in ("*", "&"):
                advance()
            elif not starts_operand():
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = unary()
        while peek()[1] == "^":
            advance()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek()[1] == "!":
            advance()
            return ("not", unary())
        node = primary()
        while peek()[1] == "'":
            advance()
            node = ("not", node)
        return node

    def primary():
        kind, value = peek()
        if kind == "name":
            advance()
            return ("name", value)
        if kind == "constant":
            advance()
            return ("constant", value)
        if value == "(":
            advance()
            node = disjunction()
            if peek()[1] != ")":
                raise LibertyError(f"unbalanced parentheses in \"{text}\"")
            advance()
            return node
        found = "the end" if kind is None else f"'{value}'"
        raise LibertyError(f"operand expected before {found} in \"{text}\"")

    if not tokens:
        raise LibertyError("empty function")
    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f"cannot read past '{tokens[position][1]}' in \"{text}\"")
    return tree


def names_of(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(names_of(branch) for branch in tree[1:]))


def evaluate(tree, values):
    operation = tree[0]
    if operation == "name":
        return values[tree[1]]
    if operation == "constant":
        return tree[1]
    if operation == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if operation == "and":
        return left & right
    if operation == "or":
        return left | right
    return left ^ right


def assignments(names, fixed):
    free = sorted(set(names) - set(fixed))
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, bits))
        yield values


def function_of_scan_input(rows):
    if all(value == scan_input for scan_input, value in rows):
        return "SI"
    if all(value == 1 - scan_input for scan_input, value in rows):
        return "!SI"
    return None


# ---------------------------------------------------------------
# One cell
# ---------------------------------------------------------------
def read_function(owner, text, known):
    if text is None:
        raise LibertyError(f"{owner} has no function")
    tree = parse_expression(text)
    unknown = sorted(names_of(tree) - known)
    if unknown:
        raise LibertyError(f"{owner} \"{text}\" names {', '.join(unknown)}, which the cell does not have")
    return tree


def hold_fact(pins):
    groups = [timing for timing in pins["D"].groups("timing") if timing.attribute("timing_type") == "hold_rising"]
    if not groups:
        return "D has no hold_rising group"
    gated = 0
    open_in_shift = 0
    for timing in groups:
        when = timing.attribute("when")
        if when is None:
            open_in_shift += 1
            continue
        tree = read_function("when of a D hold_rising group", when, set(pins))
        if "SE" in names_of(tree):
            gated += 1
        if any(evaluate(tree, values) for values in assignments(names_of(tree), {"SE": 1})):
            open_in_shift += 1
    bare = sum(1 for timing in groups if timing.attribute("when") is None and timing.attribute("sdf_cond") is None)
    noun = "group" if len(groups) == 1 else "groups"
    return (f"D has {len(groups)} hold_rising {noun}, {gated} with a when on SE, "
            f"{bare} with no when or sdf_cond, {open_in_shift} still checked with SE=1")


def prove_cell(cell):
    pins = {pin.arguments[0]: pin for pin in cell.groups("pin") if pin.arguments}
    for required in ("D", "SE", "SI"):
        if required not in pins:
            raise LibertyError(f"no pin {required}")
    inputs = {name for name, pin in pins.items() if pin.attribute("direction") == "input"}

    flops = cell.groups("ff")
    if len(flops) != 1:
        raise LibertyError(f"{len(flops)} ff groups, one expected")
    flop = flops[0]
    if len(flop.arguments) != 2:
        raise LibertyError(f"ff group has {len(flop.arguments)} state names, two expected")
    state, inverse = flop.arguments
    if flop.attribute("next_state") is None:
        raise LibertyError("ff group has no next_state")
    if flop.attribute("clocked_on") is None:
        raise LibertyError("ff group has no clocked_on")
    known = inputs | {state, inverse}
    next_state = read_function("next_state", flop.attribute("next_state"), known)
    clock = read_function("clocked_on", flop.attribute("clocked_on"), inputs)
    if names_of(clock) & {"D", "SE", "SI"}:
        raise LibertyError(f"clocked_on \"{flop.attribute('clocked_on')}\" names a data pin")

    outputs = {}
    for name, pin in sorted(pins.items()):
        if pin.attribute("direction") == "output":
            outputs[name] = read_function(f"pin {name}", pin.attribute("function"), known)
    if not outputs:
        raise LibertyError("no output pin")

    # Shift, D must not matter
    names = names_of(next_state) | {"D", "SE", "SI"}
    for values in assignments(names - {"D"}, {"SE": 1}):
        low = evaluate(next_state, dict(values, D=0))
        high = evaluate(next_state, dict(values, D=1))
        if low != high:
            setting = " ".join(f"{name}={values[name]}" for name in sorted(values))
            raise LibertyError(f"next state depends on D with SE=1 (at {setting})")
    loaded = [(values["SI"], evaluate(next_state, values)) for values in assignments(names, {"SE": 1})]
    shift_state = function_of_scan_input(loaded)
    if shift_state is None:
        raise LibertyError("next state with SE=1 is neither SI nor !SI")

    # Capture, D must matter
    if all(evaluate(next_state, dict(values, D=0)) == evaluate(next_state, dict(values, D=1))
           for values in assignments(names - {"D"}, {"SE": 0})):
        raise LibertyError("next state ignores D with SE=0 as well, so the proof says nothing")

    # Outputs after a shift edge
    shown = []
    for name, function in outputs.items():
        rows = []
        for values in assignments(names | names_of(function), {"SE": 1}):
            after = evaluate(next_state, values)
            values.update({state: after, inverse: 1 - after})
            rows.append((values["SI"], evaluate(function, values)))
        form = function_of_scan_input(rows)
        if form is None:
            raise LibertyError(f"pin {name} after a clock edge with SE=1 is neither SI nor !SI")
        shown.append(f"{name} = {form}")

    clock_text = flop.attribute("clocked_on")
    shift_fact = f"clocked on {clock_text}, with SE=1 the edge loads {state} = {shift_state}, so {', '.join(shown)}"
    return shift_fact, hold_fact(pins)


# ---------------------------------------------------------------
# Every file
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--cells", default="SDFH*")
    arguments = parser.parse_args()

    proven = 0
    failed = False
    for path in arguments.libs:
        label = os.path.basename(path)
        try:
            root = parse_liberty(read_text(path))
        except (OSError, LibertyError, RecursionError) as error:
            print(f"FAIL {CHECK} {label}: cannot read the library ({error})")
            failed = True
            continue

        cells = [cell for library in root.children for cell in library.groups("cell")
                 if cell.arguments and fnmatch.fnmatchcase(cell.arguments[0], arguments.cells)]
        if not cells:
            print(f"FAIL {CHECK} {label}: no cell matches {arguments.cells}")
            failed = True
            continue

        for cell in cells:
            name = cell.arguments[0]
            try:
                shift_fact, hold = prove_cell(cell)
            except LibertyError as error:
                print(f"FAIL {CHECK} {label} {name}: {error}")
                failed = True
                continue
            print(f"NOTE {CHECK} {label} {name}: {shift_fact}")
            print(f"NOTE {CHECK} {label} {name}: {hold}")
            print(f"PASS {CHECK} {label} {name}: next state ignores D with SE=1 (depends on D with SE=0)")
            proven += 1

    print(f"FIGURE scan_flop_cells_proven {proven}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
