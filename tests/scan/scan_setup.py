#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

# ports held high during shift, where the level has them
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "hresetn")

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
KIT_SUFFIX = "_ASAP7_75t_R"
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")

STITCH_LINE = re.compile(r"^scan: (\d+) flops on (\S+) in (\d+) chains$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class SetupError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise SetupError(f"missing input {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# chain ports of each clock in the flow settings
def read_chain_ports(settings_path):
    text = read_text(settings_path)
    match = re.search(r"^set scan_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        raise SetupError(f"{settings_path}: no scan_chains setting")
    entries = re.findall(r"(\w+)\s+\{\s*(\d+)\s+(\d+)\s*\}", match.group(1))
    if not entries:
        raise SetupError(f"{settings_path}: cannot read scan_chains '{match.group(1)}'")
    return {clock: (int(first), int(count)) for clock, first, count in entries}


# chain lengths as the stitch stage recorded them
def read_stitch_record(level, build, settings_path, log_path=""):
    chain_file = os.path.join(build, level, "scan_chains.txt")
    chains = {}
    if os.path.isfile(chain_file) and not log_path:
        for number, line in enumerate(read_text(chain_file).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
                raise SetupError(f"{chain_file}:{number}: cannot read '{line}'")
            chains[int(fields[0])] = (fields[1], int(fields[2]))
        if not chains:
            raise SetupError(f"{chain_file}: no chains")
        indexed = {}
        for port in sorted(chains):
            clock, length = chains[port]
            indexed[port] = (clock, sum(1 for c, _, _ in indexed.values() if c == clock), length)
        return indexed, chain_file

    # The stitch stage logs only the flops and chains of each clock. It cuts a clock's
    # ordered flops at floor(i * total / count), so the length of each chain follows.
    log_path = log_path or os.path.join(build, level, "place.log")
    totals = {}
    for line in read_text(log_path).splitlines():
        match = STITCH_LINE.match(line.strip())
        if match:
            totals[match.group(2)] = (int(match.group(1)), int(match.group(3)))
    ports = read_chain_ports(settings_path)
    if set(totals) != set(ports):
        raise SetupError(f"{log_path}: stitch lines name clocks {sorted(totals)}, "
                         f"{settings_path} names {sorted(ports)}")
    for clock, (first, count) in ports.items():
        total, logged_count = totals[clock]
        if logged_count != count:
            raise SetupError(f"{log_path}: {logged_count} chains on {clock}, settings give {count}")
        for chain in range(count):
            length = (chain + 1) * total // count - chain * total // count
            chains[first + chain] = (clock, chain, length)
    return chains, f"{log_path} (flops per clock) and the stitch's cut rule"


# output pins of every master, from the LEF views
def read_outputs(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def read_def(path):
    text = read_text(path)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SetupError(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SetupError(f"{path}: no NETS section")
    net_of = {}
    members = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        members[name] = connections
        for instance, pin in connections:
            net_of[(instance, pin)] = name
    return components, net_of, members


def def_name(name):
    return name.replace("\\", "")


# walk each chain back from its scan_out pin to a scan_in pin in the placed DEF
def trace_chains(def_path, lef_paths, block_chains):
    components, net_of, members = read_def(def_path)
    outputs = read_outputs(lef_paths)
    traced = {}
    for (instance, pin), net in net_of.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", def_name(pin))
        if instance != "PIN" or not match:
            continue
        port = int(match.group(1))
        flops = inverters = 0
        blocks = []
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                raise SetupError(f"{def_path}: scan_out[{port}] does not end at a scan_in")
            sources = [def_name(p) for i, p in members[net] if i == "PIN" and def_name(p).startswith("scan_in[")]
            if sources:
                source = int(re.fullmatch(r"scan_in\[(\d+)\]", sources[0]).group(1))
                break
            drivers = [(i, p) for i, p in members[net] if i != "PIN" and p in outputs.get(components.get(i, ""), ())]
            if len(drivers) != 1:
                raise SetupError(f"{def_path}: net {net} on scan_out[{port}] has {len(drivers)} drivers")
            driver, driver_pin = drivers[0]
            master = components[driver]
            if master.startswith("SDFH") and driver_pin == "QN":
                flops += 1
                input_pin = "SI"
            elif master in block_chains and re.fullmatch(r"scan_out\[\d+\]", def_name(driver_pin)):
                chain = int(re.search(r"\d+", def_name(driver_pin)).group())
                _, length, block_inverters = block_chains[master][chain]
                flops += length
                inverters += block_inverters
                blocks.append((driver, chain))
                input_pin = driver_pin.replace("scan_out", "scan_in")
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and driver_pin == "Y":
                inverters += master.startswith(("INV", "CKINV"))
                input_pin = "A"
            else:
                raise SetupError(f"{def_path}: {master} {driver} on the chain to scan_out[{port}]")
            if (driver, input_pin) not in net_of:
                raise SetupError(f"{def_path}: {driver} {input_pin} is not connected")
            net = net_of[(driver, input_pin)]
        if source != port:
            raise SetupError(f"{def_path}: scan_out[{port}] is reached from scan_in[{source}]")
        traced[port] = (flops, inverters, blocks)
    return traced


# where each copy of a block takes its chains on the parent's ports, from the rtl
def read_block_offsets(rtl_path, block, package_path):
    package = read_text(package_path)
    text = read_text(rtl_path)
    offsets = {}
    for match in re.finditer(rf"^\s*{block}\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        port = re.search(r"\.scan_in\(scan_in\[(\d+)\s*\*\s*(\w+)\s*\+:\s*(\w+)\s*\]\)", match.group(2))
        if not port:
            raise SetupError(f"{rtl_path}: cannot read the scan_in connection of {match.group(1)}")
        width = re.search(rf"localparam\s+int\s+{port.group(2)}\s*=\s*(\d+)\s*;", package)
        if not width or port.group(2) != port.group(3):
            raise SetupError(f"{package_path}: cannot read {port.group(2)}")
        offsets[match.group(1)] = int(port.group(1)) * int(width.group(1))
    if not offsets:
        raise SetupError(f"{rtl_path}: no instance of {block}")
    return offsets


def read_netlist(path):
    if not os.path.isfile(path):
        raise SetupError(f"missing input {path}")
    ports = []
    masters = collections.Counter()
    empty = set()
    module = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if module is None:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 0
                ports.append((match.group(1), match.group(4), width))
                continue
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
                if match.group(3).strip().startswith(")"):
                    empty.add(match.group(1))
    if module is None or not ports:
        raise SetupError(f"{path}: no module header")
    return module, ports, masters, empty


# the kit ships models of the regular threshold voltage only, so the others get renamed copies
def write_cell_models(kit_dir, masters, out_dir):
    kit_paths = [os.path.join(kit_dir, name) for name in KIT_FILES]
    kit_text = "\n".join(read_text(path) for path in kit_paths)
    kit_cells = set(re.findall(r"^\s*module\s+(\w+)" + KIT_SUFFIX + r"\b", kit_text, re.M))
    suffixes = {re.search(r"_ASAP7_75t_\w+$", master).group() for master in masters
                if re.search(r"_ASAP7_75t_\w+$", master)}
    files = list(kit_paths)
    without_primitives = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", kit_text, flags=re.M | re.S)
    for suffix in sorted(suffixes - {KIT_SUFFIX}):
        path = os.path.join(out_dir, f"cells{suffix.lower()}.v")
        renamed = re.sub(r"\b(\w+)" + KIT_SUFFIX + r"\b", r"\1" + suffix, without_primitives)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(f"// written by tests/scan/scan_setup.py from the kit's {KIT_SUFFIX[1:]} models\n")
            handle.write(renamed)
        files.append(path)
    return files, kit_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--block-netlist", default="", help="routed netlist of the hardened block")
    parser.add_argument("--block", default="", help="module of the hardened block")
    parser.add_argument("--build", default="build")
    parser.add_argument("--place-log", default="", help="log of the level's stitch, if not in the build folder")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF views")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in list(args.models) + [args.testbench]:
        if not os.path.isfile(path):
            raise SetupError(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    level, ports, masters, empty = read_netlist(args.netlist)
    netlists = [args.netlist]
    cell_lefs = [os.path.join(args.lef, name) for name in CELL_LEFS]

    # the block's own chains, as recorded and as traced in its placed layout
    block_chains = {}
    offsets = {}
    if args.block:
        block_module, _, block_masters, block_empty = read_netlist(args.block_netlist)
        if block_module != args.block:
            raise SetupError(f"{args.block_netlist} holds {block_module}, not {args.block}")
        masters.update(block_masters)
        empty |= block_empty
        netlists.insert(0, args.block_netlist)
        block_record, block_source = read_stitch_record(
            args.block, args.build, os.path.join(args.flow, args.block, "settings.tcl"))
        block_traced = trace_chains(os.path.join(args.build, args.block, "place.def"), cell_lefs, {})
        if set(block_traced) != set(block_record):
            raise SetupError(f"{args.block}: traced chains {sorted(block_traced)}, "
                             f"recorded {sorted(block_record)}")
        for chain, (_, _, length) in block_record.items():
            if block_traced[chain][0] != length:
                raise SetupError(f"{args.block} chain {chain}: {length} flops recorded, "
                                 f"{block_traced[chain][0]} traced")
        block_chains[args.block] = {chain: (clock, length, block_traced[chain][1])
                                    for chain, (clock, _, length) in block_record.items()}
        offsets = read_block_offsets(os.path.join(args.rtl, f"{level}.sv"), args.block,
                                     os.path.join(args.rtl, f"{level}_pkg.sv"))

    # expected chains of the level: its own from the stitch, the blocks' passed through its ports
    record, source = read_stitch_record(level, args.build, os.path.join(args.flow, level, "settings.tcl"),
                                        args.place_log)
    expected = {}
    for port, (clock, index, length) in record.items():
        expected[port] = {"owner": level, "chain": index, "clock": clock, "length": length}
    for instance, offset in offsets.items():
        for chain, (clock, length, _) in block_chains[args.block].items():
            port = offset + chain
            if port in expected:
                raise SetupError(f"scan_in[{port}] is both a chain of {expected[port]['owner']} and of {instance}")
            expected[port] = {"owner": instance, "chain": chain, "clock": clock, "length": length}

    # the placed layout must agree with the record, and gives the inverters on each chain
    lefs = list(cell_lefs)
    if args.block:
        lefs.append(os.path.join(args.build, args.block, f"{args.block}.lef"))
    traced = trace_chains(os.path.join(args.build, level, "place.def"), lefs, block_chains)
    if set(traced) != set(expected):
        raise SetupError(f"{level}: traced chains {sorted(set(traced) ^ set(expected))} differ from the record")
    for port, chain in expected.items():
        flops, inverters, blocks = traced[port]
        if flops != chain["length"]:
            raise SetupError(f"{level} scan_in[{port}]: {chain['length']} flops recorded, {flops} traced")
        if chain["owner"] != level and blocks != [(chain["owner"], chain["chain"])]:
            raise SetupError(f"{level} scan_in[{port}]: the rtl gives {chain['owner']} chain "
                             f"{chain['chain']}, the layout {blocks}")
        chain["invert"] = (flops + inverters) % 2

    width = {name: bits for direction, name, bits in ports if name in ("scan_in", "scan_out")}
    if width.get("scan_in") != width.get("scan_out") or sorted(expected) != list(range(width["scan_in"])):
        raise SetupError(f"{level}: scan ports of {width} bits, chains on {sorted(expected)}")
    clocks = sorted({chain["clock"] for chain in expected.values()} | set(read_chain_ports(
        os.path.join(args.flow, level, "settings.tcl"))))

    # models: kit cells, renamed copies, macros, and empty modules of the physical-only cells
    model_files, kit_cells = write_cell_models(args.kit, masters, args.out)
    known = set(kit_cells) | {os.path.splitext(os.path.basename(path))[0] for path in args.models}
    known |= {args.block} if args.block else set()
    stubs = []
    for master in sorted(masters):
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base in known or master in known:
            continue
        if master not in empty:
            raise SetupError(f"no model of {master}")
        stubs.append(master)
    stub_path = os.path.join(args.out, "physical_cells.v")
    with open(stub_path, "w", encoding="utf-8") as handle:
        handle.write("// written by tests/scan/scan_setup.py\n")
        for master in stubs:
            handle.write(f"module {master};\nendmodule\n")

    # wrapper in shift mode and the expected chains
    chains = [expected[port] for port in range(width["scan_in"])]
    names = [f"{c['owner']} {c['clock']} chain {c['chain']}" for c in chains]
    longest = max(c["length"] for c in chains)
    setup_path = os.path.join(args.out, "scan_setup.sv")
    with open(setup_path, "w", encoding="utf-8") as handle:
        handle.write("// written by tests/scan/scan_setup.py\n")
        handle.write("package scan_setup_pkg;\n\n")
        handle.write(f"  localparam string LEVEL = \"{level}\";\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LONGEST = {longest};\n")
        handle.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        handle.write("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};\n")
        handle.write("  localparam string NAME [CHAINS] = '{\n    "
                     + ",\n    ".join(f"\"{name}\"" for name in names) + "};\n\n")
        handle.write("endpackage\n\n")
        handle.write("module scan_dut (\n  input logic clk,\n")
        handle.write(f"  input logic [{len(chains) - 1}:0] scan_in,\n")
        handle.write(f"  output wire [{len(chains) - 1}:0] scan_out\n);\n\n")
        connections = []
        for direction, name, bits in ports:
            if name in ("scan_in", "scan_out"):
                connections.append(f".{name}({name})")
            elif direction != "input":
                connections.append(f".{name}()")
            elif name in clocks:
                connections.append(f".{name}(clk)")
            elif name in HELD_HIGH:
                connections.append(f".{name}(1'b1)")
            else:
                connections.append(f".{name}('0)")
        handle.write(f"  {level} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\n")
        handle.write("endmodule\n")

    with open(os.path.join(args.out, "files.f"), "w", encoding="utf-8") as handle:
        for path in model_files + [stub_path] + list(args.models) + netlists + [setup_path, args.testbench]:
            handle.write(os.path.abspath(path) + "\n")

    with open(os.path.join(args.out, "chains.txt"), "w", encoding="utf-8") as handle:
        handle.write(f"# written by tests/scan/scan_setup.py: lengths from {source}")
        if args.block:
            handle.write(f", block lengths from {block_source}")
        handle.write(", inverters from the placed DEF\n")
        for port, chain, name in zip(range(len(chains)), chains, names):
            handle.write(f"scan_in[{port}] {name.replace(' ', '_')} {chain['length']} "
                         f"{'inverted' if chain['invert'] else 'true'}\n")

    clock_counts = collections.Counter(c["clock"] for c in chains)
    print(f"scan setup: {level}, {len(chains)} chains ("
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(clock_counts.items()))
          + f"), longest {longest}, lengths from {source}, all agree with the placed DEF")


if __name__ == "__main__":
    try:
        main()
    except SetupError as error:
        print(f"scan setup: error: {error}", file=sys.stderr)
        sys.exit(1)
