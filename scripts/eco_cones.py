# ==============================================================================
# eco_cones.py
# Functional patch of a routed netlist from the ECO synthesis
# ==============================================================================

import argparse
import hashlib
import heapq
import re
import sys
from collections import defaultdict

# Random patterns per net. A net that is 1 (or 0) in fewer than RARE of them
# is never taken as equal to another by its patterns alone, because rare
# values, such as the hit of a wide compare, say little.
PATTERNS = 16384
RARE = 256
MASK = (1 << PATTERNS) - 1

# Prefix of the nets and cells of the patch in the model of the routed
# netlist.
MODEL = "patch:"

# Patterns compared first, in the search for a signal
FIRST = (1 << 512) - 1

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self.read(path)
        if not self.directions:
            sys.exit("eco_cones: no cells in the Liberty files")

    def read(self, path):
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    self.directions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None and match.group(1) in ("input", "output", "inout"):
                    self.directions[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    self.functions.setdefault(cell, {}).setdefault(pin, match.group(1))
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or "clock_gating_integrated_cell" in line:
                    self.sequential.add(cell)

    def evaluator(self, cell, pin):
        """A Python expression over the input pins, for patterns as integers."""
        text = self.functions.get(cell, {}).get(pin)
        if text is None:
            sys.exit(f"eco_cones: no function for {cell}/{pin}")
        text = text.strip()
        if text in ("0", "1"):
            return None, int(text)
        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        return compile(expression, f"{cell}/{pin}", "eval"), None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        depth = 0
        statement = []
        for token in TOKEN.findall(text):
            statement.append(token)
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                self.statement(statement)
                statement = []
        if not self.cells:
            sys.exit(f"eco_cones: no cells in {path}")

    def statement(self, tokens):
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens or tokens[0] == "module":
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
        elif tokens[0] == "assign":
            self.assignment(tokens)
        else:
            self.instance(tokens)

    def declaration(self, tokens):
        kind, rest = tokens[0], tokens[1:-1]
        bus = None
        if rest and rest[0] == "[":
            bus = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (unescape(token) for token in rest if token != ","):
            if bus is not None:
                self.widths[name] = bus
            if kind == "wire":
                continue
            for bit in self.bits(name):
                self.ports[bit] = kind
                if kind == "input":
                    self.driver[bit] = ("port", bit)

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.widths:
                return [name]
            msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens, position):
        """Bits of one connection, most significant first, and the next token."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)], position + 1
        name = unescape(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                return self.bits(name, int(tokens[position + 1]), int(tokens[position + 3])), position + 5
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        return self.bits(name), position

    # The routed netlist ties equal output bits together by assign.
    def assignment(self, tokens):
        equal = tokens.index("=")
        left, _ = self.expression(tokens, 1)
        right, _ = self.expression(tokens, equal + 1)
        if len(left) != len(right):
            sys.exit(f"eco_cones: {self.path}: assign of unequal widths")
        for target, source in zip(left, right):
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))

    def instance(self, tokens):
        master, name = tokens[0], unescape(tokens[1])
        if master not in self.library.directions:
            sys.exit(f"eco_cones: {self.path}: no Liberty cell {master} for {name}")
        self.cells[name] = master
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                position += 4
                continue
            bits, position = self.expression(tokens, position + 3)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.pins[name] = pins
        for pin, net in pins.items():
            direction = self.direction(name, pin)
            if direction == "output":
                self.driver[net] = (name, pin)
            elif direction == "input":
                self.loads[net].append((name, pin))

    def direction(self, inst, pin):
        return self.library.directions[self.cells[inst]].get(pin.split("[")[0])

    def is_state(self, inst):
        master = self.cells[inst]
        return master in self.library.sequential or not self.library.functions.get(master)

    def inputs(self, inst):
        return [(pin, net) for pin, net in sorted(self.pins[inst].items()) if self.direction(inst, pin) == "input"]

    def outputs(self, inst):
        return [(pin, net) for pin, net in sorted(self.pins[inst].items()) if self.direction(inst, pin) == "output"]

    def add_cell(self, name, master, pins):
        self.cells[name] = master
        self.pins[name] = dict(pins)
        for pin, net in pins.items():
            if self.direction(name, pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def rewire(self, inst, pin, net):
        old = self.pins[inst].get(pin)
        if old is not None:
            self.loads[old].remove((inst, pin))
        self.pins[inst][pin] = net
        self.loads[net].append((inst, pin))


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------


def leaf(name):
    """The same random patterns for a port or state output in both netlists."""
    seed = hashlib.sha256(name.encode()).digest()
    value = int.from_bytes(hashlib.shake_256(seed).digest(PATTERNS // 8), "little")
    return value & MASK


def simulate(netlist):
    """Patterns of every net, from ports, constants and state outputs."""
    values = {"1'b0": 0, "1'b1": MASK}
    compiled = {}
    for net, (inst, pin) in netlist.driver.items():
        if inst == "alias":
            continue
        if inst == "port":
            values[net] = leaf("port:" + pin)
        elif netlist.is_state(inst):
            complement = pin.endswith("_N")
            value = leaf(f"state:{inst}:{pin[:-2] if complement else pin}")
            values[net] = value ^ MASK if complement else value

    def value_of(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = leaf("undriven:" + current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "alias":
                if pin not in values:
                    stack.append(pin)
                    continue
                values[current] = values[pin]
                stack.pop()
                continue
            inputs = netlist.inputs(inst)
            pending = [source for _, source in inputs if source not in values]
            if pending:
                if len(stack) > len(netlist.driver):
                    sys.exit(f"eco_cones: {netlist.path}: a loop of logic through {inst}")
                stack.extend(pending)
                continue
            master = netlist.cells[inst]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = netlist.library.evaluator(master, pin)
            code, constant = compiled[key]
            if code is None:
                values[current] = MASK if constant else 0
            else:
                env = {p: values[source] for p, source in inputs}
                values[current] = eval(code, {}, {"v": env}) & MASK
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        value_of(net)
    for inst in netlist.cells:
        for _, net in netlist.inputs(inst):
            value_of(net)
    return values


class Evaluator:
    """Patterns of a netlist kept up to date under edits, with trial runs of
    forced pins that change nothing."""

    def __init__(self, netlist, values, clock_pins):
        self.netlist = netlist
        self.values = values
        self.clock_pins = clock_pins
        self.compiled = {}
        self.levels = {}
        self.reaches = {}

    def combinational(self, inst):
        return inst in self.netlist.cells and not self.netlist.is_state(inst)

    def level(self, inst):
        stack = [inst]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            pending = []
            deepest = 0
            for _, net in self.netlist.inputs(current):
                driver = self.netlist.driver.get(net)
                while driver and driver[0] == "alias":
                    driver = self.netlist.driver.get(driver[1])
                if driver is None or not self.combinational(driver[0]):
                    continue
                if driver[0] not in self.levels:
                    pending.append(driver[0])
                else:
                    deepest = max(deepest, self.levels[driver[0]])
            if pending:
                if len(stack) > len(self.netlist.cells):
                    sys.exit(f"eco_cones: a loop of logic through {current}")
                stack.extend(pending)
                continue
            self.levels[current] = deepest + 1
            stack.pop()
        return self.levels[inst]

    def evaluate(self, inst, pin, env):
        key = (self.netlist.cells[inst], pin)
        if key not in self.compiled:
            self.compiled[key] = self.netlist.library.evaluator(*key)
        code, constant = self.compiled[key]
        if code is None:
            return MASK if constant else 0
        return eval(code, {}, {"v": env}) & MASK

    def endpoints_of(self, net):
        """State inputs and output ports that a net reaches directly."""
        found = []
        if self.netlist.ports.get(net) == "output":
            found.append(("port", net))
        for inst, pin in self.netlist.loads.get(net, []):
            if inst == "alias":
                found.extend(self.endpoints_of(pin))
            elif not self.combinational(inst) and pin not in self.clock_pins:
                found.append((inst, pin))
        return found

    def run(self, overrides, commit=False, starts=()):
        """Forces pins to values and follows the changes to the state inputs
        and ports. Returns the changed nets and the reached endpoints."""
        changed = {}
        reached = {}
        heap = []
        for inst, pin in overrides:
            if self.combinational(inst):
                heapq.heappush(heap, (self.level(inst), inst))
            else:
                reached[(inst, pin)] = overrides[(inst, pin)]
        for inst in starts:
            heapq.heappush(heap, (self.level(inst), inst))
        done = set()
        while heap:
            _, inst = heapq.heappop(heap)
            if inst in done:
                continue
            done.add(inst)
            env = {pin: overrides.get((inst, pin), changed.get(net, self.values.get(net, 0)))
                   for pin, net in self.netlist.inputs(inst)}
            for pin, net in self.netlist.outputs(inst):
                value = self.evaluate(inst, pin, env)
                if value == changed.get(net, self.values.get(net)):
                    continue
                changed[net] = value
                targets = [net]
                while targets:
                    target = targets.pop()
                    changed[target] = value
                    if self.netlist.ports.get(target) == "output":
                        reached[("port", target)] = value
                    for load, load_pin in self.netlist.loads.get(target, []):
                        if load == "alias":
                            targets.append(load_pin)
                        elif (load, load_pin) in overrides:
                            continue
                        elif self.combinational(load):
                            heapq.heappush(heap, (self.level(load), load))
                        elif load_pin not in self.clock_pins:
                            reached[(load, load_pin)] = value
        if commit:
            self.values.update(changed)
        return changed, reached

    def reach(self, inst, pin):
        """Every endpoint that a pin can reach."""
        if not self.combinational(inst):
            return frozenset([(inst, pin)])
        if inst in self.reaches:
            return self.reaches[inst]
        order = []
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            order.append(current)
            for _, net in self.netlist.outputs(current):
                for load, _ in self.loads_through_alias(net):
                    if load != "port" and self.combinational(load) and load not in self.reaches:
                        stack.append(load)
        for current in sorted(order, key=self.level, reverse=True):
            found = set()
            for _, net in self.netlist.outputs(current):
                for load, load_pin in self.loads_through_alias(net):
                    if load == "port":
                        found.add((load, load_pin))
                    elif self.combinational(load):
                        found |= self.reaches[load]
                    elif load_pin not in self.clock_pins:
                        found.add((load, load_pin))
            self.reaches[current] = frozenset(found)
        return self.reaches[inst]

    def loads_through_alias(self, net):
        found = []
        if self.netlist.ports.get(net) == "output":
            found.append(("port", net))
        for load, load_pin in self.netlist.loads.get(net, []):
            if load == "alias":
                found.extend(self.loads_through_alias(load_pin))
            else:
                found.append((load, load_pin))
        return found

    def fanout_nets(self, pins):
        """Nets whose value can follow from the given pins."""
        nets = set()
        stack = [inst for inst, _ in pins if self.combinational(inst)]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for _, net in self.netlist.outputs(inst):
                nets.add(net)
                for load, _ in self.netlist.loads.get(net, []):
                    if load != "alias" and self.combinational(load):
                        stack.append(load)
        return nets


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master) is not None


def through_buffers(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net
        if driver[0] == "alias":
            net = driver[1]
            continue
        if not is_buffer(netlist.cells[driver[0]]):
            return net
        net = netlist.pins[driver[0]]["A"]


def telling(value):
    ones = value.bit_count()
    return RARE <= ones <= PATTERNS - RARE


# ------------------------------------------------------------------------------
# Exhaustive cone check
# ------------------------------------------------------------------------------

# A substitution that rests on don't-cares is proven on every value of the
# state bits and ports that its inputs read, where these are few enough:
# up to 20 at once, and up to 28 in runs for each value of those past 20.
EXHAUSTIVE_BITS = 20
PROOF_BITS = 28


def leaf_of(netlist, net):
    """('const', value), ('leaf', name, complement) or None for logic."""
    if net in ("1'b0", "1'b1"):
        return ("const", int(net[-1]))
    driver = netlist.driver.get(net)
    while driver and driver[0] == "alias":
        net = driver[1]
        driver = netlist.driver.get(net)
    if driver is None:
        return ("leaf", "undriven:" + net, False)
    inst, pin = driver
    if inst == "port":
        return ("leaf", "port:" + pin, False)
    if netlist.is_state(inst):
        complement = pin.endswith("_N")
        return ("leaf", f"state:{inst}:{pin[:-2] if complement else pin}", complement)
    return None


def cone_leaves(netlist, nets, stops=()):
    """Names of the leaves behind nets, not through the stop pins."""
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = leaf_of(netlist, net)
        if leaf is not None:
            if leaf[0] == "leaf":
                found.add(leaf[1])
            continue
        driver = netlist.driver[net]
        while driver[0] == "alias":
            driver = netlist.driver[driver[1]]
        inst = driver[0]
        stack.extend(input_net for pin, input_net in netlist.inputs(inst) if (inst, pin) not in stops)
    return found


EXHAUSTIVE_PATTERNS = {}


def exhaustive(names, fixed=0):
    """Patterns that take every value of the first named leaves once, with
    the others constant at the bits of fixed."""
    names = sorted(names)
    width = min(len(names), EXHAUSTIVE_BITS)
    bits = 1 << width
    mask = (1 << bits) - 1
    if width not in EXHAUSTIVE_PATTERNS:
        EXHAUSTIVE_PATTERNS[width] = [int(("0" * (1 << index) + "1" * (1 << index)) * (bits >> (index + 1)), 2)
                                      for index in range(width)]
    patterns = dict(zip(names, EXHAUSTIVE_PATTERNS[width]))
    for index, name in enumerate(names[width:]):
        patterns[name] = mask if (fixed >> index) & 1 else 0
    return patterns, mask


def cone_value(netlist, net, patterns, mask, memo, overrides=None):
    overrides = overrides or {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = leaf_of(netlist, current)
        if leaf is not None:
            if leaf[0] == "const":
                memo[current] = mask if leaf[1] else 0
            else:
                value = patterns[leaf[1]]
                memo[current] = value ^ mask if leaf[2] else value
            stack.pop()
            continue
        driver = netlist.driver[current]
        if driver[0] == "alias":
            if driver[1] not in memo:
                stack.append(driver[1])
                continue
            memo[current] = memo[driver[1]]
            stack.pop()
            continue
        inst, pin = driver
        inputs = netlist.inputs(inst)
        pending = [source for input_pin, source in inputs if (inst, input_pin) not in overrides and source not in memo]
        if pending:
            stack.extend(pending)
            continue
        env = {input_pin: overrides.get((inst, input_pin), memo.get(source)) for input_pin, source in inputs}
        code, constant = netlist.library.evaluator(netlist.cells[inst], pin)
        memo[current] = (mask if constant else 0) if code is None else eval(code, {}, {"v": env}) & mask
        stack.pop()
    return memo[net]


# ------------------------------------------------------------------------------
# Words of the patch description
# ------------------------------------------------------------------------------


def word(text):
    if re.search(r"[\s\[\]{}$\\\";]", text):
        return "{" + text + "}"
    return text


def plan_text(plan):
    if plan[0] in ("and", "andn", "or", "orn"):
        return f"{plan[0]} with {plan_text(plan[1])}"
    return f"{plan[0]} {plan[1]}"


def reference_text(ref, net_names):
    if ref[0] == "net":
        return f"net {net_names[ref[1]]}"
    if ref[0] == "nets":
        return "nets {" + " ".join(word(net) for net in ref[1]) + "}"
    return " ".join(word(part) for part in ref)


# ------------------------------------------------------------------------------
# Comparison and cone copy
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--eco", required=True, help="ECO synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed base database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock-pins", default="CLK", help="clock pins of state cells, comma separated")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--tie", nargs=2, default=["sg13g2_tielo", "sg13g2_tiehi"], metavar=("LOW", "HIGH"))
    parser.add_argument("--gates", nargs=4, default=["sg13g2_and2_1", "sg13g2_nor2b_1", "sg13g2_or2_1", "sg13g2_nand2b_1"],
                        metavar=("AND", "AND_NOT", "OR", "OR_NOT"), help="two-input gates for a net and a new signal")
    parser.add_argument("--trials", type=int, default=40, help="substitutions priced in each round")
    parser.add_argument("--patch", required=True, help="patch description for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    base = Netlist(args.base, library)
    eco = Netlist(args.eco, library)
    routed = Netlist(args.routed, library)
    if set(base.ports.items()) != set(eco.ports.items()):
        sys.exit("eco_cones: the ports differ between the synthesized netlists")
    base_values = simulate(base)
    eco_values = simulate(eco)
    routed_values = simulate(routed)
    clock_pins = set(args.clock_pins.split(","))

    # Registers, memories and clock gates: new ones, and changed ones by pin
    new = []
    changed = {}
    for inst in sorted(eco.cells):
        if not eco.is_state(inst):
            continue
        if inst not in base.cells:
            new.append(inst)
            continue
        if inst not in routed.cells:
            sys.exit(f"eco_cones: {inst} of the base is not in the routed netlist")
        pins = [pin for pin, net in eco.inputs(inst)
                if base.pins[inst].get(pin) is None or base_values[base.pins[inst][pin]] != eco_values[net]]
        if pins:
            changed[inst] = pins
    removed = sorted(inst for inst in base.cells if base.is_state(inst) and inst not in eco.cells)
    if removed:
        sys.exit(f"eco_cones: {len(removed)} state cells of the base are gone in the ECO, first {removed[0]}")
    outputs = sorted(bit for bit, kind in eco.ports.items()
                     if kind == "output" and base_values.get(bit) != eco_values.get(bit))
    if outputs:
        sys.exit(f"eco_cones: output ports change, first {outputs[0]}; the layout stage rewires registers only")

    # ------------------------------------------------------------------------
    # Cone copies
    # ------------------------------------------------------------------------

    # Nets of the routed database by their patterns, state outputs first.
    # Model nets of the patch carry a prefix and are never taken.
    def index_routed():
        found = defaultdict(list)
        for net, (inst, pin) in sorted(routed.driver.items(), key=lambda item: item[1][0] in routed.cells and not routed.is_state(item[1][0])):
            if inst == "alias" or net.startswith(MODEL):
                continue
            value = routed_values.get(net)
            if value is not None and telling(value):
                found[value].append(net)
        return found

    candidates = index_routed()
    excluded = set()

    def matches(value):
        return [net for net in candidates.get(value, []) if net not in excluded]

    new_set = set(new)
    gates = {}
    nets = {}
    connections = []
    counter = defaultdict(int)

    def made(kind, master, inputs):
        name = f"eco_{kind}_{counter[kind]}"
        counter[kind] += 1
        gates[name] = master
        output = [pin for pin, direction in library.directions[master].items() if direction == "output"][0]
        nets[name + ":out"] = name
        connections.append((name, output, ("net", name + ":out")))
        for pin, ref in inputs:
            connections.append((name, pin, ref))
        return ("net", name + ":out")

    def constant(net):
        if net.startswith("1'b"):
            return net[-1]
        driver = eco.driver.get(net)
        if driver and driver[0] in eco.cells and not eco.is_state(driver[0]):
            text = library.functions.get(eco.cells[driver[0]], {}).get(driver[1])
            if text in ("0", "1"):
                return text
        return None

    def reference(net):
        net = through_buffers(eco, net)
        value = constant(net)
        if value is not None:
            return made("tie", args.tie[int(value)], [])
        driver = eco.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: ECO net {net} has no driver")
        inst, pin = driver
        if inst in new_set:
            return ("net", net)
        value = eco_values[net]
        if telling(value) and matches(value):
            return ("nets", matches(value))
        if telling(value) and matches(value ^ MASK):
            return made("inv", args.inverter, [("A", ("nets", matches(value ^ MASK)))])
        if inst == "port":
            sys.exit(f"eco_cones: port {pin} has no net in the routed netlist")
        if eco.is_state(inst):
            return ("q", inst, pin)
        if net not in nets:
            nets[net] = inst
            gates[inst] = eco.cells[inst]
            for output_pin, output_net in eco.outputs(inst):
                if output_net == net:
                    connections.append((inst, output_pin, ("net", net)))
            for input_pin, input_net in eco.inputs(inst):
                connections.append((inst, input_pin, reference(input_net)))
        return ("net", net)

    # Cells that reference() would copy for a net, without copying them
    def copy_cost(net, counted):
        net = through_buffers(eco, net)
        if net in counted or net in nets:
            return 0
        counted.add(net)
        if constant(net) is not None:
            return 1
        driver = eco.driver.get(net)
        if driver is None or driver[0] == "port" and not matches(eco_values[net]):
            return None
        inst = driver[0]
        value = eco_values[net]
        if inst in new_set or (telling(value) and matches(value)):
            return 0
        if telling(value) and matches(value ^ MASK):
            return 1
        if eco.is_state(inst):
            return 0
        total = 1
        for _, input_net in eco.inputs(inst):
            cost = copy_cost(input_net, counted)
            if cost is None:
                return None
            total += cost
        return total

    # Signals are sought on the first patterns before all are compared.
    def signal_table(values, drivers, skip):
        return [(net, value & FIRST, value) for net, value in values.items()
                if net in drivers and not net.startswith("1'b") and not skip(net)]

    eco_table = signal_table(eco_values, eco.driver, lambda net: False)
    routed_table = []

    def signals(table, required, care, block=()):
        first_required = required & FIRST
        first_care = care & FIRST
        for net, first, value in table:
            if (first ^ first_required) & first_care or (value ^ required) & care or net in block:
                continue
            yield net

    # ------------------------------------------------------------------------
    # Model of the patched routed netlist
    # ------------------------------------------------------------------------

    # The patch is mirrored into the routed netlist as it grows, so that each
    # step reads the patterns of the netlist that the steps before it left.
    evaluator = Evaluator(routed, routed_values, clock_pins)
    original = dict(routed_values)
    original_pins = {inst: dict(pins) for inst, pins in routed.pins.items()}
    mirrored = 0

    def model_net(ref):
        if ref[0] == "net":
            return MODEL + ref[1]
        if ref[0] == "nets":
            return ref[1][0]
        inst, pin = ref[1], ref[2]
        if pin not in routed.pins[inst]:
            net = f"{MODEL}q:{inst}:{pin}"
            routed.pins[inst][pin] = net
            routed.driver[net] = (inst, pin)
        return routed.pins[inst][pin]

    for inst in new:
        outputs = {pin: MODEL + net for pin, net in eco.outputs(inst)}
        routed.add_cell(inst, eco.cells[inst], outputs)
        for pin, net in outputs.items():
            complement = pin.endswith("_N")
            value = leaf(f"state:{inst}:{pin[:-2] if complement else pin}")
            routed_values[net] = value ^ MASK if complement else value

    def mirror():
        nonlocal mirrored
        pins = defaultdict(dict)
        for inst, pin, ref in connections[mirrored:]:
            pins[inst][pin] = model_net(ref)
        mirrored = len(connections)
        added = []
        for inst, inst_pins in pins.items():
            master = gates[inst]
            routed.add_cell(MODEL + inst, master, inst_pins)
            added.append(MODEL + inst)
        evaluator.run({}, commit=True, starts=added)

    def settle():
        candidates.clear()
        candidates.update(index_routed())
        routed_table[:] = signal_table(routed_values, routed.driver, lambda net: net.startswith(MODEL))
        evaluator.reaches.clear()
        evaluator.levels.clear()

    for inst in new:
        for pin, net in eco.outputs(inst):
            if eco.loads.get(net):
                nets.setdefault(net, inst)
    rewired = []
    for inst in new:
        for pin, net in eco.inputs(inst):
            rewired.append((inst, pin, reference(net)))
    mirror()
    for inst, pin, ref in rewired:
        routed.rewire(inst, pin, model_net(ref))
    settle()

    # ------------------------------------------------------------------------
    # Substitutions
    # ------------------------------------------------------------------------

    # Each changed register input is mended where it costs least: a net of
    # the routed netlist, chosen with all of its loads that lead to changed
    # inputs alone (or to any), takes a new signal on those loads. The signal
    # must hold the target on every pattern where the inputs it reaches
    # care; it is a routed net, an ECO net with its cone, or one gate of the
    # old net and either. The register's own input with the ECO cone is the
    # fallback that always serves.
    target = {(inst, pin): eco_values[eco.pins[inst][pin]] for inst, pins in changed.items() for pin in pins}
    for inst, pins in changed.items():
        for pin in pins:
            if pin in clock_pins:
                sys.exit(f"eco_cones: the clock of {inst} changes, which the frozen tree can't take")

    def present(endpoint):
        inst, pin = endpoint
        if inst == "port":
            return routed_values[pin]
        net = routed.pins[inst].get(pin)
        return routed_values.get(net, 0) if net is not None else 0

    def wanted(endpoint):
        return target.get(endpoint, present(endpoint))

    gate_of = {"and": args.gates[0], "andn": args.gates[1], "or": args.gates[2], "orn": args.gates[3]}
    gate_pins = {"and": ("A", "B"), "andn": ("B_N", "A"), "or": ("A", "B"), "orn": ("A_N", "B")}

    def settings_for(kind, old, required, care):
        """The second input's required values and care for a gate with the old net."""
        if kind in ("and", "andn"):
            if care & required & ~old & MASK:
                return None
            care_second = care & (required | old)
        else:
            if care & ~required & old & MASK:
                return None
            care_second = care & (~required | ~old) & MASK
        required_second = required if kind in ("and", "or") else ~required & MASK
        return required_second & care_second, care_second

    def cheapest(required, care, block, old):
        """The cheapest signal that holds the required values, as (cost, plan)."""
        best = None

        def consider(cost, plan):
            nonlocal best
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, plan)

        if (required & care) == 0:
            consider(1, ("tie", 0))
        if (~required & care & MASK) == 0:
            consider(1, ("tie", 1))
        for net in signals(routed_table, required, care, block):
            consider(0, ("routed", net))
            break
        for net in signals(routed_table, ~required & MASK, care, block):
            consider(1, ("routed_inv", net))
            break
        if best is not None and best[0] == 0:
            return best
        for net in signals(eco_table, required, care):
            consider(copy_cost(net, set()), ("eco", net))
        for kind in gate_of:
            second = settings_for(kind, old, required, care)
            if second is None:
                continue
            required_second, care_second = second
            for net in signals(routed_table, required_second, care_second, block):
                consider(1, (kind, ("routed", net)))
                break
            for net in signals(eco_table, required_second, care_second):
                cost = copy_cost(net, set())
                if cost is not None:
                    consider(cost + 1, (kind, ("eco", net)))
        return best

    def build(plan, old):
        """Adds the cells of a plan and returns its reference."""
        kind = plan[0]
        if kind == "tie":
            return made("tie", args.tie[plan[1]], [])
        if kind == "routed":
            return ("nets", [plan[1]])
        if kind == "routed_inv":
            return made("inv", args.inverter, [("A", ("nets", [plan[1]]))])
        if kind == "eco":
            return reference(plan[1])
        old_ref = ("net", old[len(MODEL):]) if old.startswith(MODEL) else ("nets", [old])
        second = build(plan[1], old)
        first_pin, second_pin = gate_pins[kind]
        return made(kind, gate_of[kind], [(first_pin, old_ref), (second_pin, second)])

    def cone_nets(endpoints):
        found = set()
        stack = []
        for endpoint in endpoints:
            inst, pin = endpoint
            stack.append(pin if inst == "port" else routed.pins[inst].get(pin))
        while stack:
            net = stack.pop()
            if net is None or net in found:
                continue
            found.add(net)
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "alias":
                stack.append(driver[1])
                continue
            if evaluator.combinational(driver[0]):
                stack.extend(input_net for _, input_net in routed.inputs(driver[0]))
        return found

    def plan_value(plan, old, patterns, mask, routed_memo, eco_memo):
        kind = plan[0]
        if kind == "tie":
            return mask if plan[1] else 0
        if kind == "routed":
            return cone_value(routed, plan[1], patterns, mask, routed_memo)
        if kind == "routed_inv":
            return cone_value(routed, plan[1], patterns, mask, routed_memo) ^ mask
        if kind == "eco":
            return cone_value(eco, plan[1], patterns, mask, eco_memo)
        first = cone_value(routed, old, patterns, mask, routed_memo)
        second = plan_value(plan[1], old, patterns, mask, routed_memo, eco_memo)
        return {"and": first & second, "andn": first & ~second & mask,
                "or": first | second, "orn": (first | ~second) & mask}[kind]

    def plan_leaves(plan, old):
        kind = plan[0]
        if kind == "tie":
            return set()
        if kind in ("routed", "routed_inv"):
            return cone_leaves(routed, [plan[1]])
        if kind == "eco":
            return cone_leaves(eco, [plan[1]])
        return cone_leaves(routed, [old]) | plan_leaves(plan[1], old)

    def endpoint_nets(endpoint):
        inst, pin = endpoint
        if inst == "port":
            return pin, pin
        return routed.pins[inst].get(pin), eco.pins.get(inst, {}).get(pin)

    def prove(net, group, plan, reached):
        """True if the plan on the group gives every reached input the ECO
        netlist's function for all values of its leaves; None if these are
        too many to try."""
        stops = set(group)
        ends = [endpoint for endpoint in reached if endpoint_nets(endpoint)[1] is not None]
        names = plan_leaves(plan, net)
        names |= cone_leaves(routed, [endpoint_nets(end)[0] for end in ends if end not in stops], stops)
        names |= cone_leaves(eco, [endpoint_nets(end)[1] for end in ends])
        if len(names) > PROOF_BITS:
            return None
        ends_nets = [(end, *endpoint_nets(end)) for end in ends]
        for fixed in range(1 << max(0, len(names) - EXHAUSTIVE_BITS)):
            patterns, mask = exhaustive(names, fixed)
            signal = plan_value(plan, net, patterns, mask, {}, {})
            overrides = {pin: signal for pin in group}
            patched = {}
            eco_memo = {}
            for end, routed_net, eco_net in ends_nets:
                value = signal if end in stops else cone_value(routed, routed_net, patterns, mask, patched, overrides)
                if value != cone_value(eco, eco_net, patterns, mask, eco_memo):
                    return False
        return True

    proven = []
    refused = {}
    substitutions = []
    remaining = {endpoint for endpoint in target if present(endpoint) != target[endpoint]}
    while remaining:
        trials = []
        for net in sorted(cone_nets(remaining)):
            loads = [(inst, pin) for inst, pin in routed.loads.get(net, [])
                     if inst != "alias" and pin not in clock_pins
                     and (evaluator.combinational(inst) or (inst, pin) in target)]
            reaches = {load: evaluator.reach(*load) for load in loads}
            groups = [[load for load in loads if reaches[load] & remaining and reaches[load] <= target.keys()],
                      [load for load in loads if reaches[load] & remaining]]
            for index, group in enumerate(groups):
                if not group or (index == 1 and group == groups[0]):
                    continue
                _, low = evaluator.run({load: 0 for load in group})
                _, high = evaluator.run({load: MASK for load in group})
                ok_low = ok_high = MASK
                for endpoint in set(low) | set(high):
                    goal = wanted(endpoint)
                    ok_low &= ~(low.get(endpoint, present(endpoint)) ^ goal)
                    ok_high &= ~(high.get(endpoint, present(endpoint)) ^ goal)
                if (ok_low | ok_high) & MASK != MASK:
                    continue
                fixed = (set(low) | set(high)) & remaining
                if not fixed:
                    continue
                care = (ok_low ^ ok_high) & MASK
                required = ok_high & ~ok_low & MASK
                if min((required & care).bit_count(), (~required & care & MASK).bit_count()) < RARE // 8:
                    if len(group) > 1 or group[0] not in target:
                        continue
                trials.append((len(fixed), net, group, required, care, fixed, set(low) | set(high)))

        # The trials that mend the most inputs are priced first. One that
        # rests on don't-cares must pass the exhaustive check.
        priced_trials = []
        for count, net, group, required, care, fixed, reached in sorted(trials, key=lambda trial: -trial[0])[:args.trials]:
            block = evaluator.fanout_nets(group)
            block.add(net)
            excluded.clear()
            excluded.update(block)
            priced = cheapest(required, care, block, routed_values[net])
            if priced is None:
                continue
            priced_trials.append(((priced[0] / count, -count), net, group, priced[1], block, fixed, reached, care == MASK))
        best = None
        for trial in sorted(priced_trials, key=lambda trial: trial[0]):
            _, net, group, plan, block, fixed, reached, full = trial
            if full:
                best = trial
                break
            key = (net, tuple(group), plan)
            if key in refused:
                continue
            excluded.clear()
            excluded.update(block)
            proof = prove(net, group, plan, reached)
            excluded.clear()
            if proof:
                proven.append(net)
                best = trial
                break
            refused[key] = proof
        if best is None:
            break
        _, net, group, plan, block, fixed, reached, full = best
        excluded.clear()
        excluded.update(block)
        ref = build(plan, net)
        excluded.clear()
        mirror()
        signal = model_net(ref)
        for inst, pin in group:
            routed.rewire(inst, pin, signal)
        evaluator.run({}, commit=True, starts=[inst for inst, _ in group if evaluator.combinational(inst)])
        for inst, pin in group:
            rewired.append((inst, pin, ref))
        substitutions.append((net, group, plan, sorted(fixed)))
        settle()
        remaining = {endpoint for endpoint in target if present(endpoint) != target[endpoint]}
        print(f"eco_cones: {net} on {len(group)} pins mends {len(fixed)} inputs, {len(remaining)} left")

    if remaining:
        sys.exit(f"eco_cones: {len(remaining)} changed inputs found no patch, first {sorted(remaining)[0]}")

    # ------------------------------------------------------------------------
    # Check of the patched model
    # ------------------------------------------------------------------------

    # Every state input and output port of the patched routed netlist must
    # carry the ECO netlist's pattern, or its own where the ECO netlist has
    # no such pin (scan).
    final_values = simulate(routed)

    def expected(inst, pin, old_net):
        if inst in new_set:
            return eco_values[eco.pins[inst][pin]] if pin in eco.pins[inst] else final_values[routed.pins[inst][pin]]
        kept = original.get(old_net)
        base_net = base.pins.get(inst, {}).get(pin)
        if base_net is None or kept != base_values[base_net] or pin not in eco.pins.get(inst, {}):
            return kept
        return eco_values[eco.pins[inst][pin]]

    faults = []
    for inst in routed.cells:
        if not routed.is_state(inst):
            continue
        for pin, net in routed.inputs(inst):
            if pin in clock_pins:
                continue
            if final_values[net] != expected(inst, pin, original_pins.get(inst, {}).get(pin)):
                faults.append(f"{inst}/{pin}")
    for bit, kind in eco.ports.items():
        if kind != "output":
            continue
        goal = eco_values.get(bit) if original.get(bit) == base_values.get(bit) else original.get(bit)
        if final_values.get(bit) != goal:
            faults.append(bit)
    if faults:
        sys.exit(f"eco_cones: the patched netlist differs from the ECO netlist at {len(faults)} inputs, first {faults[0]}")

    # ------------------------------------------------------------------------
    # Patch description
    # ------------------------------------------------------------------------

    def order(name):
        numbers = re.findall(r"\d+", name)
        return (int(numbers[-1]) if numbers else 0, name)

    copied = sorted((inst for inst in gates if not inst.startswith("eco_")), key=order)
    names = {inst: f"eco_{index}" for index, inst in enumerate(copied)}
    names.update({inst: inst for inst in gates if inst.startswith("eco_")})
    net_names = {net: f"eco_net_{index}" for index, net in enumerate(sorted(nets, key=order))}

    with open(args.patch, "w") as out:
        for inst in new:
            out.write(f"register {word(inst)} {eco.cells[inst]}\n")
        for inst in sorted(gates, key=lambda name: order(names[name])):
            out.write(f"gate {names[inst]} {gates[inst]}\n")
        for inst in new:
            for pin, net in eco.outputs(inst):
                if net in net_names:
                    out.write(f"connect {word(inst)} {pin} net {net_names[net]}\n")
        for inst, pin, ref in connections:
            out.write(f"connect {word(names[inst])} {pin} {reference_text(ref, net_names)}\n")
        for inst, pin, ref in rewired:
            if pin in clock_pins:
                record = "clock" if inst in new_set else "reclock"
            else:
                record = "connect" if inst in new_set else "rewire"
            out.write(f"{record} {word(inst)} {pin} {reference_text(ref, net_names)}\n")

    counts = defaultdict(int)
    for master in gates.values():
        counts[master] += 1
    with open(args.report, "w") as out:
        out.write(f"{'new registers':<20} {len(new)}\n")
        out.write(f"{'changed registers':<20} {len(changed)}\n")
        out.write(f"{'substitutions':<20} {len(substitutions)}\n")
        out.write(f"{'pins rewired':<20} {len(rewired)}\n")
        out.write(f"{'gates added':<20} {len(gates)}\n")
        out.write(f"{'nets created':<20} {len(nets)}\n\n")
        for inst in new:
            out.write(f"new       {inst} {eco.cells[inst]}\n")
        for inst, pins in sorted(changed.items()):
            out.write(f"changed   {inst} {','.join(pins)}\n")
        for net, group, plan, fixed in substitutions:
            how = "proven on all values" if net in proven else "on all patterns"
            out.write(f"mended    {net} on {len(group)} pins by {plan_text(plan)}, for {len(fixed)} inputs, {how}\n")
        for (net, group, plan), proof in refused.items():
            out.write(f"refused   {net} on {len(group)} pins by {plan_text(plan)} ({'fails' if proof is False else 'too many leaves'})\n")
        out.write("\n")
        for master in sorted(counts):
            out.write(f"gate      {master:<20} {counts[master]}\n")
    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
