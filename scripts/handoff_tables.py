#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("gb_*", r"gb_"),
    ("cw_*", r"cw_"),
    ("dec_*", r"dec_"),
    ("trn_*", r"trn_"),
    ("s_axi_*", r"s_axi_"),
    ("axi_clk_out", r"axi_clk_out$"),
    ("clk", r"clk$"),
    ("rst_n", r"rst_n$"),
    ("axi_rst_n", r"axi_rst_n$"),
    ("scan_*", r"scan_"),
    ("test_*", r"test_"),
]
SCAN_GROUPS = {"scan_*", "test_*"}
EDGES = ["north", "east", "south", "west"]

# fields of each row kind of sta.tsv, and which of them are numbers
ROW_FIELDS = {
    "call": (5, 5, []),
    "cell": (3, None, [2]),
    "cell_arc": (6, 6, []),
    "clock": (5, None, [2]),
    "derived": (2, 2, []),
    "diode": (2, 2, []),
    "end": (1, 1, []),
    "loaded": (2, 2, [1]),
    "macro_pin": (2, 2, []),
    "nearest": (2, 2, []),
    "no_view": (2, 2, []),
    "origin": (4, 4, [3]),
    "pad": (3, 3, []),
    "pin_latency": (1, 1, []),
    "port": (6, None, []),
    "reference": (4, 4, [3]),
    "register": (8, 8, [6, 7]),
    "sdc": (3, None, []),
    "sink": (4, 4, [3]),
    "slack": (7, 7, [4]),
    "unannotated": (2, 2, []),
    "warning": (4, 4, []),
    "width": (3, 3, [1]),
    "worst": (3, 3, [2]),
}
SETUP_ROLES = {"setup", "recovery", "output setup", "latch setup", "data setup", "clock gating setup"}
HOLD_ROLES = {"hold", "removal", "output hold", "latch hold", "data hold", "clock gating hold"}
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
               "-source_latency_included"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}


class InputError(Exception):
    pass


def group_of(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    return None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# abstract view

def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    macros = []
    pins = {}
    size = None
    origin = (0.0, 0.0)
    pin = None
    layer = None
    in_port = False
    in_obs = False
    statement = ""
    for line_number, text in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";") and not re.match(r"(MACRO|PIN|PORT|OBS|END)\b", statement):
            continue
        words = statement.rstrip(";").split()
        statement = ""
        keyword = words[0]

        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue

        if pin is None:
            if keyword == "MACRO":
                macros.append(words[1])
            elif keyword == "SIZE" and macros:
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{where}: SIZE not read")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "ORIGIN" and macros:
                origin = (number(words[1], where), number(words[2], where))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "OBS":
                in_obs = True
            continue

        if in_port:
            if keyword == "END":
                in_port = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = words[3:] if words[1] == "MASK" else words[1:]
                points = [number(value, where) for value in values]
                if layer is None or len(points) < 4 or len(points) % 2:
                    raise InputError(f"{where}: {keyword} of pin {pin['name']} not read")
                xs = [value + origin[0] for value in points[0::2]]
                ys = [value + origin[1] for value in points[1::2]]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("CLASS", "WIDTH"):
                pass
            else:
                raise InputError(f"{where}: '{keyword}' in a PORT of pin {pin['name']} is not read")
            continue

        if keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "END":
            if words[1:] != [pin["name"]]:
                raise InputError(f"{where}: END {' '.join(words[1:])} inside pin {pin['name']}")
            pins[pin["name"]] = pin
            pin = None
        elif keyword in ("SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE",
                         "PROPERTY") or keyword.startswith("ANTENNA"):
            pass
        else:
            raise InputError(f"{where}: '{keyword}' in pin {pin['name']} is not read")

    if pin is not None:
        raise InputError(f"{path}: pin {pin['name']} has no END")
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, expected exactly one")
    if size is None:
        raise InputError(f"{path}: macro {macros[0]} has no SIZE")
    return macros[0], size, pins


def edge_of(shape, size, name):
    _, left, bottom, right, top = shape
    width, height = size
    tolerance = 1e-6
    if left < -tolerance or bottom < -tolerance or right > width + tolerance or top > height + tolerance:
        raise InputError(f"pin {name} at ({left}, {bottom}) to ({right}, {top}) is outside the outline "
                         f"{width} x {height}")
    touched = [edge for edge, touches in (
        ("north", abs(top - height) < tolerance),
        ("east", abs(right - width) < tolerance),
        ("south", abs(bottom) < tolerance),
        ("west", abs(left) < tolerance)) if touches]
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(touched)
        raise InputError(f"pin {name} at ({left}, {bottom}) to ({right}, {top}) touches {where} of the outline")
    edge = touched[0]
    along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
    return edge, along


def span_text(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def pin_map(pins, size):
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not signals:
        raise InputError("the abstract has no signal pins")
    if not supplies:
        raise InputError("the abstract has no supply pins")

    rows = {}
    for name, pin in sorted(signals.items()):
        group = group_of(name)
        if group is None:
            raise InputError(f"pin {name} belongs to no interface group")
        if not pin["shapes"]:
            raise InputError(f"pin {name} has no shapes")
        placed = {(shape[0],) + edge_of(shape, size, name) for shape in pin["shapes"]}
        if len({edge for _, edge, _ in placed}) != 1:
            raise InputError(f"pin {name} has shapes on more than one edge")
        layer, edge, along = min(placed)
        row = rows.setdefault((group, edge, layer), {"pins": 0, "directions": {}, "along": []})
        row["pins"] += 1
        direction = (pin["direction"] or "none").lower()
        row["directions"][direction] = row["directions"].get(direction, 0) + 1
        row["along"].append(along)

    order = [label for label, _ in GROUPS]
    mapped = []
    for (group, edge, layer), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]),
                                                                              EDGES.index(item[0][1]), item[0][2])):
        directions = ", ".join(f"{count} {direction}" for direction, count in sorted(row["directions"].items()))
        mapped.append([group, edge, layer, str(row["pins"]), directions,
                       span_text(row["along"])])

    supply_rows = []
    for name, pin in sorted(supplies.items()):
        layers = {}
        for layer, left, bottom, right, top in pin["shapes"]:
            layers.setdefault(layer, set()).add((round(right - left, 3), round(top - bottom, 3)))
        if not layers:
            raise InputError(f"supply pin {name} has no shapes")
        for layer, sizes in sorted(layers.items()):
            count = sum(1 for shape in pin["shapes"] if shape[0] == layer)
            shapes = ", ".join(f"{width:.3f} x {height:.3f}" for width, height in sorted(sizes))
            supply_rows.append([name, pin["use"].lower(), layer, str(count), shapes])
    return signals, mapped, supply_rows


# sign-off timing tables

def parse_objects(fields, where):
    objects = []
    for field in fields:
        for word in field.split():
            kind, _, name = word.partition(":")
            if not name:
                raise InputError(f"{where}: '{word}' is not an object")
            objects.append((kind, name))
    return objects


def read_delay(fields, where):
    value = number(fields[0], where)
    clock = None
    sides = set()
    rest = []
    index = 1
    while index < len(fields):
        field = fields[index]
        if field in DELAY_OPTIONS:
            if index + 1 >= len(fields):
                raise InputError(f"{where}: {field} has no value")
            if field == "-clock":
                clock = fields[index + 1].partition(":")[2] or fields[index + 1]
            index += 2
            continue
        if field in DELAY_FLAGS:
            if field in ("-min", "-max"):
                sides.add(field[1:])
        elif field.startswith("-"):
            raise InputError(f"{where}: option {field} is not read")
        else:
            rest.append(field)
        index += 1
    if clock is None:
        raise InputError(f"{where}: delay without -clock")
    ports = [name for kind, name in parse_objects(rest, where) if kind == "ports"]
    return value, clock, sides or {"min", "max"}, ports


def read_exception(command, fields, where):
    flags = [field for field in fields if field.startswith("-") and field not in ("-from", "-to", "-through")]
    value = next((field for field in fields if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", field)), None)
    ports = set()
    for index, field in enumerate(fields):
        if field in ("-from", "-to", "-through") and index + 1 < len(fields):
            ports |= {name for kind, name in parse_objects([fields[index + 1]], where) if kind == "ports"}
    text = " ".join([command.replace("set_", "")] + ([value] if value else []) + flags)
    hold_only = "-hold" in flags
    setup_only = "-setup" in flags
    return {"text": text, "ports": ports, "false": command == "set_false_path",
            "hold": not setup_only, "setup": not hold_only}


def read_timing(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    facts = {"ports": {}, "delays": {}, "exceptions": [], "setup": {}, "hold": {}, "worst": {},
             "clocks": {}, "references": {}, "origins": {}, "sinks": {}, "unannotated": 0, "warnings": 0,
             "loaded": None}
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise InputError(f"{where}: row after the end row")
            kind = fields[0]
            if kind not in ROW_FIELDS:
                raise InputError(f"{where}: unknown row kind '{kind}'")
            least, most, numeric = ROW_FIELDS[kind]
            if len(fields) < least or (most is not None and len(fields) > most):
                raise InputError(f"{where}: {kind} row with {len(fields)} fields")
            for index in numeric:
                number(fields[index], where)

            if kind == "end":
                ended = True
            elif kind == "port":
                name, direction, tied, constant, clock = fields[1:6]
                if direction not in ("input", "output", "inout", "tristate", "bidirect"):
                    raise InputError(f"{where}: port {name} has direction '{direction}'")
                if {tied, constant, clock} - {"0", "1"}:
                    raise InputError(f"{where}: port {name} flags not read")
                facts["ports"][name] = {"direction": direction, "tied": tied == "1",
                                        "constant": constant == "1" or tied == "1", "clock": clock == "1"}
            elif kind == "slack":
                side, role, flag, slack, endpoint, startpoint = fields[1:7]
                if not (side == "max" and role in SETUP_ROLES or side == "min" and role in HOLD_ROLES):
                    raise InputError(f"{where}: slack check '{side} {role}' not read")
                if flag not in ("0", "1") or (role.startswith("output") and flag != "1"):
                    raise InputError(f"{where}: slack row flag '{flag}' not read")
                value = number(slack, where)
                check = "setup" if side == "max" else "hold"
                facts[check].setdefault(startpoint, []).append(("start", value))
                if flag == "1":
                    facts[check].setdefault(endpoint, []).append(("end", value))
            elif kind == "sdc":
                command = fields[1]
                if command in ("set_input_delay", "set_output_delay"):
                    value, clock, sides, ports = read_delay(fields[2:], where)
                    for port in ports:
                        entry = facts["delays"].setdefault(port, {"clocks": set(), "min": set(), "max": set()})
                        entry["clocks"].add(clock)
                        for item in sides:
                            entry[item].add(value)
                elif command in EXCEPTIONS:
                    facts["exceptions"].append(read_exception(command, fields[2:], where))
            elif kind == "worst":
                if fields[1] not in ("max", "min"):
                    raise InputError(f"{where}: worst row side '{fields[1]}' not read")
                facts["worst"][fields[1]] = float(fields[2])
            elif kind == "clock":
                facts["clocks"][fields[1]] = {"period": float(fields[2]), "master": fields[3],
                                              "sources": fields[4:]}
            elif kind == "reference":
                facts["references"][fields[1]] = float(fields[3])
            elif kind == "origin":
                facts["origins"][fields[1]] = float(fields[3])
            elif kind == "sink":
                total, count = facts["sinks"].get(fields[1], (0.0, 0))
                facts["sinks"][fields[1]] = (total + float(fields[3]), count + 1)
            elif kind == "loaded":
                facts["loaded"] = int(float(fields[1]))
            elif kind == "unannotated":
                facts["unannotated"] += 1
            elif kind == "no_view":
                raise InputError(f"{where}: cell {fields[1]} has no timing view, so its paths are not timed")
            elif kind == "warning":
                facts["warnings"] += 1
    if not ended:
        raise InputError(f"{path}: no end row, so the table is cut short")
    if not facts["ports"]:
        raise InputError(f"{path}: no port rows")
    if not facts["worst"].keys() >= {"max", "min"}:
        raise InputError(f"{path}: no worst slack rows")
    if facts["unannotated"]:
        raise InputError(f"{path}: {facts['unannotated']} nets without parasitics")
    return facts


def values_text(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:.6f}" if low == high else f"{low:.6f} to {high:.6f}"


def share_text(values, clocks, facts):
    periods = {facts["clocks"][clock]["period"] for clock in clocks if clock in facts["clocks"]}
    if not values or len(periods) != 1:
        return ""
    period = periods.pop()
    shares = {round(100 * value / period, 1) for value in values}
    low, high = min(shares), max(shares)
    return f"{low:.1f}%" if low == high else f"{low:.1f}% to {high:.1f}%"


def port_rows(facts, groups, corner, where):
    ports = facts["ports"]
    members = {}
    for name, port in ports.items():
        group = group_of(name)
        if group is None:
            raise InputError(f"{where}: port {name} belongs to no interface group")
        if group not in groups:
            continue
        if port["clock"]:
            if facts["setup"].get(name) or facts["hold"].get(name):
                raise InputError(f"{where}: clock port {name} has data paths")
            continue
        direction = "input" if port["direction"] == "input" else "output"
        members.setdefault((group, direction), []).append(name)
    if not members:
        raise InputError(f"{where}: no ports of {', '.join(sorted(groups))}")

    order = [label for label, _ in GROUPS]
    rows = []
    for (group, direction), names in sorted(members.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        label = f"{group} {'in' if direction == 'input' else 'out'}"
        role = "start" if direction == "input" else "end"
        timed = [name for name in names if not ports[name]["constant"]]
        constant = len(names) - len(timed)
        if not timed:
            raise InputError(f"{where}: {label} has no port that is not constant, so no paths")

        unbudgeted = [name for name in timed if name not in facts["delays"]]
        if unbudgeted:
            raise InputError(f"{where}: {label} ports without an external delay: {', '.join(sorted(unbudgeted)[:4])}")
        clocks = set().union(*(facts["delays"][name]["clocks"] for name in timed))
        maximum = set().union(*(facts["delays"][name]["max"] for name in timed))
        minimum = set().union(*(facts["delays"][name]["min"] for name in timed))

        notes = []
        tied = sum(1 for name in names if ports[name]["tied"])
        if tied:
            notes.append(f"{tied} tied")
        if constant > tied:
            notes.append(f"{constant - tied} constant")
        excepted = {"setup": set(), "hold": set()}
        for exception in facts["exceptions"]:
            covered = exception["ports"] & set(timed)
            if not covered:
                continue
            notes.append(exception["text"])
            if exception["false"]:
                for check in ("setup", "hold"):
                    if exception[check]:
                        excepted[check] |= covered

        cells = []
        for check in ("setup", "hold"):
            slacks = {name: [value for kind, value in facts[check].get(name, []) if kind == role] for name in timed}
            found = [value for values in slacks.values() for value in values]
            with_paths = sum(1 for values in slacks.values() if values)
            if found:
                cells += [f"{min(found):.3f}", f"{with_paths}"]
            elif excepted[check] >= set(timed):
                cells += ["false path", "0"]
            else:
                raise InputError(f"{where}: {label} has no {check} paths")
        rows.append([label, corner, str(len(names)), ", ".join(sorted(clocks)), values_text(maximum),
                     values_text(minimum), share_text(maximum, clocks, facts)] + cells + ["; ".join(notes)])
    return rows


def clock_rows(facts, corner):
    rows = []
    for name, clock in facts["clocks"].items():
        total, count = facts["sinks"].get(name, (0.0, 0))
        mean = f"{total / count:.3f}" if count else ""
        reference = facts["references"].get(name)
        origin = facts["origins"].get(name)
        rows.append([name, corner, f"{clock['period']:.6f}", clock["master"] or "", " ".join(clock["sources"]),
                     str(count) if count else "", mean, "" if reference is None else f"{reference:.3f}",
                     "" if origin is None else f"{origin:.3f}"])
    return rows


# reStructuredText

def table(caption, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {caption}", ""] + ["   " + text if text else "" for text in body] + [""]


def main():
    parser = argparse.ArgumentParser(description="pin map and measured port timing of one revision, as reStructuredText")
    parser.add_argument("--lef", required=True, help="abstract view of the block")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--revision", required=True, help="label of the revision, as in the captions")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    try:
        macro, size, pins = read_lef(arguments.lef)
        signals, mapped, supplies = pin_map(pins, size)

        timing = Path(arguments.signoff) / "timing"
        sections = [("func", {label for label, _ in GROUPS} - SCAN_GROUPS), ("scan", SCAN_GROUPS)]
        port_tables = []
        clocks = []
        worst = []
        for mode, groups in sections:
            rows = []
            for corner in arguments.corners:
                path = timing / mode / corner / "sta.tsv"
                facts = read_timing(path)
                missing = sorted(set(signals) ^ set(facts["ports"]))
                if missing:
                    raise InputError(f"{path}: ports of the abstract and of the timing differ: {', '.join(missing[:4])}")
                rows += port_rows(facts, groups, corner, path)
                clocks += [[mode] + row for row in clock_rows(facts, corner)]
                worst.append([mode, corner, f"{facts['worst']['max']:.3f}", f"{facts['worst']['min']:.3f}",
                              str(facts["loaded"] or ""), str(facts["warnings"])])
            order = [f"{label} {direction}" for label, _ in GROUPS for direction in ("in", "out")]
            rows.sort(key=lambda row: (order.index(row[0]), arguments.corners.index(row[1])))
            port_tables.append((mode, rows))
    except InputError as error:
        sys.exit(f"handoff_tables: {error}")

    revision = arguments.revision
    corners = " and ".join(arguments.corners)
    text = [f".. generated by scripts/handoff_tables.py from {arguments.lef} and "
            f"{timing}/MODE/CORNER/sta.tsv (func and scan at {corners}), revision {revision}", ""]
    text += table(f"Pin map of {macro}, {revision} (outline {size[0]:g} x {size[1]:g} um)",
                  ["interface", "edge", "layer", "pins", "direction", "along the edge (um)"], mapped)
    text += table(f"Supply pins of {macro}, {revision}", ["pin", "use", "layer", "shapes", "shape (um)"], supplies)
    header = ["ports", "corner", "count", "clock", "max delay (ns)", "min delay (ns)", "max share",
              "setup slack (ns)", "setup ports", "hold slack (ns)", "hold ports", "notes"]
    for mode, rows in port_tables:
        text += table(f"Port timing in {mode} mode, {revision}", header, rows)
    text += ["Delays are the external delays of the constraints as read at sign-off, and the share is the",
             "maximum delay over the period of its clock. Input slack is the worst slack of the paths that",
             "start at a port of the row, taken from each endpoint's worst path, so an input path that is",
             "not the worst at its endpoint is not counted. The setup and hold port counts are the ports of",
             "the row that have such a path.", ""]
    text += table(f"Clocks, {revision}", ["mode", "clock", "corner", "period (ns)", "master", "source", "sinks",
                                          "mean arrival (ns)", "reference pin (ns)", "at source (ns)"], clocks)
    text += table(f"Worst slack of all paths, {revision}",
                  ["mode", "corner", "setup (ns)", "hold (ns)", "annotated nets", "warnings"], worst)
    Path(arguments.out).write_text("\n".join(text).rstrip() + "\n")


if __name__ == "__main__":
    main()
