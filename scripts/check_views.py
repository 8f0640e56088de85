#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Read-back of the hand-off views of a revision
# ==============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER   = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
EDGE_UM       = 1.0

# Model arcs against the port timing: 10 ps, or 1 % of the figure
TOLERANCE_NS  = 0.010
TOLERANCE_PCT = 1.0


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def note(self, text):
        print(f"  {text}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"missing {what} {path}: {error.strerror}")


def expected_side(name):
    base = name.split("[")[0]
    if base.startswith("tri_"):
        return "north", "Metal4"
    if base.startswith("span_"):
        return "south", "Metal4"
    return "west", "Metal3"


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

def read_ports(path, top):
    text = read_text(path, "netlist")
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"unparsed netlist {path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module[2], re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"unparsed netlist {path}: module {top} declares no ports")
    return ports


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

def read_lef(path, top):
    text = read_text(path, "LEF")
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"unparsed LEF {path}: no macro {top}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"unparsed LEF {path}: macro {top} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = rectangles(pin.split("PORT", 1)[1] if "PORT" in pin else "")
        if not direction or not shapes:
            raise CheckError(f"unparsed LEF {path}: pin {name} has no direction or no shape")
        pins[name] = {"direction": direction[1], "use": use[1] if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return (float(size[1]), float(size[2])), pins, rectangles(obstruction[1]) if obstruction else []


def rectangles(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def check_lef(lef, ports, report):
    (width, height), pins, obstructions = lef
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            report.fail(f"LEF pin missing for port {name}")
        elif pin["direction"] != directions[direction]:
            report.fail(f"LEF pin {name} is {pin['direction']}, the netlist port is {direction}")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(pins) - set(ports) - set(supplies)):
        report.fail(f"LEF pin {name} has no port in the netlist")
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        report.fail(f"LEF supply pins {sorted(supplies)}, one power and one ground pin expected")

    sides = {}
    for name, pin in sorted(pins.items()):
        layers = {layer for layer, box in pin["shapes"]}
        if name in supplies:
            if layers != {SUPPLY_LAYER}:
                report.fail(f"LEF supply pin {name} lies on {sorted(layers)}, {SUPPLY_LAYER} expected")
            continue
        side, layer = expected_side(name)
        box = pin["shapes"][0][1]
        gaps = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
        if gaps[side] > EDGE_UM:
            report.fail(f"LEF pin {name} lies {gaps[side]:.2f} um from the {side} edge")
        if layers != {layer}:
            report.fail(f"LEF pin {name} lies on {sorted(layers)}, {layer} expected")
        sides[side, layer] = sides.get((side, layer), 0) + 1

    chip = [box for layer, box in obstructions if layer == CHIP_LAYER]
    chip += [box for pin in pins.values() for layer, box in pin["shapes"] if layer == CHIP_LAYER]
    if chip:
        report.fail(f"LEF holds {len(chip)} shapes on {CHIP_LAYER}, first at {chip[0]}")
    supply_boxes = [box for pin in supplies.values() for layer, box in pin["shapes"]]
    loose = [box for layer, box in obstructions if layer == SUPPLY_LAYER and not any(touches(box, other) for other in supply_boxes)]
    if loose:
        report.fail(f"LEF obstructs {SUPPLY_LAYER} away from the supply pins, {len(loose)} shapes, first at {loose[0]}")
    blocked = sorted({layer for layer, box in obstructions})
    if set(SIGNAL_LAYERS) - set(blocked):
        report.fail(f"LEF obstructions lie on {blocked}, {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} expected")

    supply_layers = sorted({layer for pin in supplies.values() for layer, box in pin["shapes"]})
    report.note(f"LEF: {len(pins) - len(supplies)} signal pins for {len(ports)} ports, supplies {sorted(supplies)} on {', '.join(supply_layers)}, "
                f"obstructions on {', '.join(blocked)}, {len(chip)} shapes on {CHIP_LAYER}")
    report.note("LEF pins by side: " + ", ".join(f"{side} {count} on {layer}" for (side, layer), count in sorted(sides.items())))


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"unparsed Liberty {path}: the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while (token := take()) != ")":
            if token != ",":
                values.append(token.strip('"'))
        return values

    def group(kind, names):
        node = Group(kind, names)
        while (token := take()) != "}":
            if token == ";":
                continue
            following = take()
            if following == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(take().strip('"'))
                node.attributes[token] = " ".join(value)
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    node.groups.append(group(token, values))
                else:
                    node.attributes.setdefault(token, []).append(values)
            else:
                raise CheckError(f"unparsed Liberty {path}: {token} {following}")
        return node

    if take() != "library" or take() != "(":
        raise CheckError(f"unparsed Liberty {path}: no library group")
    names = arguments()
    if take() != "{":
        raise CheckError(f"unparsed Liberty {path}: no library group")
    return group("library", names)


class Table:
    def __init__(self, library, node):
        template = library.templates.get(node.names[0]) if node.names else None
        if node.names and node.names[0] != "scalar" and template is None:
            raise CheckError(f"Liberty table template {node.names[0]} is not defined")
        template = template or {}
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.indices = []
        for index in (1, 2):
            values = node.attributes.get(f"index_{index}") or template.get(f"index_{index}")
            if values:
                self.indices.append([float(value) for value in values[0][0].split(",")])
        rows = node.attributes.get("values")
        if not rows:
            raise CheckError(f"Liberty table {node.kind} has no values")
        self.values = [[float(value) for value in row.split(",")] for row in rows[0]]

    def at(self, **point):
        if not self.indices:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables[:len(self.indices)]]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def read_model(path, top):
    library = parse_liberty(path)
    library.templates = {}
    for node in library.find("lu_table_template"):
        entry = {key: value for key, value in node.attributes.items() if key.startswith("variable_")}
        entry.update({key: value for key, value in node.attributes.items() if key.startswith("index_")})
        library.templates[node.names[0]] = entry
    cells = [cell for cell in library.find("cell") if cell.names == [top]]
    if not cells:
        raise CheckError(f"unparsed Liberty {path}: no cell {top}")
    pins = {}
    for node in cells[0].groups:
        members = node.find("pin") if node.kind == "bus" else [node] if node.kind == "pin" else []
        for pin in members:
            pins[pin.names[0]] = pin
    if not pins:
        raise CheckError(f"unparsed Liberty {path}: cell {top} has no pins")

    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {edge: Table(library, timing.find(f"{edge}_constraint")[0]) for edge in ("rise", "fall") if timing.find(f"{edge}_constraint")}
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {edge: Table(library, timing.find(f"cell_{edge}")[0]) for edge in ("rise", "fall") if timing.find(f"cell_{edge}")}
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise CheckError(f"Liberty {path}: pin {name} has an arc of type '{kind}' that the check does not know")
            if not tables:
                raise CheckError(f"Liberty {path}: arc {kind} of pin {name} has no table")
            arcs[name, check, clock] = tables
    return pins, arcs


# ------------------------------------------------------------------------------
# Port timing of the routed database
# ------------------------------------------------------------------------------

def read_port_timing(path):
    text = read_text(path, "port timing")
    rows = {}
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split() != ["port", "check", "clock", "rise_ns", "fall_ns", "load_pf"]:
        raise CheckError(f"unparsed port timing {path}: no header line")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6 or words[1] not in ("setup", "hold", "late", "early", "bound"):
            raise CheckError(f"unparsed port timing {path}: {line.strip()}")
        try:
            values = {edge: None if word == "-" else float(word) for edge, word in zip(("rise", "fall", "load"), words[3:])}
        except ValueError:
            raise CheckError(f"unparsed port timing {path}: {line.strip()}")
        rows[words[0], words[1], words[2]] = values
    return rows


def derates(path):
    text = read_text(path, "SDC")
    factors = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M):
        factors[side] = float(value)
    if set(factors) != {"early", "late"}:
        raise CheckError(f"SDC {path} sets no early and late cell derate")
    return factors


def check_model(corner, model, rows, factors, report):
    pins, arcs = model
    worst = (0.0, None)
    compared = 0
    bounds = {(port, clock) for port, check, clock in rows if check == "bound"}
    for key, timing in sorted(rows.items()):
        port, check, clock = key
        if check == "bound":
            continue
        tables = arcs.get(key)
        if tables is None:
            report.fail(f"{corner}: no {check} arc from {clock} at {port} in the model, the database has one")
            continue
        for edge in ("rise", "fall"):
            own = timing[edge]
            if own is None and edge not in tables:
                continue
            if own is None or edge not in tables:
                report.fail(f"{corner}: {port} {check} {edge} is in {'the model' if own is None else 'the database'} only")
                continue
            if check in ("setup", "hold"):
                value = tables[edge].at(related_pin_transition=0.0, constrained_pin_transition=0.0)
            else:
                # Delay arcs are written without derates, which the chip's
                # timer applies to them as to any cell.
                load = timing["load"]
                if load is None:
                    raise CheckError(f"{corner}: port timing of {port} has no load")
                value = tables[edge].at(input_net_transition=0.0, total_output_net_capacitance=load)
                value *= factors["late" if check == "late" else "early"]
            difference = value - own
            compared += 1
            if abs(difference) > max(TOLERANCE_NS, abs(own) * TOLERANCE_PCT / 100):
                report.fail(f"{corner}: {port} {check} {edge} to {clock}: model {value:.4f} ns, database {own:.4f} ns")
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check} {edge}")
    for port, check, clock in sorted(set(arcs) - set(rows)):
        if (port, clock) not in bounds:
            report.fail(f"{corner}: the model has a {check} arc from {clock} at {port}, the database none")
    report.note(f"{corner}: {compared} arcs compared, worst difference {worst[0] * 1000:+.1f} ps"
                + (f" ({worst[1]})" if worst[1] else "") + f", {len(bounds)} reset inputs bounded by a maximum delay")
    return compared


# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

SDC_COMMANDS = {"create_clock", "set_case_analysis", "set_clock_uncertainty", "set_timing_derate", "set_load",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"}


def check_sdc(path, report):
    text = read_text(path, "SDC")
    commands = [line.split()[0] for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    if "create_clock" not in commands:
        raise CheckError(f"unparsed SDC {path}: no clock")
    if "/opt" in text:
        line = next(line for line in text.splitlines() if "/opt" in line)
        report.fail(f"SDC {Path(path).name} names a path into /opt: {line.strip()}")
    for command in sorted(set(commands) - SDC_COMMANDS):
        report.fail(f"SDC {Path(path).name} holds {command}, which a stand-alone hand-off leaves out")
    if re.search(r"\$|\bsource\b|get_pins|get_cells|get_nets", text):
        report.fail(f"SDC {Path(path).name} holds a variable, a source or an inner object")
    report.note(f"SDC {Path(path).name}: {len(commands)} commands")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"{what} wants CORNER=PATH, not {value}")
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--ports", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--model-sdc")
    args = parser.parse_args()

    report = Report()
    try:
        ports = read_ports(args.netlist, args.top)
        check_lef(read_lef(args.lef, args.top), ports, report)
        models = pairs(args.liberty, "--liberty")
        timings = pairs(args.ports, "--ports")
        if set(models) != set(timings):
            raise CheckError(f"models at {sorted(models)}, port timing at {sorted(timings)}")
        if models:
            if not args.model_sdc:
                raise CheckError("--model-sdc names the constraints of the models")
            factors = derates(args.model_sdc)
            for corner in models:
                check_model(corner, read_model(models[corner], args.top), read_port_timing(timings[corner]), factors, report)
        for path in args.sdc:
            check_sdc(path, report)
    except CheckError as error:
        report.fail(str(error))

    print(f"check_views: {len(report.failures)} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
