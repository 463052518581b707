#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import ViewError, bus_ranges, read_lef, read_text  # noqa: E402
from spares import read_spares  # noqa: E402

GENERATOR = "scripts/handoff/scan_description.py"

STITCH_LINE = re.compile(r"^scan: (\d+) flops on (\S+) in (\d+) chains$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[{}\[\]:,]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
PLAIN_FLOPS = ("DFF", "DHL", "DLL", "ASYNC")
SPARE_REASON = ("Spare flops are kept for metal-only fixes. Each is a sink of its domain's clock tree with D, SI "
                "and SE tied low, so it holds no state that a pattern loads or observes.")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    base = match.group(2).lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.read(read_text(path))

    def read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        # escaped names end at white space, so one holding a semicolon or parenthesis would split wrongly
        odd = re.search(r"\\[^\s;()]*[;()]", text)
        if odd:
            raise ViewError(f"{self.path}: cannot read the escaped name near '{odd.group()[:60]}'")
        assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                if self.module is not None:
                    raise ViewError(f"{self.path}: holds more than one module")
                self.module = statement.split()[1].split("(")[0]
                continue
            if keyword == "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
                keyword = statement.split(None, 1)[0]
                if keyword == "module":
                    raise ViewError(f"{self.path}: holds more than one module")
            if self.module is None:
                raise ViewError(f"{self.path}: '{statement[:60]}' before the module header")
            match = DECLARATION.match(statement)
            if match:
                msb, lsb = match.group(2), match.group(3)
                for name in match.group(4).split(","):
                    name = name_of(name.strip())
                    if msb is not None:
                        self.vectors[name] = (int(msb), int(lsb))
                    if match.group(1) != "wire":
                        self.ports.append((match.group(1), name))
                continue
            if keyword == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                assigns.append((left, right))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ViewError(f"{self.path}: cannot read '{statement[:80]}'")
            connections = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                connections[pin] = expression
            self.instances[name_of(match.group(2))] = (match.group(1), connections)
        if self.module is None:
            raise ViewError(f"{self.path}: no module")
        for left, right in assigns:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise ViewError(f"{self.path}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.aliases[target] = source

    # bits of an expression, most significant first
    def bits(self, expression):
        tokens = TOKEN.findall(expression)
        if TOKEN.sub(" ", expression).strip():
            raise ViewError(f"{self.path}: cannot read the expression '{expression[:60]}'")
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in ("{", "}", ","):
                continue
            if "'" in token:
                bits += constant_bits(token)
                continue
            if re.fullmatch(r"\d+", token):
                raise ViewError(f"{self.path}: cannot read the expression '{expression[:60]}'")
            name = name_of(token)
            if index < len(tokens) and tokens[index] == "[":
                if index + 2 < len(tokens) and tokens[index + 2] == "]":
                    bits.append(f"{name}[{tokens[index + 1]}]")
                    index += 3
                elif index + 4 < len(tokens) and tokens[index + 2] == ":" and tokens[index + 4] == "]":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                    index += 5
                else:
                    raise ViewError(f"{self.path}: cannot read the expression '{expression[:60]}'")
            elif name in self.vectors:
                msb, lsb = self.vectors[name]
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        return bits

    def port_bits(self, direction):
        result = []
        for port_direction, name in self.ports:
            if port_direction != direction:
                continue
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                step = -1 if msb >= lsb else 1
                result += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                result.append(name)
        return result


class Connectivity:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.drivers = {}
        self.inputs = {}
        self.masters = {}
        for name, (master, connections) in netlist.instances.items():
            macro = macros.get(master)
            if macro is None:
                raise ViewError(f"{netlist.path}: no LEF view of {master} ({name})")
            self.masters[name] = master
            buses = bus_ranges(macro)
            for pin, expression in connections.items():
                bits = netlist.bits(expression)
                if pin in macro.pins:
                    pin_bits = [pin]
                elif pin in buses:
                    msb, lsb = buses[pin]
                    step = -1 if msb >= lsb else 1
                    pin_bits = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    raise ViewError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise ViewError(f"{netlist.path}: {len(bits)} bits on the {len(pin_bits)} of {name} {pin}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.canonical(net)
                    direction = macro.pins[pin_bit].direction
                    if direction == "OUTPUT":
                        if net in self.drivers and not is_constant(net):
                            other = self.drivers[net]
                            raise ViewError(f"{netlist.path}: net {net} is driven by {other[0]} {other[1]} "
                                            f"and {name} {pin_bit}")
                        self.drivers[net] = (name, pin_bit)
                    elif direction == "INPUT":
                        self.inputs[(name, pin_bit)] = net
        self.input_ports = {self.canonical(bit): bit for bit in netlist.port_bits("input")}

    def canonical(self, net):
        seen = 0
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
            seen += 1
            if seen > 1000:
                raise ViewError(f"{self.netlist.path}: assign loop at {net}")
        return net

    def input_net(self, instance, pin):
        return self.inputs.get((instance, pin))


def master_has(macros, master, *pins):
    macro = macros.get(master)
    return macro is not None and all(pin in macro.pins for pin in pins)


# port and inversions of the clock that reaches a pin, through buffers, inverters and clock gates
def clock_source(connectivity, net, cache):
    path = []
    inversions = 0
    while True:
        if net in cache:
            port, more = cache[net]
            inversions += more
            break
        path.append((net, inversions))
        if net in connectivity.input_ports:
            port = connectivity.input_ports[net]
            break
        driver = connectivity.drivers.get(net)
        if driver is None:
            raise ViewError(f"clock net {net} has no driver")
        instance, pin = driver
        master = connectivity.masters[instance]
        if master.startswith(BUFFERS):
            next_pin = "A"
        elif master.startswith(INVERTERS):
            next_pin = "A"
            inversions += 1
        elif master.startswith(CLOCK_GATES) and pin == "GCLK":
            next_pin = "CLK"
        else:
            raise ViewError(f"the clock passes through {master} {instance} {pin}")
        net = connectivity.input_net(instance, next_pin)
        if net is None:
            raise ViewError(f"the clock input {next_pin} of {instance} is not connected")
        if len(path) > 10000:
            raise ViewError(f"the clock of {instance} loops")
    for visited, before in path:
        cache[visited] = (port, inversions - before)
    return port, inversions


def flop_edge(master):
    if master.startswith("SDFH"):
        return 0
    if master.startswith("SDFL"):
        return 1
    raise ViewError(f"cannot tell the clock edge of {master}")


def edge_name(inverted):
    return "falling" if inverted % 2 else "rising"


# one chain walked back from its scan output to the scan input that feeds it
def trace_chain(connectivity, port, blocks):
    net = connectivity.canonical(port)
    elements = []
    inversions = 0
    visited = set()
    last = port
    while True:
        if net in visited:
            raise ViewError(f"{port}: the chain loops at net {net}")
        visited.add(net)
        if is_constant(net):
            raise ViewError(f"{port}: the chain is tied to {net} at {last}, so the trace cannot reach a scan_in")
        if net in connectivity.input_ports:
            source = connectivity.input_ports[net]
            if not re.fullmatch(r"scan_in\[\d+\]", source):
                raise ViewError(f"{port}: the chain starts at the port {source}, not at a scan_in")
            break
        driver = connectivity.drivers.get(net)
        if driver is None:
            raise ViewError(f"{port}: net {net} at {last} has no driver, so the trace cannot reach a scan_in")
        instance, pin = driver
        master = connectivity.masters[instance]
        if master_has(connectivity.macros, master, "SI", "SE") and pin in ("QN", "Q"):
            inversions += pin == "QN"
            elements.append({"flop": instance, "cell": master, "after": inversions})
            next_pin = "SI"
        elif master in blocks and re.fullmatch(r"scan_out\[\d+\]", pin):
            chain = blocks[master]["chains"].get(int(re.search(r"\d+", pin).group()))
            if chain is None:
                raise ViewError(f"{port}: {instance} {pin} is not a chain in the description of {master}")
            inversions += chain["inverted"]
            elements.append({"instance": instance, "block": master, "chain": chain["port"],
                             "length": chain["length"], "after": inversions})
            next_pin = pin.replace("scan_out", "scan_in")
        elif master.startswith(BUFFERS) and pin == "Y":
            next_pin = "A"
        elif master.startswith(INVERTERS) and pin == "Y":
            inversions += 1
            next_pin = "A"
        else:
            raise ViewError(f"{port}: the chain meets {master} {instance} {pin}")
        last = f"{instance} {next_pin}"
        net = connectivity.input_net(instance, next_pin)
        if net is None:
            raise ViewError(f"{port}: {instance} {next_pin} is not connected, so the trace cannot reach a scan_in")
    # polarity at each element's scan input against scan_in, from the inversions after it
    elements.reverse()
    for element in elements:
        element["inverted"] = bool((inversions - element.pop("after")) % 2)
    return source, elements, bool(inversions % 2)


def read_chain_settings(path):
    text = read_text(path)
    match = re.search(r"^set scan_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        raise ViewError(f"{path}: no scan_chains setting")
    entries = re.findall(r"(\w+)\s+\{\s*(\d+)\s+(\d+)\s*\}", match.group(1))
    if not entries:
        raise ViewError(f"{path}: cannot read scan_chains '{match.group(1)}'")
    return {clock: (int(first), int(count)) for clock, first, count in entries}


def read_stitch_log(path):
    totals = {}
    for line in read_text(path).splitlines():
        match = STITCH_LINE.match(line.strip())
        if match:
            totals[match.group(2)] = (int(match.group(1)), int(match.group(3)))
    if not totals:
        raise ViewError(f"{path}: no stitch record")
    return totals


def describe(args):
    macros = read_lef(args.lef)
    blocks = {}
    for path in args.block_description:
        block = json.loads(read_text(path))
        block["chains"] = {chain["port"]: chain for chain in block["chains"]}
        blocks[block["level"]] = block
        block["source"] = path
    netlist = Netlist(args.netlist)
    connectivity = Connectivity(netlist, macros)
    level = netlist.module

    scan_in = [bit for bit in netlist.port_bits("input") if bit.startswith("scan_in[")]
    scan_out = [bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")]
    if not scan_out or len(scan_in) != len(scan_out):
        raise ViewError(f"{args.netlist}: {len(scan_in)} scan_in and {len(scan_out)} scan_out bits")

    # chains, each from its scan output back to its scan input
    cache = {}
    chains = []
    placed = {}
    for port in sorted(scan_out, key=lambda bit: int(re.search(r"\d+", bit).group())):
        index = int(re.search(r"\d+", port).group())
        source, elements, inverted = trace_chain(connectivity, port, blocks)
        if source != f"scan_in[{index}]":
            raise ViewError(f"{port} is fed from {source}")
        domains = set()
        for element in elements:
            key = element.get("flop") or (element["instance"], element["chain"])
            if key in placed:
                raise ViewError(f"{key} is on the chains of {placed[key]} and {port}")
            placed[key] = port
            if "flop" in element:
                clock_net = connectivity.input_net(element["flop"], "CLK")
                if clock_net is None:
                    raise ViewError(f"the clock of {element['flop']} is not connected")
                clock, clock_inversions = clock_source(connectivity, clock_net, cache)
                domains.add((clock, edge_name(flop_edge(element["cell"]) + clock_inversions)))
            else:
                block_chain = blocks[element["block"]]["chains"][element["chain"]]
                clock_net = connectivity.input_net(element["instance"], block_chain["clock"])
                if clock_net is None:
                    raise ViewError(f"the {block_chain['clock']} pin of {element['instance']} is not connected")
                clock, clock_inversions = clock_source(connectivity, clock_net, cache)
                block_edge = 1 if block_chain["edge"] == "falling" else 0
                domains.add((clock, edge_name(block_edge + clock_inversions)))
        if not elements:
            raise ViewError(f"{port} holds no flop")
        if len(domains) != 1:
            raise ViewError(f"{port} holds flops of {sorted(domains)}")
        clock, edge = domains.pop()
        length = sum(1 if "flop" in element else element["length"] for element in elements)
        chains.append({"port": index, "scan_in": source, "scan_out": port, "clock": clock, "edge": edge,
                       "length": length, "inverted": inverted, "elements": elements})

    # spare flops from the list, each placed as listed, clocked and on no chain
    spares = read_spares(args.spares)
    spare_flops = []
    for name, spare in sorted(spares.items()):
        if name not in netlist.instances:
            raise ViewError(f"{args.spares}: {name} is not in {args.netlist}")
        master = netlist.instances[name][0]
        if master != spare["master"]:
            raise ViewError(f"{args.spares}: {name} is a {master} in {args.netlist}, the list gives {spare['master']}")
        if spare["role"] != "spare" or not master_has(macros, master, "SI", "SE"):
            continue
        if name in placed:
            raise ViewError(f"spare flop {name} is on the chain of {placed[name]}")
        clock_net = connectivity.input_net(name, "CLK")
        if clock_net is None:
            raise ViewError(f"the clock of spare flop {name} is not connected")
        clock, clock_inversions = clock_source(connectivity, clock_net, cache)
        if clock != spare["clock"]:
            raise ViewError(f"spare flop {name} is clocked from {clock}, the list gives {spare['clock']}")
        spare_flops.append({"flop": name, "cell": master, "clock": clock,
                            "edge": edge_name(flop_edge(master) + clock_inversions), "island": spare["island"]})

    # every scan flop on exactly one chain or listed as a spare, and every copy of a block with all its chains
    listed = {spare["flop"] for spare in spare_flops}
    off_chain = sorted(name for name, (master, _) in netlist.instances.items()
                       if master_has(macros, master, "SI", "SE") and name not in placed and name not in listed)
    if off_chain:
        raise ViewError(f"{len(off_chain)} scan flops are on no chain and not listed as spares, "
                        f"for example {off_chain[0]}")
    for name, (master, _) in netlist.instances.items():
        if master in blocks:
            missing = [chain for chain in blocks[master]["chains"] if (name, chain) not in placed]
            if missing:
                raise ViewError(f"chains {missing} of {name} reach no scan_out")
    plain = sorted(name for name, (master, _) in netlist.instances.items()
                   if master.startswith(PLAIN_FLOPS) and not master_has(macros, master, "SI"))

    # against the stitch settings and the stitch stage's record
    settings = read_chain_settings(args.settings)
    owned = {}
    for clock, (first, count) in settings.items():
        for port in range(first, first + count):
            owned[port] = clock
    for chain in chains:
        own = all("flop" in element for element in chain["elements"])
        if chain["port"] in owned:
            if not own or chain["clock"] != owned[chain["port"]]:
                raise ViewError(f"{chain['scan_out']}: the settings give a chain of {level} on "
                                f"{owned[chain['port']]}, the netlist has {describe_contents(chain)}")
        elif own or len(chain["elements"]) != 1:
            raise ViewError(f"{chain['scan_out']}: the settings give no chain of {level}, "
                            f"the netlist has {describe_contents(chain)}")
    record = read_stitch_log(args.stitch_log)
    if set(record) != set(settings):
        raise ViewError(f"{args.stitch_log}: the stitch record names clocks {sorted(record)}, "
                        f"the settings {sorted(settings)}")
    for clock, (total, count) in record.items():
        own_chains = [c for c in chains if c["port"] in owned and c["clock"] == clock]
        flops = sum(c["length"] for c in own_chains)
        if len(own_chains) != count or flops != total:
            raise ViewError(f"{args.stitch_log}: the stitch record gives {total} flops on {clock} in {count} "
                            f"chains, the netlist {flops} in {len(own_chains)}")

    return {"generator": GENERATOR, "level": level, "netlist": args.netlist,
            "blocks": {name: block["source"] for name, block in blocks.items()},
            "chains": chains, "plain_flops": plain,
            "spare_list": args.spares, "spare_reason": SPARE_REASON, "spare_flops": spare_flops}


def describe_contents(chain):
    blocks = [f"{e['instance']} chain {e['chain']}" for e in chain["elements"] if "flop" not in e]
    flops = sum(1 for e in chain["elements"] if "flop" in e)
    parts = ([f"{flops} flops on {chain['clock']}"] if flops else []) + blocks
    return ", ".join(parts)


def polarity(inverted):
    return "inverted" if inverted else "true"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def write_text(description, path):
    level = description["level"]
    chains = description["chains"]
    sources = [description["netlist"], description["spare_list"]] + list(description["blocks"].values())
    lines = [f"# generated by {GENERATOR} from {', '.join(sources)}",
             "# Chains shift with test_mode and scan_en high, one flop a cycle on the clock edge given.",
             "# Polarity is that of the bit at scan_out, or held in a flop, against the bit presented at scan_in.",
             ""]

    rows = []
    for chain in chains:
        contents = "own flops" if all("flop" in e for e in chain["elements"]) else describe_contents(chain)
        rows.append((chain["scan_in"], chain["scan_out"], chain["clock"], chain["edge"], chain["length"],
                     polarity(chain["inverted"]), contents))
    counts = collections.Counter(chain["clock"] for chain in chains)
    lines.append(f"{level}: {len(chains)} chains ("
                 + ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))
                 + f"), longest {max(c['length'] for c in chains)} flops")
    lines += table(("scan in", "scan out", "clock", "edge", "flops", "scan out polarity", "contents"), rows)

    copies = collections.defaultdict(list)
    for chain in chains:
        for element in chain["elements"]:
            if "flop" not in element:
                copies[element["instance"]].append((element["chain"], chain))
    for instance in sorted(copies, key=lambda copy: min(chain["port"] for _, chain in copies[copy])):
        block = next(e["block"] for c in chains for e in c["elements"] if e.get("instance") == instance)
        lines += ["", f"{instance}: copy of {block}, whose own chains are listed in its description"]
        rows = [(f"{block_chain}", chain["scan_in"], chain["scan_out"], chain["length"], polarity(chain["inverted"]))
                for block_chain, chain in sorted(copies[instance], key=lambda item: item[0])]
        lines += table((f"{block} chain", "scan in", "scan out", "flops", "scan out polarity"), rows)

    for chain in chains:
        flops = [e for e in chain["elements"] if "flop" in e]
        if not flops:
            continue
        lines += ["", f"chain {chain['port']}: {chain['scan_in']} to {chain['scan_out']}, {chain['clock']} "
                  f"{chain['edge']} edge, {chain['length']} flops in shift order"]
        rows = [(position, e["flop"], e["cell"], polarity(e["inverted"]))
                for position, e in enumerate(chain["elements"], 1)]
        lines += table(("position", "flop", "cell", "polarity"), rows)

    spare_flops = description["spare_flops"]
    lines += ["", f"spare flops on no chain: {len(spare_flops)}, as listed in {description['spare_list']}",
              description["spare_reason"]]
    if spare_flops:
        rows = [(e["flop"], e["cell"], e["clock"], e["edge"], e["island"]) for e in spare_flops]
        lines += table(("flop", "cell", "clock", "edge", "island"), rows)

    if description["plain_flops"]:
        lines += ["", f"flops without scan, on no chain: {len(description['plain_flops'])}"]
        lines += description["plain_flops"]

    with open(path + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every master in the netlist")
    parser.add_argument("--block-description", nargs="*", default=[], help="scan descriptions of hardened blocks")
    parser.add_argument("--settings", required=True, help="flow settings of the level, with scan_chains")
    parser.add_argument("--stitch-log", required=True, help="log of the stage that stitched the chains")
    parser.add_argument("--spares", required=True, help="spare cell list of the level, from the island placement")
    parser.add_argument("--out", required=True, help="description, written as OUT.txt and OUT.json")
    args = parser.parse_args()

    description = describe(args)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_text(description, args.out + ".txt")
    with open(args.out + ".json.new", "w", encoding="utf-8") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    os.replace(args.out + ".json.new", args.out + ".json")
    chains = description["chains"]
    print(f"scan description: {description['level']}, {len(chains)} chains, "
          f"{sum(c['length'] for c in chains)} flops, longest {max(c['length'] for c in chains)}, "
          f"{len(description['spare_flops'])} spare flops on no chain, written to {args.out}.txt and .json")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"scan description: error: {error}", file=sys.stderr)
        sys.exit(1)
