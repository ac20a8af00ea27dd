#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ROUTER_NET = re.compile(r"^(net\d+|clknet_.*|split\d+|rebuffer\d+|wire\d+|max_length\d+|.*_port\d+|.*_wait\d+)$")
SCAN_PINS = ("SE", "SI")


def fail(message):
    sys.exit(f"derive_netlist_change: {message}")


# liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def read_group(text, start):
    root = Group("cell", "")
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text, start):
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack.pop()
            if not stack:
                return root
    fail("a liberty cell is not closed")


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        pins = []
        for member in group.groups:
            if member.kind == "pin":
                pins.append(member)
            elif member.kind == "bus":
                pins.append(member)
            elif member.kind == "ff":
                variables = [name.strip() for name in member.args.split(",")]
                self.flop = (variables, member.attributes["next_state"], member.attributes["clocked_on"])
            elif member.kind in ("latch", "statetable") and not self.clock_gate:
                fail(f"{name} is a latch, which the derivation does not model")
        for pin in pins:
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin.args)
            elif direction == "output":
                self.outputs.append(pin.args)
                if "function" in pin.attributes:
                    self.functions[pin.args] = pin.attributes["function"]
        if self.flop:
            self.kind = "flop"
        elif self.clock_gate:
            self.kind = "clock_gate"
        elif self.outputs and len(self.functions) == len(self.outputs):
            self.kind = "gate"
        else:
            self.kind = "box"


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, read_group(text, match.end()))
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no liberty cell for {', '.join(missing)}")
    return cells


# boolean functions as python over words of patterns

FUNCTION_TOKEN = re.compile(r"\s*(!|\*|\+|\^|&|\||\(|\)|'|[A-Za-z_][\w]*|[01])")


def function_code(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            code = disjunction()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            code = "0" if token == "0" else "M"
        elif token and re.match(r"[A-Za-z_]", token):
            code = f"v[{token!r}]"
        else:
            fail(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            code = f"(~{code} & M)"
        return code

    def conjunction():
        code = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {primary()})"
        return code

    def exclusive():
        code = conjunction()
        while peek() == "^":
            take()
            code = f"({code} ^ {conjunction()})"
        return code

    def disjunction():
        code = exclusive()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {exclusive()})"
        return code

    code = disjunction()
    if peek() is not None:
        fail(f"cannot read the function '{text}'")
    return code


def compile_function(text):
    return eval(f"lambda v, M: {function_code(text)}")


# structural verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("number", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("symbol", match.group(4)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [str(int(text) >> k & 1) for k in reversed(range(32))]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        fail(f"constant {text} holds x or z")
    number = int(digits, base)
    width = int(size) if size else 32
    return [str(number >> k & 1) for k in reversed(range(width))]


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        tokens = verilog_tokens(Path(path).read_text())
        self.tokens = tokens
        self.position = 0
        self.read_module()
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            fail(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def read_module(self):
        while self.take()[1] != "module":
            pass
        self.top = self.take()[1]
        while self.take()[1] != ";":
            pass
        while True:
            kind, word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration(word)
            elif word == "assign":
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                fail(f"{self.path}: assign statements are not read")
            elif kind == "id":
                self.read_instance(word)
            else:
                fail(f"{self.path}: unexpected '{word}'")
        for name, direction in self.ports.items():
            self.port_bits[name] = self.bits_of(name)

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def read_declaration(self, direction):
        span = self.read_range()
        while True:
            name = self.take()[1]
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                break

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant_bits(word)
        if kind != "id":
            fail(f"{self.path}: unexpected '{word}' in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return self.bits_of(word)

    def read_instance(self, master):
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.read_expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            fail(f"{self.path}: instance {name} twice")
        self.instances[name] = Instance(name, master, pins)


# simulation from shared leaves

class Patterns:
    def __init__(self, batches, width, seed):
        self.batches = batches
        self.width = width
        self.seed = seed
        self.mask = (1 << batches * width) - 1
        self.cache = {}
        self.leaves = {}

    def generator(self, *parts):
        digest = hashlib.sha256("/".join([str(self.seed), *parts]).encode()).digest()
        return random.Random(int.from_bytes(digest[:8], "big"))

    # Each batch gives a whole bus (the name without its indices) one bias, so
    # that rare words such as a 16-bit zero or all ones occur often.
    def biases(self, group):
        if group not in self.cache:
            generator = self.generator("bias", group)
            kinds = ("half", "half", "half", "low", "high", "rare", "common", "low", "high", "own")
            self.cache[group] = [kinds[generator.randrange(len(kinds))] for _ in range(self.batches)]
        return self.cache[group]

    def word(self, generator, bias):
        width = self.width
        if bias == "half":
            return generator.getrandbits(width)
        if bias in ("low", "rare"):
            word = (1 << width) - 1
            for _ in range(2 if bias == "low" else 6):
                word &= generator.getrandbits(width)
            return word
        word = 0
        for _ in range(2 if bias == "common" else 6):
            word |= generator.getrandbits(width)
        return word

    def leaf(self, key):
        if key in self.leaves:
            return self.leaves[key]
        generator = self.generator("leaf", key)
        value = 0
        for batch, bias in enumerate(self.biases(re.sub(r"\[\d+\]", "[]", key))):
            if bias == "own":
                bias = ("half", "low", "high", "rare", "common")[generator.randrange(5)]
            value |= self.word(generator, bias) << batch * self.width
        self.leaves[key] = value
        return value


class Design:
    def __init__(self, netlist, cells, patterns):
        self.netlist = netlist
        self.cells = cells
        self.patterns = patterns
        self.drivers = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.leaf_of = {}
        self.connect()
        self.simulate()

    def cell(self, instance):
        return self.cells[instance.master]

    def connect(self):
        netlist = self.netlist
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits[name]:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for instance in netlist.instances.values():
            cell = self.cell(instance)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if bit in ("0", "1"):
                        continue
                    index = len(bits) - 1 - position
                    if pin in cell.outputs:
                        if bit in self.drivers:
                            fail(f"{netlist.path}: net {bit} has several drivers")
                        self.drivers[bit] = (instance.name, pin, index)
                    else:
                        self.loads[bit].append((instance.name, pin, index))

    def register_value(self, name):
        return self.patterns.leaf("register:" + name)

    def simulate(self):
        mask = self.patterns.mask
        values = self.values
        values["0"] = 0
        values["1"] = mask
        pending = {}
        ready = []
        known = []
        for net, driver in self.drivers.items():
            if driver[0] == "port":
                values[net] = self.patterns.leaf("port:" + net)
                self.leaf_of[net] = "port:" + net
                known.append(net)
        for instance in self.netlist.instances.values():
            cell = self.cell(instance)
            if cell.kind == "gate":
                inputs = {bit for pin in cell.inputs for bit in instance.pins.get(pin, [])} - {"0", "1"}
                pending[instance.name] = inputs
                if not inputs:
                    ready.append(instance)
                continue
            for pin in cell.outputs:
                bits = instance.pins.get(pin, [])
                for position, bit in enumerate(bits):
                    if cell.kind == "box":
                        key = f"box:{instance.name}/{pin}[{len(bits) - 1 - position}]"
                        values[bit] = self.patterns.leaf(key)
                    elif cell.kind == "clock_gate":
                        key = f"clock:{instance.name}/{pin}"
                        values[bit] = self.patterns.leaf(key)
                    else:
                        key = f"register:{instance.name}/{pin}"
                        values[bit] = self.flop_output(instance, pin)
                    self.leaf_of[bit] = key
                    known.append(bit)
        for net in known:
            ready.extend(self.settle(net, pending))
        while ready:
            instance = ready.pop()
            cell = self.cell(instance)
            inputs = {pin: values[instance.pins[pin][0]] for pin in cell.inputs if instance.pins.get(pin)}
            for pin, function in cell.functions.items():
                bits = instance.pins.get(pin)
                if not bits:
                    continue
                try:
                    values[bits[0]] = compile_cached(function)(inputs, mask)
                except KeyError as missing:
                    fail(f"{self.netlist.path}: {instance.name} has no net on {missing}")
                ready.extend(self.settle(bits[0], pending))
        unset = sorted(name for name, inputs in pending.items() if inputs)
        if unset:
            fail(f"{self.netlist.path}: {len(unset)} gates lie on loops or undriven nets, e.g. {unset[0]}")

    def settle(self, net, pending):
        found = []
        for load in self.loads.get(net, []):
            inputs = pending.get(load[0])
            if inputs and net in inputs:
                inputs.discard(net)
                if not inputs:
                    found.append(self.netlist.instances[load[0]])
        return found

    # The leaf is the register's stored data, shared by name between the
    # designs, so that flops storing D or its complement compare alike.
    def flop_output(self, instance, pin):
        cell = self.cell(instance)
        variables, _, _ = cell.flop
        stored = self.register_value(instance.name)
        first = stored ^ (self.patterns.mask if flop_inverts(cell) else 0)
        state = {variables[0]: first, variables[1]: first ^ self.patterns.mask}
        return compile_cached(cell.functions[pin])(state, self.patterns.mask)

    def next_state(self, instance):
        cell = self.cell(instance)
        _, text, _ = cell.flop
        inputs = {}
        for pin in cell.inputs:
            bits = instance.pins.get(pin)
            inputs[pin] = 0 if pin in SCAN_PINS or not bits else self.values[bits[0]]
        value = compile_cached(text)(inputs, self.patterns.mask)
        return value ^ (self.patterns.mask if flop_inverts(cell) else 0)

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        return bits[0] if bits else None


COMPILED = {}


def compile_cached(text):
    if text not in COMPILED:
        COMPILED[text] = compile_function(text)
    return COMPILED[text]


def flop_inverts(cell):
    function = compile_cached(cell.flop[1])
    inputs = {pin: 0 for pin in cell.inputs}
    inputs["D"] = 1
    return function(inputs, 1) == 0


def flops(design):
    return {name: instance for name, instance in design.netlist.instances.items()
            if design.cell(instance).kind == "flop"}


# the change

class Change:
    def __init__(self, old, new, prefix, inverter, unused=(), other=None):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.inverter = inverter
        self.mask = old.patterns.mask
        self.old_by_value = defaultdict(list)
        # nets driven by spare cells of the routed netlist carry no function
        # With a second outline given, only nets of the same name and function
        # in both serve, so that both outlines take the same change.
        for net, value in old.values.items():
            if net in ("0", "1") or old.drivers.get(net, ("",))[0] in unused:
                continue
            if other is not None and other.values.get(net) != value:
                continue
            self.old_by_value[value].append(net)
        self.created_nets = []
        self.created_cells = []
        self.connections = []
        self.rewired = []
        self.reused = set()
        self.realized = {}
        self.copied = {}
        self.inverted = {}
        self.dying = set()
        self.gate_count = 0
        self.net_count = 0

    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}_net_{self.net_count}"
        self.created_nets.append(name)
        return name

    def new_gate(self, master):
        self.gate_count += 1
        name = f"{self.prefix}_gate_{self.gate_count}"
        self.created_cells.append((name, master))
        return name

    def old_driver_is_buffer_of_same(self, net):
        driver = self.old.drivers.get(net)
        if not driver or driver[0] == "port":
            return False
        instance = self.old.netlist.instances[driver[0]]
        cell = self.old.cell(instance)
        if cell.kind != "gate" or len(cell.inputs) != 1:
            return False
        source = instance.pins[cell.inputs[0]][0]
        return self.old.values.get(source) == self.old.values[net]

    # Among equal nets, one whose driver the change keeps comes first, then
    # one ahead of its buffers, then a synthesis name before a router name.
    def best_old(self, nets):
        def rank(net):
            driver = self.old.drivers.get(net, ("",))
            return (driver[0] in self.dying, self.old_driver_is_buffer_of_same(net),
                    bool(ROUTER_NET.match(net)), net)
        return min(nets, key=rank)

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        value = self.new.values[net]
        if value in self.old_by_value:
            found = self.best_old(self.old_by_value[value])
            self.reused.add(found)
        elif (value ^ self.mask) in self.old_by_value:
            source = self.best_old(self.old_by_value[value ^ self.mask])
            if source not in self.inverted:
                gate = self.new_gate(self.inverter)
                output = self.new_net()
                self.reused.add(source)
                self.connections += [(gate, "A", source), (gate, "Y", output)]
                self.inverted[source] = output
            found = self.inverted[source]
        else:
            found = self.copy_driver(net)
        self.realized[net] = found
        return found

    def copy_driver(self, net):
        driver = self.new.drivers.get(net)
        if driver is None or driver[0] == "port":
            fail(f"net {net} of the new netlist has no equal in the old one and no gate to copy")
        name, pin, _ = driver
        instance = self.new.netlist.instances[name]
        cell = self.new.cell(instance)
        if cell.kind == "flop" and name in self.new_registers:
            return self.register_outputs[name][pin]
        if cell.kind != "gate":
            fail(f"{name}/{pin} of the new netlist has no equal in the old one")
        if name not in self.copied:
            gate = self.new_gate(instance.master)
            self.copied[name] = (gate, {})
            for input_pin in sorted(cell.inputs):
                bits = instance.pins.get(input_pin)
                if bits:
                    source = bits[0] if bits[0] in ("0", "1") else self.realize(bits[0])
                    if source in ("0", "1"):
                        fail(f"{name}/{input_pin} is tied, which the edits do not write")
                    self.connections.append((gate, input_pin, source))
        gate, outputs = self.copied[name]
        if pin not in outputs:
            outputs[pin] = self.new_net()
            self.connections.append((gate, pin, outputs[pin]))
        return outputs[pin]


def fan_in_leaves(design, net, memo, depth=8):
    key = (net, depth)
    if key in memo:
        return memo[key]
    leaves = set()
    driver = design.drivers.get(net)
    if driver and driver[0] != "port" and depth > 0:
        instance = design.netlist.instances[driver[0]]
        cell = design.cell(instance)
        if cell.kind == "gate":
            for pin in cell.inputs:
                bits = instance.pins.get(pin)
                if bits and bits[0] not in ("0", "1"):
                    leaves |= fan_in_leaves(design, bits[0], memo, depth - 1)
        else:
            leaves.add(net)
    elif driver:
        leaves.add(net)
    memo[key] = frozenset(leaves)
    return memo[key]


def clock_source(design, net, sources):
    value = design.values.get(net)
    if value is None:
        return None
    return sources.get(value) or sources.get(value ^ design.patterns.mask) or f"net {net}"


def dead_cells(design, removed_loads, added_loads):
    loads = {net: len(items) for net, items in design.loads.items()}
    for net in removed_loads:
        loads[net] -= 1
    for net in added_loads:
        loads[net] = loads.get(net, 0) + 1
    dead = set()
    candidates = sorted(design.netlist.instances)
    while candidates:
        next_round = set()
        for name in candidates:
            if name in dead:
                continue
            instance = design.netlist.instances[name]
            cell = design.cell(instance)
            if cell.kind != "gate":
                continue
            outputs = [bits[0] for pin, bits in instance.pins.items() if pin in cell.outputs and bits]
            if any(loads.get(net, 0) > 0 for net in outputs):
                continue
            dead.add(name)
            for pin in cell.inputs:
                for bit in instance.pins.get(pin, []):
                    if bit in ("0", "1"):
                        continue
                    loads[bit] -= 1
                    driver = design.drivers.get(bit)
                    if loads[bit] == 0 and driver and driver[0] in design.netlist.instances:
                        next_round.add(driver[0])
        candidates = sorted(next_round)
    return dead


def derive(arguments):
    old_netlist = Netlist(arguments.routed)
    new_netlist = Netlist(arguments.synthesized)
    other_netlist = Netlist(arguments.other_routed) if arguments.other_routed else None
    masters = {instance.master for netlist in (old_netlist, new_netlist, other_netlist) if netlist
               for instance in netlist.instances.values()}
    masters.add(arguments.inverter)
    masters.add(arguments.scan_flop)
    cells = read_liberty(arguments.liberty, masters)
    patterns = Patterns(arguments.batches, arguments.width, arguments.seed)
    old = Design(old_netlist, cells, patterns)
    new = Design(new_netlist, cells, patterns)

    # registers; spare flops of the routed netlist have no counterpart
    unused = {name for name in old.netlist.instances
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.spare)}
    old_flops = {name: instance for name, instance in flops(old).items() if name not in unused}
    new_flops = flops(new)
    added = sorted(set(new_flops) - set(old_flops))
    dropped = sorted(set(old_flops) - set(new_flops))
    if dropped:
        fail(f"registers of the routed netlist are gone in the new one: {', '.join(dropped[:5])}")
    sources = {}
    for design in (old, new):
        for net, key in design.leaf_of.items():
            if key.startswith(("port:", "clock:")):
                sources.setdefault(design.values[net], key)
    changed = []
    for name in sorted(set(new_flops) & set(old_flops)):
        old_clock = clock_source(old, old.net_of(old_flops[name], "CLK"), sources)
        new_clock = clock_source(new, new.net_of(new_flops[name], "CLK"), sources)
        if old_clock != new_clock:
            fail(f"the clock of {name} moves from {old_clock} to {new_clock}")
        if old.next_state(old_flops[name]) != new.next_state(new_flops[name]):
            changed.append(name)

    # other sinks must keep their function
    for name, instance in new.netlist.instances.items():
        cell = new.cell(instance)
        if cell.kind in ("box", "clock_gate"):
            if name not in old.netlist.instances:
                fail(f"{name} is new, and only new registers and gates are written")
            for pin in cell.inputs:
                new_bits = instance.pins.get(pin, [])
                old_bits = old.netlist.instances[name].pins.get(pin, [])
                if [new.values.get(bit) for bit in new_bits] != [old.values.get(bit) for bit in old_bits]:
                    fail(f"{name}/{pin} changes its function, which the derivation does not rewire")
    for name, direction in new.netlist.ports.items():
        if direction != "output" or name in arguments.ignore_output:
            continue
        for bit in new.netlist.port_bits[name]:
            if new.values.get(bit) != old.values.get(bit):
                fail(f"output {bit} changes its function, which the derivation does not rewire")

    other = Design(other_netlist, cells, patterns) if other_netlist else None
    change = Change(old, new, arguments.prefix, arguments.inverter, unused, other)
    change.new_registers = set(added)
    change.dying = dead_cells(old, [old.net_of(old_flops[name], "D") for name in changed], []) - \
        dead_cells(old, [], [])

    # clock of each new register: that of an existing register on the same
    # clock net, preferably one with the same data or the nearest fan-in
    by_clock = defaultdict(list)
    for name, instance in new_flops.items():
        if name in old_flops:
            by_clock[new.net_of(instance, "CLK")].append(name)
    memo = {}
    clock_peer = {}
    for name in added:
        instance = new_flops[name]
        peers = sorted(by_clock.get(new.net_of(instance, "CLK"), []))
        if not peers:
            fail(f"no existing register shares the clock of {name}")
        data = new.net_of(instance, "D")
        module = name.split(".")[0]
        local = [peer for peer in peers if peer.split(".")[0] == module] or peers
        leaves = fan_in_leaves(new, data, memo)

        def closeness(peer):
            peer_data = new.net_of(new_flops[peer], "D")
            shared = len(leaves & fan_in_leaves(new, peer_data, memo))
            return (peer_data != data, -shared, peer)
        clock_peer[name] = min(local, key=closeness)

    # new registers and their outputs
    scan_flop = cells[arguments.scan_flop]
    change.register_outputs = {}
    for name in added:
        instance = new_flops[name]
        synthesized = new.cell(instance)
        if flop_inverts(synthesized) != flop_inverts(scan_flop) or not set(synthesized.outputs) <= set(scan_flop.outputs):
            fail(f"{arguments.scan_flop} cannot stand for the {instance.master} of {name}")
        change.created_cells.append((name, arguments.scan_flop))
        change.register_outputs[name] = {}
        for pin in new.cell(instance).outputs:
            net = new.net_of(instance, pin)
            if net and new.loads.get(net):
                output = change.new_net()
                change.register_outputs[name][pin] = output
                change.connections.append((name, pin, output))

    # data of new registers, then of changed ones
    for name in added:
        instance = new_flops[name]
        clock = old.net_of(old_flops[clock_peer[name]], "CLK")
        change.reused.add(clock)
        change.connections.append((name, "CLK", clock))
        change.connections.append((name, "D", change.realize(new.net_of(instance, "D"))))
    for name in changed:
        source = change.realize(new.net_of(new_flops[name], "D"))
        change.rewired.append((name, "D", old.net_of(old_flops[name], "D"), source))

    # cells left driving nothing
    removed_loads = [old_net for _, _, old_net, _ in change.rewired]
    masters = dict(change.created_cells)
    added_loads = [net for instance, pin, net in change.connections
                   if net in old.values and pin in cells[masters[instance]].inputs]
    added_loads += [net for _, _, _, net in change.rewired if net in old.values]
    removed = sorted(dead_cells(old, removed_loads, added_loads) - dead_cells(old, [], []))
    removed_nets = set()
    for name in removed:
        instance = old.netlist.instances[name]
        for bits in instance.pins.values():
            removed_nets.update(bit for bit in bits if bit not in ("0", "1"))
    removed_set = set(removed)
    rewired_pins = {(name, pin) for name, pin, _, _ in change.rewired}
    kept = set()
    for net in removed_nets:
        connected = [load for load in old.loads.get(net, [])
                     if load[0] not in removed_set and (load[0], load[1]) not in rewired_pins]
        driver = old.drivers.get(net)
        if connected or net in added_loads or (driver and driver[0] not in removed_set):
            kept.add(net)
    emptied = sorted(removed_nets - kept)
    return change, added, changed, clock_peer, removed, removed_nets, emptied, old


# output

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def tcl_list(items, columns):
    lines = []
    for item in items:
        lines.append("  " + " ".join(tcl_word(str(part)) for part in item[:columns]))
    return "\n".join(lines)


def write_edits(path, change, removed, emptied):
    connections = [(odb_name(instance), pin, odb_name(net)) for instance, pin, net in change.connections]
    rewired = [(odb_name(instance), pin, odb_name(old_net), odb_name(net)) for instance, pin, old_net, net in change.rewired]
    text = f"""set block [ord::get_db_block]
set db [ord::get_db]

proc existing_net {{name}} {{
  set net [$::block findNet $name]
  if {{$net eq "NULL"}} {{
    error "netlist change: no net $name"
  }}
  return $net
}}

proc existing_inst {{name}} {{
  set inst [$::block findInst $name]
  if {{$inst eq "NULL"}} {{
    error "netlist change: no instance $name"
  }}
  return $inst
}}

# new nets
foreach name {{
{tcl_list([(name,) for name in change.created_nets], 1)}
}} {{
  if {{[$block findNet $name] ne "NULL"}} {{
    error "netlist change: net $name exists already"
  }}
  odb::dbNet_create $block $name
}}

# new cells, registers with their synthesis names
foreach {{name master}} {{
{tcl_list([(odb_name(name), master) for name, master in change.created_cells], 2)}
}} {{
  if {{[$block findInst $name] ne "NULL"}} {{
    error "netlist change: instance $name exists already"
  }}
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {{$inst eq "NULL"}} {{
    error "netlist change: cannot create $name of $master"
  }}
  foreach iterm [$inst getITerms] {{
    switch [[$iterm getMTerm] getSigType] {{
      POWER {{ $iterm connect [existing_net VDD] }}
      GROUND {{ $iterm connect [existing_net VSS] }}
    }}
  }}
}}

# pins of the new cells
foreach {{name pin net}} {{
{tcl_list(connections, 3)}
}} {{
  [[existing_inst $name] findITerm $pin] connect [existing_net $net]
}}

# data of the registers whose next state changes
foreach {{name pin old new}} {{
{tcl_list(rewired, 4)}
}} {{
  set iterm [[existing_inst $name] findITerm $pin]
  if {{[[$iterm getNet] getName] ne [[existing_net $old] getName]}} {{
    error "netlist change: $name/$pin is not on $old"
  }}
  $iterm disconnect
  $iterm connect [existing_net $new]
}}

# cells left driving nothing
foreach name {{
{tcl_list([(odb_name(name),) for name in removed], 1)}
}} {{
  odb::dbInst_destroy [existing_inst $name]
}}

# nets left without pins
foreach name {{
{tcl_list([(odb_name(name),) for name in emptied], 1)}
}} {{
  set net [existing_net $name]
  if {{[llength [$net getITerms]] + [llength [$net getBTerms]] > 0}} {{
    error "netlist change: net $name still has pins"
  }}
  odb::dbNet_destroy $net
}}
"""
    text = re.sub(r"\{\n\n\}", "{\n}", text)
    Path(path).write_text(text)


def write_summary(path, change, added, clock_peer, removed, removed_nets, emptied, old, arguments):
    lines = []
    added_masters = defaultdict(int)
    for _, master in change.created_cells:
        added_masters[master] += 1
    removed_masters = defaultdict(int)
    for name in removed:
        removed_masters[old.netlist.instances[name].master] += 1
    lines.append(f"routed netlist      {arguments.routed}")
    lines.append(f"new netlist         {arguments.synthesized}")
    total = arguments.batches * arguments.width
    lines.append(f"patterns            {total} (seed {arguments.seed})")
    if change.reused:
        def rarity(net):
            ones = bin(old.values[net]).count("1")
            return min(ones, total - ones), net
        count, net = min(rarity(net) for net in change.reused)
        lines.append(f"rarest reused net   {net}, off its usual value in {count} patterns")
    lines.append("")
    lines.append(f"cells added         {len(change.created_cells)}")
    for master in sorted(added_masters):
        lines.append(f"  {master:<28} {added_masters[master]:5d}")
    lines.append(f"cells removed       {len(removed)}")
    for master in sorted(removed_masters):
        lines.append(f"  {master:<28} {removed_masters[master]:5d}")
    for name in removed:
        lines.append(f"  removed {name} ({old.netlist.instances[name].master})")
    lines.append("")
    lines.append(f"registers added     {len(added)}")
    for name in added:
        lines.append(f"  {name}  clock of {clock_peer[name]}")
    lines.append(f"registers rewired   {len(change.rewired)}")
    for name, pin, old_net, net in change.rewired:
        lines.append(f"  {name}/{pin}  {old_net} -> {net}")
    lines.append("")
    touched = sorted(set(change.created_nets) | change.reused | {old_net for _, _, old_net, _ in change.rewired}
                     | removed_nets)
    lines.append(f"nets created        {len(change.created_nets)}")
    lines.append(f"nets reused         {len(change.reused)}")
    lines.append(f"nets removed        {len(emptied)}")
    lines.append(f"nets touched        {len(touched)} (pins added or taken away)")
    for net in touched:
        lines.append(f"  {net}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_proof_script(path, added):
    names = "\n".join("  " + tcl_word(odb_name(name)) for name in added)
    text = f"""read_db $::env(ECO_DATABASE)
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# The new flops are stitched later. Both scan pins go to scan_en here, which
# the proof holds at 0, so that they take D and SI is never seen.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name {{
{names}
}} {{
  foreach pin {{SE SI}} {{
    [[$block findInst $name] findITerm $pin] connect $scan_enable
  }}
}}

write_verilog -remove_cells {{TAPCELL* FILLER*}} $::env(ECO_NETLIST)
"""
    Path(path).write_text(text)


def verilog_function(text):
    if re.search(r"[^\w\s()!*+^]", text):
        fail(f"liberty function {text} has an operator that the patch module does not write")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# The change's gates as one module, from the reused nets to the new data of
# the rewired registers, for mapping onto other cells.
def write_patch_module(path, table, change, added):
    if added:
        fail("a patch module holds gates only, and this change adds registers")
    masters = dict(change.created_cells)
    outputs_of = defaultdict(dict)
    inputs_of = defaultdict(dict)
    driven = set()
    for instance, pin, net in change.connections:
        cell = change.old.cells[masters[instance]]
        if pin in cell.outputs:
            outputs_of[instance][pin] = net
            driven.add(net)
        else:
            inputs_of[instance][pin] = net
    sources = sorted({net for _, _, _, net in change.rewired})
    inputs = sorted({net for pins in inputs_of.values() for net in pins.values() if net not in driven} |
                    {net for net in sources if net not in driven})
    if set(inputs) & set(sources):
        fail("a rewired register takes an unchanged net, which needs no gate")
    ports = {net: f"in_{index}" for index, net in enumerate(inputs)}
    ports.update({net: f"out_{index}" for index, net in enumerate(sources)})
    internal = {net: f"w_{index}" for index, net in enumerate(sorted(driven - set(sources)))}

    def name(net):
        return ports.get(net) or internal[net]
    lines = ["module eco_patch ("]
    lines.append(",\n".join(f"  {'input' if net in inputs else 'output'} wire {ports[net]}" for net in inputs + sources))
    lines.append(");")
    lines += [f"  wire {wire};" for wire in internal.values()]
    for instance, _ in change.created_cells:
        cell = change.old.cells[masters[instance]]
        for pin, net in sorted(outputs_of[instance].items()):
            expression = verilog_function(cell.functions[pin])
            for input_pin in sorted(cell.inputs, key=len, reverse=True):
                expression = re.sub(rf"\b{input_pin}\b", name(inputs_of[instance][input_pin]), expression)
            lines.append(f"  assign {name(net)} = {expression};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    rows = [f"{ports[net]}\t{net}\tinput" for net in inputs]
    rows += [f"{ports[net]}\t{net}\toutput\t" + " ".join(f"{instance}/{pin}:{old_net}"
                                                     for instance, pin, old_net, new in change.rewired if new == net)
             for net in sources]
    Path(table).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Derive the netlist edits that take a routed netlist to the function of a newer synthesized one.")
    parser.add_argument("--routed", required=True, help="routed netlist (Verilog) of the database to change")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="liberty files or glob patterns")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--proof-script",
                        help="also write a Tcl that applies ECO_EDITS to ECO_DATABASE, holds the new flops in "
                             "functional mode and writes ECO_NETLIST")
    parser.add_argument("--patch-module", nargs=2, metavar=("VERILOG", "TABLE"),
                        help="also write the change's gates as one module and its ports' nets")
    parser.add_argument("--other-routed",
                        help="routed netlist of the other outline, whose nets must match by name to be reused")
    parser.add_argument("--prefix", default="eco_errlog")
    parser.add_argument("--spare", nargs="*", default=[],
                        help="name patterns of the routed netlist's spare cells, which no net of the change reuses")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--ignore-output", nargs="*", default=["scan_out"])
    parser.add_argument("--batches", type=int, default=96)
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    change, added, changed, clock_peer, removed, removed_nets, emptied, old = derive(arguments)
    write_edits(arguments.edits, change, removed, emptied)
    write_summary(arguments.summary, change, added, clock_peer, removed, removed_nets, emptied, old, arguments)
    if arguments.proof_script:
        write_proof_script(arguments.proof_script, added)
    if arguments.patch_module:
        write_patch_module(*arguments.patch_module, change, added)
    print(f"netlist change: {len(added)} registers added, {len(changed)} rewired, "
          f"{len(change.created_cells)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
