#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py
# Splices routed ECO nets into a DEF, checks the rest
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SECTION_START = re.compile(r"(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;")
INTEGER = re.compile(r"-?\d+")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_VALUES = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "SHIELDNET", "ESTCAP")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(ValueError):
    pass


# ------------------------------------------------------------------------------
# Sections and statements
# ------------------------------------------------------------------------------

def read_sections(path):
    """Statements of each section as {name: (line number, [lines])}."""
    sections = {}
    section = None
    statement = None
    declared = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = SECTION_START.fullmatch(text)
                if match and match[1] in sections:
                    raise DefError(f"{path}:{number}: second {match[1]} section")
                if match:
                    section = match[1]
                    sections[section] = {}
                    declared[section] = int(match[2])
                continue
            if statement is None:
                if text == f"END {section}":
                    section = None
                    continue
                if not text.startswith("- "):
                    raise DefError(f"{path}:{number}: unparsed line in {section}: {text[:80]!r}")
                name = text.split()[1]
                if name in sections[section]:
                    raise DefError(f"{path}:{number}: {section} names {name} twice")
                statement = (number, [])
                sections[section][name] = statement
            statement[1].append(text)
            if text.endswith(";"):
                statement = None
    if section is not None:
        raise DefError(f"{path}: section {section} has no end")
    for name in SECTIONS:
        if name not in sections:
            raise DefError(f"{path}: no {name} section")
        if not sections[name]:
            raise DefError(f"{path}: empty {name} section")
        if len(sections[name]) != declared[name]:
            raise DefError(f"{path}: {name} declares {declared[name]} entries and holds {len(sections[name])}")
    return sections


def tokens_of(statement):
    number, lines = statement
    return [(token, number + offset) for offset, line in enumerate(lines) for token in line.split()]


class Reader:
    def __init__(self, path, statement):
        self.path = path
        self.tokens = tokens_of(statement)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise DefError(f"{self.path}:{self.tokens[-1][1]}: unparsed line, statement ends early")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected")
        self.position += 1
        return token

    def integer(self):
        token = self.take()
        if not INTEGER.fullmatch(token):
            self.fail("number expected", back=1)
        return int(token)

    def fail(self, why, back=0):
        token, number = self.tokens[min(self.position - back, len(self.tokens) - 1)]
        raise DefError(f"{self.path}:{number}: unparsed line, {why} at '{token}'")


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

def read_point(reader, last):
    reader.take("(")
    values = []
    for axis in range(2):
        token = reader.peek()
        if token == "*":
            if last is None:
                reader.fail("'*' in a path's first point")
            reader.take()
            values.append(last[axis])
        else:
            values.append(reader.integer())
    extension = -1
    if reader.peek() != ")":
        extension = reader.integer()
    reader.take(")")
    return (values[0], values[1], extension)


def read_paths(reader, status, wiring):
    """Shapes of a wiring statement as a count of canonical tuples."""
    while True:
        layer = reader.take()
        if layer in ("(", "+", ";", "NEW"):
            reader.fail("layer expected", back=1)
        rule = ""
        if reader.peek() == "TAPER":
            rule = reader.take()
        elif reader.peek() == "TAPERRULE":
            rule = reader.take() + " " + reader.take()
        if reader.peek() == "STYLE":
            reader.take()
            rule += f" STYLE {reader.integer()}"
        last = None
        shapes = 0
        mask = ""
        while reader.peek() not in ("NEW", "+", ";"):
            token = reader.peek()
            if token == "(":
                point = read_point(reader, last)
                if last is not None:
                    wiring[(status, layer, rule, mask, "wire") + tuple(sorted((last, point)))] += 1
                    shapes += 1
                last = point
                mask = ""
            elif token == "MASK":
                reader.take()
                mask = reader.take()
            elif token == "RECT":
                reader.take()
                if last is None:
                    reader.fail("RECT before a point")
                reader.take("(")
                box = tuple(reader.integer() for corner in range(4))
                reader.take(")")
                wiring[(status, layer, rule, mask, "rect", last[:2], box)] += 1
                shapes += 1
                mask = ""
            elif token in ("VIRTUAL", ")", "*") or INTEGER.fullmatch(token):
                reader.fail("unexpected token")
            else:
                via = reader.take()
                if last is None:
                    reader.fail("via before a point", back=1)
                wiring[(status, layer, rule, mask, "via", via, last[:2])] += 1
                shapes += 1
                layer = f"{layer}>{via}"
                mask = ""
        if last is not None and shapes == 0:
            wiring[(status, layer, rule, mask, "point", last)] += 1
        if last is None:
            reader.fail("path without a point")
        if reader.peek() != "NEW":
            return
        reader.take()


def parse_net(path, statement):
    """Connections, attributes and shapes of one net."""
    reader = Reader(path, statement)
    reader.take("-")
    reader.take()
    connections = []
    while reader.peek() == "(":
        reader.take()
        instance = reader.take()
        pin = reader.take()
        if reader.peek() == "+":
            reader.take()
            reader.take("SYNTHESIZED")
        reader.take(")")
        connections.append(f"{instance}/{pin}")
    attributes = []
    wiring = Counter()
    while reader.peek() == "+":
        reader.take()
        key = reader.take()
        if key in WIRING:
            read_paths(reader, key, wiring)
        elif key in NET_VALUES:
            attributes.append(f"{key} {reader.take()}")
        elif key == "PROPERTY":
            attributes.append(f"{key} {reader.take()} {reader.take()}")
        else:
            reader.fail("unknown net keyword", back=1)
    reader.take(";")
    if reader.position != len(reader.tokens):
        reader.fail("text after ';'")
    return {"connections": tuple(sorted(connections)), "attributes": tuple(sorted(attributes)), "wiring": wiring}


def wiring_start(lines):
    """Index of the first line that carries wiring, or None."""
    for index, line in enumerate(lines):
        if line.startswith(tuple(f"+ {key}" for key in WIRING)) or line.startswith("NEW "):
            return index
    return None


# ------------------------------------------------------------------------------
# Components, pins and special nets
# ------------------------------------------------------------------------------

def parse_component(path, statement):
    reader = Reader(path, statement)
    reader.take("-")
    reader.take()
    fields = {"master": reader.take(), "status": "UNPLACED", "location": None, "orientation": None, "other": []}
    while reader.peek() == "+":
        reader.take()
        key = reader.take()
        if key in PLACEMENTS:
            fields["status"] = key
            reader.take("(")
            fields["location"] = (reader.integer(), reader.integer())
            reader.take(")")
            fields["orientation"] = reader.take()
            if fields["orientation"] not in ORIENTATIONS:
                reader.fail("orientation expected", back=1)
        elif key == "UNPLACED":
            fields["status"] = key
        elif key == "HALO":
            soft = [reader.take()] if reader.peek() == "SOFT" else []
            fields["other"].append(" ".join([key] + soft + [str(reader.integer()) for side in range(4)]))
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            fields["other"].append(f"{key} {reader.take()}")
        else:
            reader.fail("unknown component keyword", back=1)
    reader.take(";")
    if reader.position != len(reader.tokens):
        reader.fail("text after ';'")
    fields["other"] = tuple(sorted(fields["other"]))
    return fields


def component_change(before, after):
    changes = []
    for field in ("master", "status", "location", "orientation", "other"):
        if before[field] != after[field]:
            changes.append(f"{field} {before[field]} -> {after[field]}")
    return "; ".join(changes)


def plain(statement):
    return " ".join(" ".join(statement[1]).split())


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError(f"{path}: no changed net listed")
    return names


def resolve(names, nets, path):
    """DEF names of the listed nets; a bare bracket is taken escaped too."""
    resolved = []
    for name in names:
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        if name in nets:
            resolved.append(name)
        elif escaped in nets:
            resolved.append(escaped)
        else:
            raise DefError(f"{path}: changed net {name} is missing")
    return set(resolved)


def splice(patched_path, routed_path, names, final_path):
    patched = read_sections(patched_path)["NETS"]
    routed = read_sections(routed_path)["NETS"]
    changed = resolve(names, patched, patched_path)
    wiring = {}
    for name in sorted(changed):
        before = parse_net(patched_path, patched[name])
        if name not in routed:
            raise DefError(f"{routed_path}: changed net {name} is missing")
        after = parse_net(routed_path, routed[name])
        if not after["wiring"]:
            # A net that the change left with one pin needs no wire.
            if len(before["connections"]) >= 2:
                raise DefError(f"{routed_path}: changed net {name} is not routed")
            if (before["connections"], before["attributes"]) != (after["connections"], after["attributes"]):
                raise DefError(f"{routed_path}: changed net {name} has other connections or attributes than in the patched DEF")
            wiring[name] = []
            continue
        lines = routed[name][1]
        start = wiring_start(lines)
        if start is None or not lines[start].startswith("+ "):
            raise DefError(f"{routed_path}: the wiring of changed net {name} does not start a line of its own")
        if (before["connections"], before["attributes"]) != (after["connections"], after["attributes"]):
            raise DefError(f"{routed_path}: changed net {name} has other connections or attributes than in the patched DEF")
        wiring[name] = lines[start:]
        own = patched[name][1]
        cut = wiring_start(own)
        head = own[:cut] if cut is not None else own[:-1] + [own[-1][:-1].rstrip()]
        spliced = parse_net(final_path, (patched[name][0], head + wiring[name]))
        if spliced != {**before, "wiring": after["wiring"]}:
            raise DefError(f"{routed_path}: changed net {name} does not splice cleanly")

    # The patched DEF line for line, with each changed net's wiring after
    # its own connection lines.
    written = 0
    with open(patched_path) as source, open(final_path, "w") as target:
        inside = False
        pending = None
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
            elif text == "END NETS":
                inside = False
            if inside and pending is None and text.startswith("- ") and text.split()[1] in changed:
                pending = text.split()[1]
                in_wiring = False
            if pending is not None:
                # A released net's own wiring in the patched DEF gives way to
                # the new one.
                if text.startswith(tuple(f"+ {key}" for key in WIRING)) or text.startswith("NEW "):
                    in_wiring = True
                if text.endswith(";"):
                    if not wiring[pending]:
                        if in_wiring:
                            raise DefError(f"{patched_path}: net {pending} keeps wiring but has one pin")
                        target.write(line)
                    else:
                        if not in_wiring:
                            head = line.rstrip("\n").rstrip()
                            target.write(head[:-1].rstrip() + "\n")
                        for part in wiring[pending]:
                            target.write(f"      {part}\n")
                    pending = None
                    written += 1
                    continue
                if in_wiring:
                    continue
            target.write(line)
    if written != len(changed):
        raise DefError(f"{final_path}: {written} of {len(changed)} changed nets written")
    return changed


# ------------------------------------------------------------------------------
# Comparison with the base
# ------------------------------------------------------------------------------

def describe(before, after):
    parts = []
    if before["connections"] != after["connections"]:
        parts.append("connections differ")
    if before["attributes"] != after["attributes"]:
        parts.append(f"attributes {' '.join(before['attributes'])} -> {' '.join(after['attributes'])}")
    if before["wiring"] != after["wiring"]:
        lost = before["wiring"] - after["wiring"]
        gained = after["wiring"] - before["wiring"]
        example = ""
        if lost:
            example = f", first lost {min(lost, key=str)}"
        elif gained:
            example = f", first new {min(gained, key=str)}"
        parts.append(f"wiring differs ({sum(lost.values())} shapes only in the base, {sum(gained.values())} only here{example})")
    return "; ".join(parts)


def compare(final_path, base_path, names, checked=None, renamed=()):
    faults = []
    final = read_sections(final_path)
    base = read_sections(base_path)
    changed = checked if checked is not None else resolve(names, final["NETS"], final_path)

    # Nets, the clock nets first
    before = {name: parse_net(base_path, statement) for name, statement in base["NETS"].items()}
    after = {name: parse_net(final_path, statement) for name, statement in final["NETS"].items()}
    for kind in ("clock", "signal"):
        names_of_kind = [name for name in sorted(before) if name not in changed and name not in renamed
                         and ("USE CLOCK" in before[name]["attributes"]) == (kind == "clock")]
        differences = []
        for name in names_of_kind:
            if name not in after:
                differences.append(f"{kind} net {name}: missing")
            elif after[name] != before[name]:
                differences.append(f"{kind} net {name}: {describe(before[name], after[name])}")
        print(f"{kind + ' nets':<16} {len(names_of_kind):>7} compared {len(differences):>6} differ")
        for line in differences:
            print(f"FAIL {line}")
        faults += differences

    differences = [f"changed net {name}: no wiring" for name in sorted(changed)
                   if not after[name]["wiring"] and len(after[name]["connections"]) >= 2]
    differences += [f"net {name}: not in the base and not listed as changed" for name in sorted(after)
                    if name not in before and name not in changed]
    rewired = [name for name in sorted(changed) if name in before and before[name]["connections"] != after[name]["connections"]]
    print(f"{'changed nets':<16} {len(changed):>7} listed   {len(rewired):>6} with other connections than in the base")
    for name in rewired:
        print(f"     rewired {name}")
    for line in differences:
        print(f"FAIL {line}")
    faults += differences

    # Components
    differences = []
    for name, statement in base["COMPONENTS"].items():
        if name not in final["COMPONENTS"]:
            differences.append(f"component {name}: missing")
            continue
        before = parse_component(base_path, statement)
        after = parse_component(final_path, final["COMPONENTS"][name])
        if before != after:
            differences.append(f"component {name}: {component_change(before, after)}")
    for name in final["COMPONENTS"]:
        if name not in base["COMPONENTS"]:
            parse_component(final_path, final["COMPONENTS"][name])
            differences.append(f"component {name}: not in the base")
    print(f"{'components':<16} {len(base['COMPONENTS']):>7} compared {len(differences):>6} differ")
    for line in differences:
        print(f"FAIL {line}")
    faults += differences

    # Pins and power grid, text for text
    for section in ("PINS", "SPECIALNETS"):
        differences = []
        for name, statement in base[section].items():
            if name not in final[section]:
                differences.append(f"{section.lower()} {name}: missing")
            elif plain(final[section][name]) != plain(statement):
                differences.append(f"{section.lower()} {name}: differs")
        differences += [f"{section.lower()} {name}: not in the base" for name in final[section] if name not in base[section]]
        print(f"{section.lower():<16} {len(base[section]):>7} compared {len(differences):>6} differ")
        for line in differences:
            print(f"FAIL {line}")
        faults += differences
    return faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Splices an ECO's routed nets into the patched DEF and compares the rest with the base.")
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--nets", required=True, help="file of changed nets, one a line")
    parser.add_argument("--final", required=True, help="DEF to write, or to compare alone")
    parser.add_argument("--patched", help="patched DEF, whose changed nets have no wiring")
    parser.add_argument("--routed", help="DEF of the route session")
    parser.add_argument("--renamed", help="file of base nets that the change renamed, old and new name a line")
    arguments = parser.parse_args(argv[1:])
    if (arguments.patched is None) != (arguments.routed is None):
        parser.error("--patched and --routed go together")

    try:
        names = read_names(arguments.nets)
        renamed = {}
        if arguments.renamed:
            for number, line in enumerate(open(arguments.renamed), 1):
                if not line.strip():
                    continue
                words = line.split()
                if len(words) != 2:
                    raise DefError(f"{arguments.renamed}:{number}: unparsed line")
                if words[1] not in names:
                    raise DefError(f"{arguments.renamed}:{number}: {words[1]} is not a changed net")
                renamed[words[0]] = words[1]
        changed = None
        if arguments.patched:
            changed = splice(arguments.patched, arguments.routed, names, arguments.final)
            print(f"spliced {len(changed)} routed nets into {arguments.final}")
        faults = compare(arguments.final, arguments.base, names, changed, set(renamed))
    except (OSError, DefError) as error:
        print(f"FAIL {error}")
        print("ECO SPLICE FAIL")
        return 1
    if faults:
        print(f"ECO SPLICE FAIL: {len(faults)} differences from the base")
        return 1
    print("ECO SPLICE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
