#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import re
import sys
import traceback


class NetlistError(Exception):
    pass


def digest(*parts):
    text = "\x1f".join(parts)
    return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^)]*)\)\s*\{|([{}])|\b(direction|clock_gating_integrated_cell)\s*:\s*(\w+)")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open_text(path) as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = "\n".join(line for line in text.splitlines()
                         if "{" in line or "}" in line or "direction" in line or "clock_gating" in line)
        stack = []
        cell = None
        pin_names = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, arguments, brace, attribute, value = match.groups()
            if group:
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "kind": "gate"}
                    cells[arguments.strip().strip('"')] = cell
                elif cell is not None and len(stack) == 3:
                    pin_names = []
                    if group in ("pin", "bus", "bundle"):
                        pin_names = [name.strip().strip('"') for name in arguments.split(",")]
                    elif group in SEQUENTIAL_GROUPS and cell["kind"] == "gate":
                        cell["kind"] = "register"
                    elif group == "memory":
                        cell["kind"] = "macro"
            elif brace == "{":
                stack.append("")
            elif brace == "}":
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell" and len(stack) == 1:
                    cell = None
            elif cell is not None and attribute == "direction" and len(stack) == 3:
                for name in pin_names:
                    cell["pins"][name] = value
            elif cell is not None and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "register"
        if stack:
            raise NetlistError(f"{path}: unbalanced braces")
    if not cells:
        raise NetlistError("no cell read from the liberty files")
    return cells


# verilog

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},.;:=#]))")


def tokenize(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    digits = digits.replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"cannot expand constant {text}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * size
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(size)
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []
        self.parse(tokenize(path))

    def parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        found = False
        while self.position < len(tokens):
            self.expect("module")
            name = self.take("name")
            if name != self.top:
                raise NetlistError(f"{self.path}: module {name} besides {self.top}; a flat netlist is expected")
            found = True
            self.skip_to(";")
            while self.peek() != "endmodule":
                self.statement()
            self.position += 1
        if not found:
            raise NetlistError(f"{self.path}: no module {self.top}")
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position][1]

    def take(self, kind=None):
        token = self.tokens[self.position] if self.position < len(self.tokens) else None
        if token is None or (kind and token[0] != kind):
            raise NetlistError(f"{self.path}: expected {kind} near token {self.position}, got {token}")
        self.position += 1
        return token[1]

    def expect(self, text):
        value = self.take()
        if value != text:
            raise NetlistError(f"{self.path}: expected '{text}', got '{value}' near token {self.position}")

    def skip_to(self, text):
        while self.take() != text:
            pass

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.declaration()
        elif keyword == "assign":
            self.position += 1
            left = self.expression()
            self.expect("=")
            right = self.expression()
            self.expect(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
        else:
            self.instance()

    def declaration(self):
        direction = self.take()
        if direction == "inout":
            raise NetlistError(f"{self.path}: inout ports are not supported")
        bounds = None
        if self.peek() == "[":
            self.position += 1
            msb = int(self.take("number"))
            self.expect(":")
            lsb = int(self.take("number"))
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")
            self.ranges[name] = bounds
            if direction != "wire":
                bits = self.vector_bits(name)
                (self.inputs if direction == "input" else self.outputs).extend(bits)
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected '{separator}' in a declaration of {name}")

    def vector_bits(self, name):
        bounds = self.ranges.get(name, None)
        if name not in self.ranges:
            raise NetlistError(f"{self.path}: {name} is not declared")
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.position += 1
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in an expression")
        if self.position < len(self.tokens) and self.tokens[self.position][1] == "[":
            self.position += 1
            high = int(self.take("number"))
            if self.peek() == ":":
                self.position += 1
                low = int(self.take("number"))
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.vector_bits(value)

    def instance(self):
        master = self.take("name")
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master} are not supported")
        name = self.take("name")
        if self.peek() == "[":
            raise NetlistError(f"{self.path}: instance arrays are not supported ({name})")
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.take("name")
                self.expect("(")
                bits = self.expression() if self.peek() != ")" else []
                self.expect(")")
                pins[pin] = bits
                separator = self.take()
                if separator == ")":
                    break
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' on instance {name}")
        else:
            self.position += 1
        self.expect(";")
        self.instances.append((master, name, pins))


# structure

# drive strength and threshold voltage of a kit cell name (INVx2_ASAP7_75t_L is an INV)
DRIVE_AND_THRESHOLD = re.compile(r"x\d+(p\d+)?f?(DC)?_ASAP7_75t_[A-Z]+$")


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]


class Structure:
    def __init__(self, netlist, library, blocks, scope, by_family=False):
        self.netlist = netlist
        self.scope = scope
        self.by_family = by_family
        self.kind = {}
        self.master = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.hashes = {}
        self.gate_hash = {}
        self.build(library, blocks)

    def in_scope(self, name):
        return any(name == prefix or name.startswith(prefix + ".") for prefix in self.scope)

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise NetlistError(f"{self.netlist.path}: constant {net} driven by {source}")
        if net in self.driver:
            raise NetlistError(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def build(self, library, blocks):
        path = self.netlist.path
        for port in self.netlist.inputs:
            self.drive(port, ("port", port))

        block_pins = []
        for master, name, pins in self.netlist.instances:
            if name in self.master:
                raise NetlistError(f"{path}: two instances named {name}")
            self.master[name] = master
            if master in library:
                cell = library[master]
                self.kind[name] = cell["kind"]
                self.inputs[name] = []
                self.outputs[name] = []
                for pin, bits in pins.items():
                    direction = cell["pins"].get(pin)
                    if direction is None:
                        raise NetlistError(f"{path}: {master} has no pin {pin} ({name})")
                    for pin_bit, net in pin_bits(pin, bits):
                        if direction == "output":
                            self.outputs[name].append((pin_bit, net))
                        elif direction == "input":
                            self.inputs[name].append((pin_bit, net))
                        else:
                            raise NetlistError(f"{path}: pin {pin} of {master} is {direction}")
            elif master in blocks:
                self.kind[name] = "block"
                self.inputs[name] = []
                self.outputs[name] = []
                for pin, bits in pins.items():
                    for pin_bit, net in pin_bits(pin, bits):
                        block_pins.append((name, master, pin, pin_bit, net))
            else:
                raise NetlistError(f"{path}: cell {master} ({name}) is in no liberty file and is not a named block")
            for pin, net in self.outputs[name]:
                self.drive(net, ("cell", name, pin))

        for left, right in self.netlist.aliases:
            self.drive(left, ("alias", right))

        # a block pin drives its net when nothing else does, and must do so on every instance of the block
        output_pins = set()
        for name, master, pin, pin_bit, net in block_pins:
            if not net.startswith("1'b") and net not in self.driver:
                output_pins.add((master, pin))
        for name, master, pin, pin_bit, net in block_pins:
            if (master, pin) in output_pins:
                if net.startswith("1'b") or net in self.driver:
                    raise NetlistError(f"{path}: pin {pin} of block {master} drives on one instance "
                                       f"and is driven on {name}")
                self.outputs[name].append((pin_bit, net))
                self.drive(net, ("cell", name, pin_bit))
            else:
                self.inputs[name].append((pin_bit, net))
        self.block_outputs = sorted(output_pins)

        for name, pins in self.inputs.items():
            for pin, net in pins:
                self.loads[net].append(name)
        for left, right in self.netlist.aliases:
            self.loads[right].append(("alias", left))
        self.undriven = sorted(net for net in self.loads
                               if net not in self.driver and not net.startswith("1'b"))

    def net_hash(self, start):
        hashes = self.hashes
        if start in hashes:
            return hashes[start]
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in hashes:
                stack.pop()
                continue
            if net.startswith("1'b"):
                hashes[net] = digest("constant", net)
                stack.pop()
                continue
            source = self.driver.get(net)
            if source is None:
                hashes[net] = digest("undriven")
                stack.pop()
                continue
            if source[0] == "port":
                hashes[net] = digest("port", net)
                stack.pop()
                continue
            if source[0] == "alias":
                target = source[1]
                if target in hashes:
                    hashes[net] = hashes[target]
                    stack.pop()
                elif net in visiting:
                    raise NetlistError(f"{self.netlist.path}: assign loop at {net}")
                else:
                    visiting.add(net)
                    stack.append(target)
                continue
            _, name, pin = source
            kind = self.kind[name]
            if kind != "gate":
                hashes[net] = digest(kind, name, pin)
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs[name] if input_net not in hashes]
            if pending:
                if net in visiting:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {name}")
                visiting.add(net)
                stack.extend(pending)
                continue
            gate = self.gate_signature(name)
            hashes[net] = digest(gate, pin)
            stack.pop()
        return hashes[start]

    def gate_signature(self, name):
        if name not in self.gate_hash:
            pins = sorted((pin, self.net_hash(net)) for pin, net in self.inputs[name])
            master = self.master[name]
            if self.by_family:
                master = DRIVE_AND_THRESHOLD.sub("", master)
            self.gate_hash[name] = digest(master, *[f"{pin}={value}" for pin, value in pins])
        return self.gate_hash[name]

    def endpoints(self):
        cones = {}
        for name, kind in self.kind.items():
            if kind == "register":
                cones[("register", name)] = self.gate_signature(name)
            elif kind in ("macro", "block"):
                for pin, net in self.inputs[name]:
                    cones[(kind + " input", f"{name}/{pin}")] = self.net_hash(net)
        for port in self.netlist.outputs:
            cones[("output port", port)] = self.net_hash(port)
        return cones

    def gates(self):
        return {name for name, kind in self.kind.items() if kind == "gate"}

    def fan_in_registers(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            if source[0] == "alias":
                stack.append(source[1])
                continue
            name = source[1]
            if self.kind[name] == "gate":
                stack.extend(input_net for _, input_net in self.inputs[name])
            else:
                found.add(name)
        return found

    def port_in_scope(self, port):
        registers = self.fan_in_registers(port)
        return bool(registers) and all(self.in_scope(name) for name in registers)

    def endpoint_in_scope(self, endpoint):
        kind, name = endpoint
        if kind == "output port":
            return self.port_in_scope(name)
        return self.in_scope(name.split("/")[0])

    def reached_endpoints(self, gate):
        found = set()
        seen = set()
        nets = [net for _, net in self.outputs[gate]]
        outputs = set(self.netlist.outputs)
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.add(("output port", net))
            for load in self.loads.get(net, []):
                if isinstance(load, tuple):
                    nets.append(load[1])
                    continue
                kind = self.kind[load]
                if kind == "gate":
                    nets.extend(output_net for _, output_net in self.outputs[load])
                elif kind == "register":
                    found.add(("register", load))
                else:
                    for pin, input_net in self.inputs[load]:
                        if input_net == net:
                            found.add((kind + " input", f"{load}/{pin}"))
        return found


# comparison

def unmatched_gates(one, other):
    counts = collections.Counter(other.gate_signature(name) for name in other.gates())
    unmatched = []
    for name in sorted(one.gates()):
        signature = one.gate_signature(name)
        if counts[signature]:
            counts[signature] -= 1
        else:
            unmatched.append(name)
    return unmatched


def attribute(structure, gates):
    places = {}
    for gate in gates:
        reached = structure.reached_endpoints(gate)
        inside = [endpoint for endpoint in reached if structure.endpoint_in_scope(endpoint)]
        outside = sorted(endpoint for endpoint in reached if not structure.endpoint_in_scope(endpoint))
        if not reached:
            places[gate] = ("unloaded", [])
        elif not outside:
            places[gate] = ("inside", [])
        elif inside:
            places[gate] = ("shared", outside)
        else:
            places[gate] = ("outside", outside)
    return places


def unit(name):
    return re.split(r"[./\[]", name, maxsplit=1)[0]


def grouped(names):
    groups = collections.defaultdict(list)
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name.split("$")[0])
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name.split("$")[0]].append(None)
    for base in sorted(groups):
        indices = sorted((index for index in groups[base] if index is not None), reverse=True)
        if not indices:
            yield base
            continue
        spans = []
        for index in indices:
            if spans and spans[-1][1] == index + 1:
                spans[-1][1] = index
            else:
                spans.append([index, index])
        text = ",".join(str(high) if high == low else f"{high}:{low}" for high, low in spans)
        yield f"{base}[{text}]"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def compare(arguments):
    library = read_liberty(arguments.liberty)
    blocks = set(arguments.block)
    scope = arguments.inside
    scope_text = " and ".join(scope) if scope else "nothing"
    netlists = [Netlist(path, arguments.top) for path in (arguments.reference, arguments.new)]
    reference, new = [Structure(netlist, library, blocks, scope) for netlist in netlists]
    reference_family, new_family = [Structure(netlist, library, blocks, scope, by_family=True)
                                    for netlist in netlists]

    summary = []
    listing = []
    failures = []
    say = summary.append
    note = listing.append

    if scope:
        say(f"structural comparison of {arguments.top}, changes allowed inside {scope_text}")
    else:
        say(f"structural comparison of {arguments.top}, no change allowed")
    say(f"reference  {arguments.reference}")
    say(f"new        {arguments.new}")
    say("")

    def count(structure, kinds):
        return sum(1 for kind in structure.kind.values() if kind in kinds)

    rows = (("cells", ("gate", "register", "macro", "block")), ("registers and clock gates", ("register",)),
            ("gates", ("gate",)), ("macros and blocks", ("macro", "block")))
    say(f"{'':28}{'reference':>10}{'new':>10}")
    for label, kinds in rows:
        say(f"{label:28}{count(reference, kinds):>10}{count(new, kinds):>10}")
    say(f"{'undriven nets with loads':28}{len(reference.undriven):>10}{len(new.undriven):>10}")
    say("")

    if reference.block_outputs != new.block_outputs:
        failures.append("the block pins that drive nets differ between the netlists")

    reference_cones = reference.endpoints()
    new_cones = new.endpoints()
    reference_family_cones = reference_family.endpoints()
    new_family_cones = new_family.endpoints()

    # endpoints of one netlist only
    one_sided = []
    note("endpoints in one netlist only")
    for label, cones, others, structure in (("reference", reference_cones, new_cones, reference),
                                             ("new", new_cones, reference_cones, new)):
        for endpoint in sorted(endpoint for endpoint in cones if endpoint not in others):
            inside = structure.endpoint_in_scope(endpoint)
            one_sided.append((endpoint, inside))
            note(f"  {label:10}{'inside' if inside else 'outside':8}{endpoint[0]} {endpoint[1]}")
            if not inside:
                failures.append(f"{endpoint[0]} {endpoint[1]} is in the {label} netlist only")
    common = sum(1 for endpoint in reference_cones if endpoint in new_cones)
    say(f"endpoints (registers, output ports, macro and block inputs): {common} in both netlists, "
        f"{len(reference_cones) - common} in the reference only, {len(new_cones) - common} in the new only")
    say("")

    # endpoints whose cone differs
    differing = []
    note("")
    note("endpoints whose input cone differs")
    for endpoint in sorted(reference_cones):
        if endpoint not in new_cones or reference_cones[endpoint] == new_cones[endpoint]:
            continue
        inside = reference.endpoint_in_scope(endpoint) and new.endpoint_in_scope(endpoint)
        sizing = reference_family_cones[endpoint] == new_family_cones[endpoint]
        differing.append((endpoint, inside, sizing))
        remark = ", drive strength or threshold voltage only" if sizing else ""
        note(f"  {'inside' if inside else 'outside':8}{endpoint[0]} {endpoint[1]}{remark}")
        if not inside:
            failures.append(f"{endpoint[0]} {endpoint[1]} changes" + (f" outside {scope_text}" if scope else ""))

    kinds = ("register", "output port", "macro input", "block input")
    say(f"{'endpoints whose input cone differs':40}{'inside':>8}{'outside':>9}")
    for kind in kinds:
        inside_count = sum(1 for endpoint, flag, _ in differing if endpoint[0] == kind and flag)
        outside_count = sum(1 for endpoint, flag, _ in differing if endpoint[0] == kind and not flag)
        say(f"  {kind + 's':38}{inside_count:>8}{outside_count:>9}")
    inside_total = sum(1 for _, flag, _ in differing if flag)
    say(f"  {'total':38}{inside_total:>8}{len(differing) - inside_total:>9}")
    outside = [(endpoint, sizing) for endpoint, flag, sizing in differing if not flag]
    if outside:
        sizing_only = sum(1 for _, sizing in outside if sizing)
        say(f"  {sizing_only} of the outside ones differ in drive strength or threshold voltage only")
        say("")
        say("outside endpoints whose cone differs, by unit or port")
        for name, number in sorted(collections.Counter(unit(endpoint[1]) for endpoint, _ in outside).items()):
            say(f"  {name:38}{number:>8}")
    inside_registers = [endpoint[1] for endpoint, flag, _ in differing if flag and endpoint[0] == "register"]
    inside_registers += [endpoint[1] for endpoint, flag in one_sided if flag and endpoint[0] == "register"]
    inside_ports = [endpoint[1] for endpoint, flag, _ in differing if flag and endpoint[0] == "output port"]
    if scope:
        say("")
        say(f"registers inside {scope_text} that differ or are in one netlist only: {len(inside_registers)}")
        for group in grouped(inside_registers):
            say(f"  {group}")
    if inside_ports:
        say(f"output ports driven from {scope_text} whose cone differs: {len(inside_ports)}")
        for group in grouped(inside_ports):
            say(f"  {group}")
    say("")

    # gates without a match
    removed = unmatched_gates(reference, new)
    added = unmatched_gates(new, reference)
    removed_types = collections.Counter(reference.master[name] for name in removed)
    added_types = collections.Counter(new.master[name] for name in added)
    say("gates without a structural match in the other netlist, by cell type")
    say("(a gate with a changed gate anywhere in its fan-in has no match either)")
    say(f"  {'cell type':28}{'removed':>9}{'added':>9}")
    for cell_type in sorted(set(removed_types) | set(added_types)):
        say(f"  {cell_type:28}{removed_types[cell_type]:>9}{added_types[cell_type]:>9}")
    say(f"  {'total':28}{len(removed):>9}{len(added):>9}")
    say("")

    if scope:
        say(f"A gate is counted inside {scope_text} when every register, output port and macro or block input")
        say("that it reaches through gates is inside. A gate that also reaches another endpoint is shared, and")
        say("a shared or outside gate fails the comparison, because it changes that endpoint's cone. An output")
        say(f"port is inside when every register and macro in its fan-in is inside {scope_text}.")
    note("")
    note("gates without a structural match in the other netlist")
    for label, structure, gates in (("removed", reference, removed), ("added", new, added)):
        places = attribute(structure, gates)
        tally = collections.Counter(place for place, _ in places.values())
        say(f"  {label} gates: {tally['inside']} inside, {tally['shared']} shared, "
            f"{tally['outside']} outside, {tally['unloaded']} reaching no endpoint")
        for gate in sorted(places):
            place, endpoints = places[gate]
            shown = ", ".join(f"{kind} {name}" for kind, name in endpoints[:3])
            more = f" and {len(endpoints) - 3} more" if len(endpoints) > 3 else ""
            reach = f": {shown}{more}" if endpoints else ""
            note(f"  {label:8}{place:9}{structure.master[gate]} {gate}{reach}")
            if place != "inside":
                failures.append(f"{place} {label} gate {structure.master[gate]} {gate}")
    say("")

    note("")
    for failure in failures:
        note(f"FAIL {failure}")
    if failures:
        counts = collections.Counter(endpoint[0] for endpoint, _ in outside)
        counts.update(endpoint[0] for endpoint, flag in one_sided if not flag)
        parts = [plural(counts[kind], kind) for kind in kinds if counts[kind]]
        changed = ", ".join(parts) if parts else "gates"
        verb = "changes" if sum(counts.values()) == 1 else "change"
        verdict = f"verdict: FAIL, {changed} {verb}" + (f" outside {scope_text}" if scope else "")
    elif scope:
        verdict = f"verdict: PASS, every change lies inside {scope_text}"
    else:
        verdict = "verdict: PASS, the netlists have the same structure"
    say(verdict)
    note(verdict)
    return summary, listing, not failures


def main():
    parser = argparse.ArgumentParser(description="compare two flat gate netlists by structure")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--inside", action="append", default=[], help="instance allowed to change")
    parser.add_argument("--report", help="summary")
    parser.add_argument("--listing", help="every differing endpoint and unmatched gate")
    arguments = parser.parse_args()

    # a crash must not pass for the exit status of a found change
    try:
        summary, listing, passed = compare(arguments)
    except NetlistError as error:
        summary = listing = [f"ERROR {error}", "verdict: FAIL, the comparison could not run"]
        passed = None
    except Exception:
        traceback.print_exc()
        summary = listing = ["ERROR the comparison stopped", "verdict: FAIL, the comparison could not run"]
        passed = None
    for path, lines in ((arguments.report, summary), (arguments.listing, listing)):
        if path:
            with open(path, "w") as stream:
                stream.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(summary) + "\n")
    if passed is None:
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
