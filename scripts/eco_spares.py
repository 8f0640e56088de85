# ==============================================================================
# eco_spares.py
# ECO patch rebuilt from the spare cell types
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Library, Netlist, exhaustive  # noqa: E402

# An output is proven on every value of its leaves, so it may read at most
# this many inputs of the cone.
LEAVES = 20

MODULE = "eco_cone"
GATE_PREFIX = "eco_s_"
NET_PREFIX = "eco_s_net_"


def fail(message):
    sys.exit(f"eco_spares: {message}")


# ------------------------------------------------------------------------------
# Patch records
# ------------------------------------------------------------------------------


def split_words(line):
    """Tcl words of a record, each as (text, written form)."""
    found = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        if line[position] == "{":
            depth = 0
            while position < len(line):
                if line[position] == "{":
                    depth += 1
                elif line[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                fail(f"unbalanced braces in: {line}")
            position += 1
            found.append((line[start + 1:position - 1], line[start:position]))
        else:
            while position < len(line) and not line[position].isspace():
                position += 1
            found.append((line[start:position], line[start:position]))
    return found


class Record:
    def __init__(self, line):
        self.line = line
        self.words = split_words(line)
        if not self.words:
            fail("empty record")
        self.kind = self.words[0][0]
        if self.kind in ("register", "gate"):
            if len(self.words) != 3:
                fail(f"unread record: {line}")
            self.name, self.master = self.words[1][0], self.words[2][0]
            return
        if self.kind not in ("connect", "rewire", "clock", "reclock"):
            fail(f"unread record kind '{self.kind}': {line}")
        if len(self.words) < 5:
            fail(f"unread record: {line}")
        self.name, self.pin = self.words[1][0], self.words[2][0]
        reference = [text for text, _ in self.words[3:]]
        if reference[0] == "net" and len(reference) == 2:
            self.key = ("net", reference[1])
        elif reference[0] == "nets" and len(reference) == 2:
            self.key = ("nets",) + tuple(text for text, _ in split_words(reference[1]))
        elif reference[0] == "q" and len(reference) == 3:
            self.key = ("q", reference[1], reference[2])
        else:
            fail(f"unread reference: {line}")
        self.reference = " ".join(written for _, written in self.words[3:])

    def head(self):
        return " ".join(written for _, written in self.words[:3])


def read_patch(path):
    records = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                records.append(Record(line.strip()))
    if not records:
        fail(f"no records in {path}")
    return records


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------


class Cone:
    """Logic between named inputs and outputs, each gate by its output net."""

    def __init__(self, library):
        self.library = library
        self.inputs = []
        self.outputs = {}
        self.gates = {}
        self.aliases = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                fail(f"a loop of assigns through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaves(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = self.resolve(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            if current in self.gates:
                stack.extend(self.gates[current][2].values())
            elif current in self.inputs:
                found.add(current)
            elif current not in ("1'b0", "1'b1"):
                fail(f"net {current} has no driver")
        return found

    def value(self, net, patterns, mask, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            target = self.resolve(current)
            if target in ("1'b0", "1'b1"):
                memo[current] = mask if target == "1'b1" else 0
            elif target in patterns:
                memo[current] = patterns[target]
            elif target in self.gates:
                master, pin, inputs = self.gates[target]
                pending = [source for source in inputs.values() if source not in memo]
                if pending:
                    if len(stack) > 4 * len(self.gates) + 4:
                        fail(f"a loop of logic through {target}")
                    stack.extend(pending)
                    continue
                code, constant = self.library.evaluator(master, pin)
                if code is None:
                    memo[current] = mask if constant else 0
                else:
                    env = {input_pin: memo[source] for input_pin, source in inputs.items()}
                    memo[current] = eval(code, {}, {"v": env}) & mask
            else:
                fail(f"net {target} has no driver")
            stack.pop()
        return memo[net]


def output_pin(library, master):
    pins = [pin for pin, direction in library.directions.get(master, {}).items() if direction == "output"]
    if len(pins) != 1:
        fail(f"{master} has {len(pins)} outputs; only cells of one output are taken")
    return pins[0]


class Patch:
    """The patch split into its gates' cone and the records around it."""

    def __init__(self, records, library):
        self.records = records
        self.library = library
        self.registers = {record.name: record.master for record in records if record.kind == "register"}
        self.gates = {}
        for record in records:
            if record.kind != "gate":
                continue
            if record.master not in library.directions:
                fail(f"no Liberty cell {record.master} for {record.name}")
            if record.name in self.gates or record.name in self.registers:
                fail(f"{record.name} is made twice")
            self.gates[record.name] = record.master

        # Pins of the gates, and the register outputs that they may read
        self.gate_pins = {name: {} for name in self.gates}
        self.register_outputs = {}
        self.outside = []
        for record in records:
            if record.kind in ("register", "gate"):
                continue
            if record.name in self.gates:
                if record.kind != "connect":
                    fail(f"a {record.kind} record on gate {record.name}")
                if record.pin in self.gate_pins[record.name]:
                    fail(f"{record.name}/{record.pin} is connected twice")
                self.gate_pins[record.name][record.pin] = record
            elif record.name in self.registers and self.direction(self.registers[record.name], record.pin) == "output":
                if record.key[0] != "net":
                    fail(f"register output {record.name}/{record.pin} is not on a net of the patch")
                self.register_outputs[record.key[1]] = record
            else:
                self.outside.append(record)

        # Cone of the gates
        self.cone = Cone(library)
        self.input_keys = {}
        self.leaf_names = {}
        references = {}
        drivers = {}
        for name, master in self.gates.items():
            pin = output_pin(library, master)
            record = self.gate_pins[name].get(pin)
            if record is None or record.key[0] != "net":
                fail(f"output {name}/{pin} is not on a net of the patch")
            if record.key[1] in drivers or record.key[1] in self.register_outputs:
                fail(f"net {record.key[1]} has two drivers")
            drivers[record.key[1]] = name
        for name, master in self.gates.items():
            pins = {}
            for pin, direction in sorted(library.directions[master].items()):
                if direction != "input":
                    continue
                record = self.gate_pins[name].get(pin)
                if record is None:
                    fail(f"input {name}/{pin} is not connected")
                pins[pin] = self.leaf(record, drivers, references)
            extra = set(self.gate_pins[name]) - set(library.directions[master])
            if extra:
                fail(f"{name} of {master} has no pin {sorted(extra)[0]}")
            pin = output_pin(library, master)
            self.cone.gates[self.gate_pins[name][pin].key[1]] = (master, pin, pins)
        self.references = references

        # Outputs: gate nets that the records outside the cone read
        self.output_of = {}
        for record in self.outside:
            if record.key[0] == "net" and record.key[1] in drivers and record.key[1] not in self.output_of:
                identifier = f"out_{len(self.output_of)}"
                self.output_of[record.key[1]] = identifier
                self.cone.outputs[identifier] = record.key[1]
        for record in self.outside:
            if record.key[0] == "net" and record.key[1] not in drivers and record.key[1] not in self.register_outputs:
                fail(f"net {record.key[1]} of {record.name}/{record.pin} has no driver in the patch")

        used = set()
        for net in self.cone.outputs.values():
            used |= self.driven_gates(net, drivers)
        self.unused = sorted(set(drivers) - used)

    def direction(self, master, pin):
        return self.library.directions.get(master, {}).get(pin.split("[")[0])

    def leaf(self, record, drivers, references):
        """The cone's net for a gate input: a gate's net or an input."""
        if record.key[0] == "net" and record.key[1] in drivers:
            return record.key[1]
        if record.key[0] == "net" and record.key[1] not in self.register_outputs:
            fail(f"net {record.key[1]} of {record.name}/{record.pin} has no driver in the patch")
        if record.key not in self.input_keys:
            identifier = f"in_{len(self.input_keys)}"
            self.input_keys[record.key] = identifier
            self.cone.inputs.append(identifier)
            self.leaf_names[identifier] = self.leaf_name(record)
            references[identifier] = record
        return self.input_keys[record.key]

    def leaf_name(self, record):
        """A name of a cone input that holds across renamed patch nets."""
        if record.key[0] == "net":
            owner = self.register_outputs[record.key[1]]
            return f"register {owner.name} {owner.pin}"
        return " ".join(record.key)

    def term(self, record):
        """What an outside record connects: a net of the cone, or a leaf."""
        if record.key[0] == "net" and record.key[1] in self.cone.gates:
            return ("cone", record.key[1])
        return ("leaf", self.leaf_name(record))

    def term_leaves(self, term):
        if term[0] == "leaf":
            return {term[1]}
        return {self.leaf_names[identifier] for identifier in self.cone.leaves(term[1])}

    def term_value(self, term, patterns, mask):
        if term[0] == "leaf":
            return patterns[term[1]]
        inputs = {identifier: patterns[name] for identifier, name in self.leaf_names.items() if name in patterns}
        return self.cone.value(term[1], inputs, mask, {})

    def driven_gates(self, net, drivers):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found or current not in drivers:
                continue
            found.add(current)
            stack.extend(self.cone.gates[current][2].values())
        return found


# ------------------------------------------------------------------------------
# Module for synthesis
# ------------------------------------------------------------------------------


def expression(library, master, pin, inputs):
    text = library.functions.get(master, {}).get(pin)
    if text is None:
        fail(f"no function for {master}/{pin}")
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    missing = [name for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text) if name not in inputs]
    if missing:
        fail(f"{master}/{pin} reads {missing[0]}, which is no input pin")
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: inputs[match.group(0)], text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def write_module(patch, path):
    cone = patch.cone
    ports = cone.inputs + sorted(cone.outputs, key=lambda name: int(name[4:]))
    with open(path, "w") as out:
        out.write("// Gates of the ECO patch as logic, written by scripts/eco_spares.py\n")
        out.write(f"module {MODULE} ({', '.join(ports)});\n")
        for identifier in cone.inputs:
            out.write(f"  input {identifier}; // {patch.references[identifier].reference}\n")
        for identifier in ports[len(cone.inputs):]:
            out.write(f"  output {identifier}; // net {cone.outputs[identifier]}\n")
        used = set()
        for net in cone.outputs.values():
            used |= patch.driven_gates(net, cone.gates)
        nets = [net for net in cone.gates if net in used]
        for net in nets:
            out.write(f"  wire {net};\n")
        for net in nets:
            master, pin, inputs = cone.gates[net]
            out.write(f"  assign {net} = {expression(patch.library, master, pin, inputs)};\n")
        for identifier in ports[len(cone.inputs):]:
            out.write(f"  assign {identifier} = {cone.outputs[identifier]};\n")
        out.write("endmodule\n")


# ------------------------------------------------------------------------------
# Synthesized cone
# ------------------------------------------------------------------------------


def read_spare(path, library, patch, spares):
    netlist = Netlist(path, library)
    cone = Cone(library)
    cone.inputs = list(patch.cone.inputs)
    expected = set(patch.cone.inputs) | set(patch.cone.outputs)
    found = set(netlist.ports)
    if found != expected:
        odd = sorted(found ^ expected)
        fail(f"{path}: ports differ from the cone's, first {odd[0]}")
    for name in netlist.ports:
        if netlist.ports[name] != ("input" if name in patch.cone.inputs else "output"):
            fail(f"{path}: port {name} changed direction")
    barred = sorted({master for master in netlist.cells.values() if master not in spares})
    if barred:
        count = sum(1 for master in netlist.cells.values() if master in barred)
        fail(f"{path}: {count} cells of types that are no spare, first {barred[0]}")
    for inst, master in netlist.cells.items():
        if netlist.is_state(inst):
            fail(f"{path}: {inst} of {master} holds state in a cone of logic")
        outputs = netlist.outputs(inst)
        if len(outputs) != 1:
            fail(f"{path}: {inst} of {master} drives {len(outputs)} nets")
        pin, net = outputs[0]
        inputs = dict(netlist.inputs(inst))
        needed = {name for name, direction in library.directions[master].items() if direction == "input"}
        if set(inputs) != needed:
            fail(f"{path}: {inst} of {master} leaves pins {sorted(needed - set(inputs))} open")
        cone.gates[net] = (master, pin, inputs)
    for net, (kind, source) in netlist.driver.items():
        if kind == "alias":
            cone.aliases[net] = source
    for identifier in patch.cone.outputs:
        cone.outputs[identifier] = identifier
    return netlist, cone


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------


def prove(original, spare):
    """Every record outside the cones of the spare patch against the same
    record of the original, on every value of the leaves that the two read.
    Returns the leaf count of each record that a cone drives."""
    if [record.line for record in original.records if record.kind == "register"] != \
            [record.line for record in spare.records if record.kind == "register"]:
        fail("the registers differ between the patches")
    if sorted(record.head() for record in original.register_outputs.values()) != \
            sorted(record.head() for record in spare.register_outputs.values()):
        fail("the register outputs differ between the patches")
    if [record.head() for record in original.outside] != [record.head() for record in spare.outside]:
        fail("the records outside the cones differ between the patches")
    counts = {}
    for before, after in zip(original.outside, spare.outside):
        left, right = original.term(before), spare.term(after)
        if left[0] == "leaf" and right[0] == "leaf" and left == right:
            continue
        leaves = original.term_leaves(left) | spare.term_leaves(right)
        if len(leaves) > LEAVES:
            fail(f"{before.head()} reads {len(leaves)} inputs, over the {LEAVES} that can be proven on all values")
        patterns, mask = exhaustive(leaves)
        left_value = original.term_value(left, patterns, mask)
        right_value = spare.term_value(right, patterns, mask)
        if left_value != right_value:
            differ = left_value ^ right_value
            index = (differ & -differ).bit_length() - 1
            values = ", ".join(f"{name} = {(patterns[name] >> index) & 1}" for name in sorted(leaves))
            fail(f"{after.head()} differs from the original patch at {values or 'its constant'}")
        counts[before.head()] = len(leaves)
    return counts


def check_types(patch, spares):
    barred = sorted({master for master in patch.gates.values() if master not in spares})
    if barred:
        count = sum(1 for master in patch.gates.values() if master in barred)
        fail(f"{count} gates of types that are no spare, first {barred[0]}")


# ------------------------------------------------------------------------------
# Spare patch
# ------------------------------------------------------------------------------


def write_patch(patch, netlist, cone, path):
    names = {inst: f"{GATE_PREFIX}{index}" for index, inst in enumerate(netlist.cells)}
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{NET_PREFIX}{len(net_names)}"
        return net_names[net]

    register_nets = {}
    for net, record in patch.register_outputs.items():
        register_nets[net] = new_net(("register", net))

    def reference(net):
        """The record's reference for a net of the spare cone."""
        net = cone.resolve(net)
        if net in ("1'b0", "1'b1"):
            fail(f"a constant {net} reaches a pin without a tie cell")
        if net in cone.inputs:
            record = patch.references[net]
            if record.key[0] == "net":
                return f"net {register_nets[record.key[1]]}"
            return record.reference
        if net not in cone.gates:
            fail(f"net {net} of the spare cone has no driver")
        return f"net {new_net(('gate', net))}"

    lines = []
    for record in patch.records:
        if record.kind == "register":
            lines.append(record.line)
    for inst, master in netlist.cells.items():
        lines.append(f"gate {names[inst]} {master}")
    for net, record in patch.register_outputs.items():
        lines.append(f"{record.head()} net {register_nets[net]}")
    for inst in netlist.cells:
        (pin, net), = netlist.outputs(inst)
        lines.append(f"connect {names[inst]} {pin} net {new_net(('gate', net))}")
        for pin, net in netlist.inputs(inst):
            lines.append(f"connect {names[inst]} {pin} {reference(net)}")
    for record in patch.outside:
        if record.key[0] != "net":
            lines.append(record.line)
        elif record.key[1] in patch.register_outputs:
            lines.append(f"{record.head()} net {register_nets[record.key[1]]}")
        else:
            lines.append(f"{record.head()} {reference(patch.output_of[record.key[1]])}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return names


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("cone", "patch", "check"),
                        help="write the cone module, write the spare patch from its synthesis, or prove a spare patch")
    parser.add_argument("--patch", required=True, help="patch of the ECO cones")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--module", help="the cone as a Verilog module (cone step)")
    parser.add_argument("--netlist", help="the cone synthesized from spare types (patch step)")
    parser.add_argument("--spares", help="spare cell types, space separated")
    parser.add_argument("--out", help="patch of spare types (patch step), or the one to prove (check step)")
    parser.add_argument("--report", help="report of the patch step")
    args = parser.parse_args()

    needed = {"cone": ("module",), "patch": ("netlist", "spares", "out", "report"), "check": ("spares", "out")}
    for option in needed[args.step]:
        if getattr(args, option) is None:
            fail(f"the {args.step} step needs --{option}")

    library = Library(args.liberty)
    patch = Patch(read_patch(args.patch), library)
    if not patch.cone.outputs:
        fail(f"{args.patch}: no gate drives a register or rewired pin")

    if args.step == "cone":
        write_module(patch, args.module)
        print(f"eco_spares: {len(patch.gates)} gates, {len(patch.cone.inputs)} inputs, "
              f"{len(patch.cone.outputs)} outputs, {len(patch.unused)} gates unread")
        return

    spares = set(args.spares.split())
    unknown = sorted(spares - set(library.directions))
    if unknown:
        fail(f"spare type {unknown[0]} is not in the Liberty files")

    if args.step == "check":
        spare = Patch(read_patch(args.out), library)
        check_types(spare, spares)
        proven = prove(patch, spare)
        print(f"eco_spares: {args.out} equals {args.patch} at {len(patch.outside)} records, "
              f"{len(proven)} of them on all values of up to {max(proven.values(), default=0)} inputs")
        return

    netlist, cone = read_spare(args.netlist, library, patch, spares)
    written = args.out + ".new"
    names = write_patch(patch, netlist, cone, written)
    spare = Patch(read_patch(written), library)
    check_types(spare, spares)
    proven = prove(patch, spare)
    os.replace(written, args.out)

    before = Counter(patch.gates.values())
    after = Counter(spare.gates.values())
    with open(args.report, "w") as out:
        out.write(f"{'gates before':<20} {len(patch.gates)}\n")
        out.write(f"{'gates after':<20} {len(spare.gates)}\n")
        out.write(f"{'gates unread':<20} {len(patch.unused)}\n")
        out.write(f"{'cone inputs':<20} {len(patch.cone.inputs)}\n")
        out.write(f"{'cone outputs':<20} {len(patch.cone.outputs)}\n")
        out.write(f"{'records proven':<20} {len(proven)}\n")
        out.write(f"{'most leaves':<20} {max(proven.values(), default=0)}\n\n")
        for master in sorted(set(before) | set(after)):
            out.write(f"type      {master:<20} {before.get(master, 0):>4} {after.get(master, 0):>4}\n")
        out.write("\n")
        for head, count in proven.items():
            out.write(f"proven    {head} on all values of {count} inputs\n")
        for net in patch.unused:
            out.write(f"unread    net {net}\n")
        out.write("\n")
        for inst, master in netlist.cells.items():
            out.write(f"gate      {names[inst]:<12} {master}\n")
    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
