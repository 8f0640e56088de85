#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Holds a placed DEF to floorplan and scan targets
# ==============================================================================

import re
import sys

UTILIZATION_BELOW = 3.0
UTILIZATION_ABOVE = 8.0
EDGE_TOLERANCE = 2.0
CLOCK_CORNER = 100.0
CHAIN_SPREAD = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
PASS_THROUGH = re.compile(r"_(buf|inv|dlygate)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"(\w+)\.([\w,]+)\t(.*)", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
            settings[f"{match[1]}.{match[2]}"] = match[3]
    return settings


def setting(settings, key):
    if key not in settings:
        raise CheckError(f"settings: {key} is missing")
    return settings[key]


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Def:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}


def statements(path):
    """Yields (line, words) for each statement, ended by ';' or a section end."""
    words = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words, start = [], None
                else:
                    words.append(word)
            if words and words[0] == "END":
                yield start, words
                words, start = [], None
    if words:
        raise CheckError(f"{path}:{start}: statement not closed by ';'")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError("point expected")
    return int(words[index + 1]), int(words[index + 2])


def parse_component(words, design):
    name, master = words[1], words[2]
    component = {"master": master, "status": "UNPLACED", "at": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"'+' expected, found {words[index]}")
        option = words[index + 1]
        index += 2
        if option in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = option
            component["at"] = point(words, index)
            component["orient"] = words[index + 4]
            index += 5
        elif option == "UNPLACED":
            component["status"] = option
        elif option == "HALO":
            if words[index] == "SOFT":
                index += 1
            component["halo"] = tuple(int(value) for value in words[index:index + 4])
            index += 4
        elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 1
        elif option == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"unknown component option {option}")
    design.components[name] = component


def parse_pin(words, design):
    pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "layers": set(), "at": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"'+' expected, found {words[index]}")
        option = words[index + 1]
        index += 2
        if option == "NET":
            pin["net"] = words[index]
            index += 1
        elif option == "SPECIAL":
            pass
        elif option in ("DIRECTION", "USE"):
            pin[option.lower()] = words[index]
            index += 1
        elif option == "PORT":
            pass
        elif option == "LAYER":
            pin["layers"].add(words[index])
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            point(words, index)
            point(words, index + 4)
            index += 8
        elif option in ("PLACED", "FIXED", "COVER"):
            pin["at"] = point(words, index)
            index += 5
        else:
            raise ValueError(f"unknown pin option {option}")
    design.pins[words[1]] = pin


ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ROUTE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def parse_net(words, design, special):
    name = words[1]
    connections = []
    layers = set()
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:index + 3]))
        index = close + 1

    def route(index):
        while index < len(words) and words[index] != "+":
            if words[index] == "NEW":
                layers.add(words[index + 1])
            index += 1
        return index

    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"'+' expected, found {words[index]}")
        option = words[index + 1]
        index += 2
        if option in ROUTE_WORDS:
            if option == "SHIELD":
                index += 1
            layers.add(words[index])
            index = route(index + 1)
        elif option in ROUTE_OPTIONS:
            index = route(index + 1)
        elif option in ("RECT", "POLYGON"):
            layers.add(words[index])
            index = route(index + 1)
        elif option in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL", "ESTCAP", "VOLTAGE"):
            index += 1
        elif option == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"unknown net option {option}")
    if special:
        design.special_layers[name] = layers
    else:
        design.nets[name] = {"connections": connections, "layers": layers}


SECTIONS = {
    "COMPONENTS": lambda words, design: parse_component(words, design),
    "PINS": lambda words, design: parse_pin(words, design),
    "NETS": lambda words, design: parse_net(words, design, False),
    "SPECIALNETS": lambda words, design: parse_net(words, design, True),
}
PLAIN_SECTIONS = {"VIAS", "BLOCKAGES", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"}
HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY"}


def read_def(path):
    design = Def()
    section = None
    for line, words in statements(path):
        try:
            keyword = words[0]
            if section:
                if keyword == "END":
                    if words[1:] != [section]:
                        raise ValueError(f"END {section} expected")
                    section = None
                elif section in SECTIONS:
                    if keyword != "-":
                        raise ValueError("'-' expected")
                    SECTIONS[section](words, design)
                elif keyword not in ("-", "+") and section != "PROPERTYDEFINITIONS":
                    raise ValueError(f"item of {section} expected")
            elif keyword in SECTIONS or keyword in PLAIN_SECTIONS:
                section = keyword
            elif keyword in HEADERS:
                pass
            elif keyword == "UNITS":
                design.units = int(words[3])
            elif keyword == "DIEAREA":
                design.die = point(words, 1) + point(words, 5)
            elif keyword == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif keyword == "END" and words[1:] == ["DESIGN"]:
                pass
            else:
                raise ValueError(f"unknown statement {keyword}")
        except (ValueError, IndexError) as error:
            raise CheckError(f"{path}:{line}: unparsed statement ({error}): {' '.join(words[:12])}")
    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["at"])
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        print(f"  {text}")


def check_utilization(design, masters, settings, report):
    core = [float(value) for value in setting(settings, "outline.core_box").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if master["class"] in ("BLOCK", "CORE") and not re.search(r"_(fill|decap)_", component["master"]):
            used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    target = float(setting(settings, "outline.utilization"))
    report.note(f"utilization {utilization:.1f} % of {core_area / 1e6:.3f} mm2 (target {target:.0f} %)")
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        report.fail(f"utilization {utilization:.1f} % lies outside {target - UTILIZATION_BELOW:.0f} to {target + UTILIZATION_ABOVE:.0f} %")


def check_macros(design, masters, settings, report):
    units = design.units
    halo = float(setting(settings, "macros.halo"))
    pair_gap = float(setting(settings, "macros.pair_gap"))
    macros = {name: component for name, component in design.components.items()
              if masters[component["master"]]["class"] == "BLOCK"}
    report.note(f"{len(macros)} macros")
    boxes = {}
    for name, macro in sorted(macros.items()):
        if macro["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.fail(f"macro {name} is not placed")
            continue
        boxes[name] = box_of(macro, masters, units)
        orient = macro["orient"]
        if orient not in MACRO_ORIENTATIONS:
            report.fail(f"macro {name} has orientation {orient}, only R0 and MX are allowed")
        expected = "R0"
        match = re.search(r"u_word_(\d+)", name)
        if match and int(match[1]) in (0, 2):
            expected = "MX"
        if MACRO_ORIENTATIONS.get(orient, orient) != expected:
            report.fail(f"macro {name} has orientation {MACRO_ORIENTATIONS.get(orient, orient)}, its pins need {expected}")
        if any(value * 1000 % (5 * units) for value in macro["at"]):
            report.fail(f"macro {name} lies off the 0.005 um grid")
        if macro["halo"] is None or min(macro["halo"]) / units < halo - 1e-6:
            report.fail(f"macro {name} has halo {macro['halo']}, {halo} um on each side expected")

    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(a[0] - b[2], b[0] - a[2])
            gap_y = max(a[1] - b[3], b[1] - a[3])
            gap = max(gap_x, gap_y)
            if gap < pair_gap - 1e-6:
                report.fail(f"macros {first} and {second} have a gap of {gap:.2f} um, {pair_gap} um at least")

    # A mirrored macro and the macro right below it form a back-to-back pair.
    for upper in names:
        if macros[upper]["orient"] != "FS":
            continue
        below = [(boxes[upper][1] - boxes[lower][3], lower) for lower in names
                 if lower != upper and boxes[lower][3] <= boxes[upper][1]
                 and min(boxes[lower][2], boxes[upper][2]) > max(boxes[lower][0], boxes[upper][0])]
        if not below:
            continue
        gap, lower = min(below)
        if macros[lower]["orient"] == "N" and gap > pair_gap + 4.0:
            report.fail(f"back-to-back macros {lower} and {upper} stand {gap:.2f} um apart, {pair_gap} um planned")

    keep_outs = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    intruders = 0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or component["at"] is None:
            continue
        box = box_of(component, masters, units)
        for macro, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    report.fail(f"cell {name} lies in the keep-out of {macro}")
    for row in design.rows:
        site, x, y, count_x, count_y, step_x, step_y = row
        width, height = masters[site]["size"]
        box = (x / units, y / units, (x + (count_x - 1) * step_x) / units + width, y / units + height)
        for macro, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                report.fail(f"a row at y {y / units:.2f} crosses the keep-out of {macro}")
                break
    return boxes


def check_pins(design, boxes, report):
    die = [value / design.units for value in design.die]
    buckets = sorted((box for name, box in boxes.items() if "u_bucket" in name), key=lambda box: box[0])
    counts = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] - {SUPPLY_LAYER}:
                report.fail(f"supply pin {name} lies on {sorted(pin['layers'])}, {SUPPLY_LAYER} expected")
            continue
        if pin["at"] is None:
            report.fail(f"pin {name} is not placed")
            continue
        if pin["layers"] - set(SIGNAL_LAYERS):
            report.fail(f"pin {name} lies on {sorted(pin['layers'])}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        x, y = (value / design.units for value in pin["at"])
        sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(sides, key=sides.get)
        base = name.split("[")[0]
        if base == "clk":
            if side not in ("west", "south") or max(x - die[0], y - die[1]) > CLOCK_CORNER:
                report.fail(f"pin clk at ({x:.1f}, {y:.1f}) is not within {CLOCK_CORNER} um of the southwest corner")
            continue
        expected = "north" if base.startswith("tri_") else "south" if base.startswith("span_") else "west"
        counts[expected] = counts.get(expected, 0) + 1
        if side != expected or sides[side] > EDGE_TOLERANCE:
            report.fail(f"pin {name} lies on the {side} side, the {expected} side expected")
        elif expected == "north" and len(buckets) == 2 and not buckets[0][2] <= x <= buckets[1][0]:
            report.fail(f"pin {name} at x {x:.1f} lies outside the stretch between the bucket memories")
    report.note("pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_layers(design, settings, report):
    if setting(settings, "layers.signal") != f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}":
        report.fail(f"settings: signal layers {setting(settings, 'layers.signal')}, {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} expected")
    top = setting(settings, "layers.route").split("-")[-1]
    if top not in SIGNAL_LAYERS:
        report.fail(f"settings: routing reaches {top}")
    for name, net in design.nets.items():
        if net["layers"] - set(SIGNAL_LAYERS):
            report.fail(f"net {name} is routed on {sorted(net['layers'] - set(SIGNAL_LAYERS))}")
    for name, layers in design.special_layers.items():
        if CHIP_LAYER in layers:
            report.fail(f"supply net {name} uses {CHIP_LAYER}, which belongs to the chip")


def check_scan(design, masters, settings, report):
    twins = setting(settings, "kit.scan_twin").split()
    plain, scan = set(twins[0::2]), set(twins[1::2])
    core_chains = int(setting(settings, "scan.core_chains"))
    other_clocks = setting(settings, "scan.other_clocks").split()
    core_clock = setting(settings, "scan.core_clock")

    flops = {name for name, component in design.components.items() if component["master"] in scan}
    for name, component in design.components.items():
        if component["master"] in plain:
            report.fail(f"flop {name} ({component['master']}) has no scan")

    pins_of = {}
    net_of = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            pins_of.setdefault(net_name, []).append((instance, pin))
            net_of[(instance, pin)] = net_name

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return masters[design.components[instance]["master"]]["pins"].get(pin, "INPUT")

    def loads(net_name):
        return [(instance, pin) for instance, pin in pins_of.get(net_name, []) if direction(instance, pin) == "INPUT"]

    def clock_root(flop):
        net_name = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net_name is None:
                return None
            drivers = [(instance, pin) for instance, pin in pins_of.get(net_name, []) if direction(instance, pin) == "OUTPUT"]
            if not drivers:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            inputs = masters[design.components[instance]["master"]]["pins"]
            net_name = net_of.get((instance, "CLK" if "CLK" in inputs else "A"))
        return None

    # The next flop of a chain, or its port, behind the buffers that repair put in.
    def follow(net_name, port_out):
        queue, visited = [net_name], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in loads(current):
                if instance == "PIN" and pin == port_out:
                    return "end"
                if instance != "PIN" and pin == "SCD" and instance in flops:
                    return instance
            for instance, pin in loads(current):
                if instance != "PIN" and PASS_THROUGH.search(design.components[instance]["master"]):
                    queue.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
        return None

    chains = []
    seen = set()
    count = core_chains + len(other_clocks)
    for index in range(count):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design.pins or port_out not in design.pins:
            report.fail(f"chain {index}: port {port_in} or {port_out} is missing")
            continue
        chain = []
        step = follow(design.pins[port_in]["net"], port_out)
        while step not in ("end", None) and step not in chain and len(chain) <= len(flops):
            chain.append(step)
            step = follow(net_of.get((step, "Q")), port_out)
        if step != "end":
            report.fail(f"chain {index} does not reach {port_out} (after {len(chain)} flops)")
        for flop in chain:
            if flop in seen:
                report.fail(f"flop {flop} lies on two chains")
            seen.add(flop)
        clock = core_clock if index < core_chains else other_clocks[index - core_chains]
        others = sorted({str(clock_root(flop)) for flop in chain} - {clock})
        if others:
            report.fail(f"chain {index} holds flops of {others}, only {clock} expected")
        chains.append(len(chain))
    missing = flops - seen
    if missing:
        report.fail(f"{len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")
    core_lengths = chains[:core_chains]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, CHAIN_SPREAD * max(core_lengths)):
        report.fail(f"core chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")
    report.note(f"{len(flops)} scan flops on {len(chains)} chains: {' '.join(str(length) for length in chains)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(arguments):
    if len(arguments) != 2:
        print("usage: check_floorplan.py PLACED.def STAGE.settings", file=sys.stderr)
        return 2
    def_path, settings_path = arguments
    report = Report()
    try:
        settings = read_settings(settings_path)
        masters = {}
        for lef in [setting(settings, "kit.tech_lef")] + setting(settings, "kit.lefs").split():
            read_lef(lef, masters)
        design = read_def(def_path)
        for name, component in design.components.items():
            if component["master"] not in masters:
                raise CheckError(f"{def_path}: component {name} has unknown master {component['master']}")
        print(f"check_floorplan: {def_path}")
        check_utilization(design, masters, settings, report)
        boxes = check_macros(design, masters, settings, report)
        check_pins(design, boxes, report)
        check_layers(design, settings, report)
        check_scan(design, masters, settings, report)
    except (OSError, CheckError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    for failure in report.failures:
        print(f"check_floorplan: FAIL: {failure}")
    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
