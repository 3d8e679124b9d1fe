# ---------------------------------------------------------------
# views_compare.py  Timing view arcs against the level's timing
# ---------------------------------------------------------------
import argparse
import json
import re
import sys

from views_tables import ViewError, read_view

CHECK = "check-views-timing"


def nearest(index, value):
    """Position of the index point nearest to value, the lower one on a tie."""
    return min(range(len(index)), key=lambda position: (abs(index[position] - value), position))


def number(text):
    """The larger figure of a value or of a min-max range, or None."""
    values = re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text or "")
    return max(float(value) for value in values) if values else None


# ---------------------------------------------------------------
# Context of each pin
# ---------------------------------------------------------------
def read_context(path):
    """Slews and loads by instance and pin: {instance: {pin: (rise, fall, load)}}."""
    context = {}
    with open(path) as file:
        for number_line, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ViewError(f"{path} line {number_line}: unparsed line {line.strip()!r}")
            instance, pin, direction, rise, fall, load = fields
            context.setdefault(instance, {})[pin] = (number(rise), number(fall), number(load))
    if not context:
        raise ViewError(f"{path} holds no pin")
    return context


def sdc_loads(path):
    """Port loads of a written SDC (set_load -pin_load VALUE [get_ports {NAME}])."""
    loads = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]+)\}|(\S+?))\]", line)
            if match:
                loads[match.group(2) or match.group(3)] = float(match.group(1))
    return loads


# ---------------------------------------------------------------
# Points and passes
# ---------------------------------------------------------------
# An output table's load index counts the pin's own capacitance, which
# the level's timing does not see at its port, so the port is loaded
# with the index less that capacitance.
def external_load(pins, pin, index_load):
    return max(index_load - pins[pin]["capacitance"], 0.0)


def requirements(pins, arcs, context, port_loads):
    """Each arc table at the index point nearest each instance's context."""
    found = {}
    problems = []
    for arc in arcs:
        pin, related = arc["pin"], arc["related"]
        for instance, pins_here in sorted(context.items()):
            here = pins_here.get(pin)
            clock = pins_here.get(related)
            if clock is None or clock[0] is None:
                problems.append(f"{instance}: no slew at the clock pin {related} of {pin}")
                continue
            clock_slew = clock[0]
            values = []
            for axis in arc["axes"]:
                if axis in ("related_pin_transition", "input_net_transition"):
                    values.append(clock_slew)
                elif axis == "constrained_pin_transition":
                    slew = None if here is None else here[0 if arc["edge"] == "rise" else 1]
                    values.append(slew)
                elif axis == "total_output_net_capacitance":
                    if instance in port_loads:
                        load = port_loads[instance].get(pin)
                        values.append(None if load is None else load + pins[pin]["capacitance"])
                    else:
                        values.append(None if here is None else here[2])
                elif axis is None:
                    values.append(0.0)
                else:
                    values.append(None)
                    problems.append(f"{pin}: table axis {axis} is not compared")
            if None in values:
                problems.append(f"{instance}: no context for {arc['kind']} arc of {pin} ({arc['edge']}, {arc['side']})")
                continue
            first = nearest(arc["index_1"], values[0])
            second = nearest(arc["index_2"], values[1]) if arc["axes"][1] else 0
            key = (pin, related, arc["kind"], arc["side"], arc["edge"], first, second)
            entry = found.setdefault(key, {
                "pin": pin, "related": related, "kind": arc["kind"], "side": arc["side"],
                "edge": arc["edge"], "first": first, "second": second,
                "index_1": arc["index_1"][first], "index_2": arc["index_2"][second] if arc["axes"][1] else 0.0,
                "view": arc["values"][first][second], "instances": [], "context": [],
            })
            entry["instances"].append(instance)
            entry["context"].append(values)
    return list(found.values()), sorted(set(problems))


def settings_of(entry, pins):
    """(clock setting, pin setting) that a requirement needs in the level session."""
    clock = (entry["related"], entry["index_1"])
    if entry["kind"] in ("setup", "hold"):
        return clock, ("slew", entry["pin"], entry["edge"], entry["index_2"])
    if entry["kind"] == "clock_output":
        return clock, ("load", entry["pin"], None, external_load(pins, entry["pin"], entry["index_2"]))
    return clock, ("load", entry["pin"], None, external_load(pins, entry["pin"], entry["index_2"]))


def make_passes(entries, pins):
    """First fit of every requirement into passes of compatible settings."""
    passes = []
    order = sorted(range(len(entries)), key=lambda k: (entries[k]["related"], entries[k]["index_1"], entries[k]["pin"]))
    for k in order:
        (clock, clock_slew), (what, pin, edge, value) = settings_of(entries[k], pins)
        slot = (what, pin, edge)
        for number_pass, settings in enumerate(passes):
            if settings["kind"] != what:
                continue
            if settings["clocks"].get(clock, clock_slew) != clock_slew:
                continue
            if settings["pins"].get(slot, value) != value:
                continue
            break
        else:
            number_pass = len(passes)
            passes.append({"kind": what, "clocks": {}, "pins": {}})
            settings = passes[-1]
        settings["clocks"][clock] = clock_slew
        settings["pins"][slot] = value
        entries[k]["pass"] = number_pass
    return passes


def write_passes(path, passes, pins, arcs):
    """Settings of each pass for the level session, one line each."""
    related = {}
    for arc in arcs:
        if arc["kind"] in ("setup", "hold", "clock_output"):
            related.setdefault(arc["pin"], set()).add(arc["related"])
    with open(path, "w") as file:
        for pin in sorted(pins):
            clocks = ",".join(sorted(related.get(pin, ()))) or "-"
            file.write(f"pin\t{pin}\t{pins[pin]['direction']}\t{clocks}\n")
        for number_pass, settings in enumerate(passes):
            file.write(f"pass\t{number_pass}\t{'input' if settings['kind'] == 'slew' else 'output'}\n")
            for clock, slew in sorted(settings["clocks"].items()):
                file.write(f"clock\t{number_pass}\t{clock}\t{slew:.4f}\n")
            slews = {}
            for (what, pin, edge), value in sorted(settings["pins"].items()):
                if what == "slew":
                    slews.setdefault(pin, {})[edge] = value
                else:
                    file.write(f"load\t{number_pass}\t{pin}\t{value:.4f}\n")
            for pin, edges in sorted(slews.items()):
                rise = edges.get("rise", edges.get("fall"))
                fall = edges.get("fall", edges.get("rise"))
                file.write(f"slew\t{number_pass}\t{pin}\t{rise:.4f}\t{fall:.4f}\n")


def command_port_spef(options):
    """The nets of the output ports, to be read again after their loads change."""
    with open(options.spef) as file:
        text = file.read()
    start = text.find("\n*D_NET")
    if start < 0:
        raise ViewError(f"{options.spef} holds no net")
    nets = re.findall(r"\*D_NET .*?\*END\n", text[start + 1:], flags=re.S)
    kept = [net for net in nets if re.search(r"^\*P \S+ O\b", net, flags=re.M)]
    if not kept:
        raise ViewError(f"{options.spef} holds no net of an output port")
    with open(options.out, "w") as file:
        file.write(text[:start + 1] + "\n" + "".join(kept))
    print(f"port parasitics: {len(kept)} of {len(nets)} nets")


def command_points(options):
    cell, pins, arcs = read_view(options.view)
    if cell != options.level:
        raise ViewError(f"{options.view} holds cell {cell}, not {options.level}")
    context = read_context(options.context)
    port_loads = {}
    if options.sdc:
        loads = sdc_loads(options.sdc)
        port_loads = {instance: loads for instance in context}
    entries, problems = requirements(pins, arcs, context, port_loads)
    passes = make_passes(entries, pins)
    write_passes(options.passes, passes, pins, arcs)
    with open(options.points, "w") as file:
        json.dump({"cell": cell, "entries": entries, "problems": problems}, file)
    print(f"points: {len(arcs)} tables of {len(pins)} pins, {len(entries)} points in {len(passes)} passes")
    for problem in problems:
        print(f"FAIL {CHECK} {options.session}: {problem}")


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------
def read_figures(path):
    """Timer figures {(pass, kind, pin, related, edge): ps}, ports and arcs seen."""
    figures = {}
    ports = {}
    seen = set()
    with open(path) as file:
        for number_line, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "figure" and len(fields) == 7:
                value = fields[6]
                figures[(int(fields[1]), fields[2], fields[3], fields[4], fields[5])] = float(value) if value else None
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "seen" and len(fields) == 4:
                seen.add((fields[1], fields[2], fields[3]))
            else:
                raise ViewError(f"{path} line {number_line}: unparsed line {line.strip()!r}")
    return figures, ports, seen


FIGURE_KIND = {
    ("setup", "late"): "setup", ("hold", "late"): "hold",
    ("clock_output", "late"): "arrival_max", ("clock_output", "early"): "arrival_min",
    ("combinational", "late"): "through_max", ("combinational", "early"): "through_min",
}
ARC_NAME = {
    "setup": "setup", "hold": "hold", "arrival_max": "clock to output max",
    "arrival_min": "clock to output min", "through_max": "port to port max", "through_min": "port to port min",
}


def command_compare(options):
    cell, pins, arcs = read_view(options.view)
    with open(options.points) as file:
        points = json.load(file)
    figures, ports, seen = read_figures(options.figures)
    session = options.session
    failures = list(points["problems"])

    # Pins of the view against the ports of the netlist
    for port, direction in sorted(ports.items()):
        if port not in pins:
            failures.append(f"the view has no pin {port}")
        elif pins[port]["direction"] != direction:
            failures.append(f"pin {port} is {pins[port]['direction']} in the view, {direction} in the netlist")
    for pin in sorted(pins):
        if pin not in ports:
            failures.append(f"the view's pin {pin} is no port of the netlist")

    # Arcs that the timer sees and the view lacks
    tables = {(arc["pin"], arc["related"], FIGURE_KIND[(arc["kind"], arc["side"])]) for arc in arcs}
    view_kinds = {(pin, kind) for pin, related, kind in tables}
    for pin, related, kind in sorted(seen):
        if related == "-":
            if not any((pin, kind) == item for item in view_kinds):
                failures.append(f"the view has no {ARC_NAME[kind]} arc at {pin}, which the timer times")
        elif (pin, related, kind) not in tables:
            failures.append(f"the view has no {ARC_NAME[kind]} arc at {pin} from {related}, which the timer times")

    # Each table at each point against the timer
    tolerance = options.tolerance
    worst = None
    outside = []
    compared = 0
    for entry in points["entries"]:
        kind = FIGURE_KIND[(entry["kind"], entry["side"])]
        key = (entry["pass"], kind, entry["pin"], entry["related"], entry["edge"])
        timer = figures.get(key)
        arc = f"{ARC_NAME[kind]} {entry['edge']} at {entry['pin']} from {entry['related']}"
        point = f"({entry['index_1']:g} ps, {entry['index_2']:g} {'fF' if entry['kind'] != 'setup' and entry['kind'] != 'hold' else 'ps'})"
        if timer is None:
            failures.append(f"no timer figure for the {arc} at {point}")
            continue
        compared += 1
        difference = entry["view"] - timer
        record = (abs(difference), difference, arc, point, entry["view"], timer, entry["instances"])
        if worst is None or record[0] > worst[0]:
            worst = record
        if abs(difference) > tolerance:
            outside.append(record)

    if worst is not None:
        print(f"FIGURE views_timing {session} worst {worst[2]} at {worst[3]}: view {worst[4]:.2f} ps,"
              f" timer {worst[5]:.2f} ps, difference {worst[1]:+.2f} ps, tolerance {tolerance:.1f} ps,"
              f" {compared} points")
    outside.sort(reverse=True)
    for record in outside[:options.listed]:
        instances = ",".join(record[6])
        failures.append(f"{record[2]} at {record[3]} differs by {record[1]:+.2f} ps (view {record[4]:.2f} ps,"
                        f" timer {record[5]:.2f} ps), over {tolerance:.1f} ps, context of {instances}")
    if len(outside) > options.listed:
        failures.append(f"{len(outside) - options.listed} further points over {tolerance:.1f} ps")
    if compared == 0:
        failures.append("no arc compared")

    for failure in failures:
        print(f"FAIL {CHECK} {session}: {failure}")
    if failures:
        return 1
    print(f"PASS {CHECK} {session}: {compared} points within {tolerance:.1f} ps of the level's timing")
    return 0


# ---------------------------------------------------------------
# Top on the views against flat timing
# ---------------------------------------------------------------
def read_links(path):
    """Worst slack and pin {(instance, direction, side): (slack, pin)} of one session."""
    links = {}
    with open(path) as file:
        for number_line, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("into", "out") or fields[2] not in ("setup", "hold"):
                raise ViewError(f"{path} line {number_line}: unparsed line {line.strip()!r}")
            instance, direction, side, slack, pin = fields
            links[(instance, direction, side)] = (float(slack) if slack else None, pin)
    if not links:
        raise ViewError(f"{path} holds no link path")
    return links


def command_links(options):
    views = read_links(options.views)
    flat = read_links(options.flat)
    session = options.session
    failures = []
    compared = 0
    worst = None
    for key in sorted(set(views) | set(flat)):
        instance, direction, side = key
        group = f"{instance} {side} paths {'into' if direction == 'into' else 'out of'} the tile"
        if key not in views or key not in flat:
            failures.append(f"{group} are timed in one session only")
            continue
        (view_slack, view_pin), (flat_slack, flat_pin) = views[key], flat[key]
        if view_slack is None or flat_slack is None:
            failures.append(f"{group}: no path found on the {'views' if view_slack is None else 'flat netlist'}")
            continue
        compared += 1
        difference = view_slack - flat_slack
        print(f"FIGURE views_flat {session} {group}: worst slack on the views {view_slack:.2f} ps ({view_pin}),"
              f" flat {flat_slack:.2f} ps ({flat_pin}), {difference:+.2f} ps")
        if abs(difference) > options.tolerance:
            failures.append(f"{group}: worst slack {difference:+.2f} ps from flat, over {options.tolerance:.1f} ps")
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, group)
    if worst is not None:
        print(f"FIGURE views_flat {session} widest: {worst[1]}, {worst[0]:+.2f} ps, tolerance {options.tolerance:.1f} ps")
    if compared == 0:
        failures.append("no link path compared")
    for failure in failures:
        print(f"FAIL {CHECK} {session}: {failure}")
    if failures:
        return 1
    print(f"PASS {CHECK} {session}: worst link slack of every tile within {options.tolerance:.1f} ps of flat")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points")
    points.add_argument("--view", required=True)
    points.add_argument("--level", required=True)
    points.add_argument("--context", required=True)
    points.add_argument("--sdc")
    points.add_argument("--passes", required=True)
    points.add_argument("--points", required=True)
    points.add_argument("--session", required=True)
    port_spef = commands.add_parser("port-spef")
    port_spef.add_argument("--spef", required=True)
    port_spef.add_argument("--out", required=True)
    port_spef.add_argument("--session", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--view", required=True)
    compare.add_argument("--points", required=True)
    compare.add_argument("--figures", required=True)
    compare.add_argument("--tolerance", type=float, required=True)
    compare.add_argument("--listed", type=int, default=20)
    compare.add_argument("--session", required=True)
    links = commands.add_parser("links")
    links.add_argument("--views", required=True)
    links.add_argument("--flat", required=True)
    links.add_argument("--tolerance", type=float, required=True)
    links.add_argument("--session", required=True)
    options = parser.parse_args()
    try:
        if options.command == "points":
            command_points(options)
            return 0
        if options.command == "port-spef":
            command_port_spef(options)
            return 0
        if options.command == "links":
            return command_links(options)
        return command_compare(options)
    except (OSError, ViewError, ValueError, KeyError) as error:
        print(f"FAIL {CHECK} {options.session}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
