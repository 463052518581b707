#!/usr/bin/env python3

import argparse
import collections
import json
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

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
CASE_FLOP = re.compile(r"@chain (\d+) flop (\d+)@")
SCAN_FLOPS = ("SDFH", "SDFL")


class SetupError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise SetupError(f"missing input {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def read_description(path):
    try:
        description = json.loads(read_text(path))
        chains = {chain["port"]: chain for chain in description["chains"]}
        level = description["level"]
    except (ValueError, KeyError, TypeError) as error:
        raise SetupError(f"{path}: cannot read the scan description ({error})")
    return level, chains


# every scan flop of a netlist is on a chain of its description or is one of the description's spare flops,
# which stay off the chains with the reason that the description gives
def check_spare_flops(netlist, scan_flops, description_path):
    try:
        description = json.loads(read_text(description_path))
        chained = {element["flop"] for chain in description["chains"] for element in chain["elements"]
                   if "flop" in element}
        spares = {spare["flop"] for spare in description["spare_flops"]}
        reason = description["spare_reason"]
    except (ValueError, KeyError, TypeError) as error:
        raise SetupError(f"{description_path}: cannot read the chains and spare flops ({error})")
    unlisted = sorted(scan_flops - chained - spares)
    if unlisted:
        raise SetupError(f"{netlist}: {len(unlisted)} scan flops are on no chain of {description_path} and not "
                         f"listed as spares, for example {unlisted[0]}")
    missing = sorted(spares - scan_flops)
    if missing:
        raise SetupError(f"{netlist}: {len(missing)} spare flops of {description_path} are no scan flops of the "
                         f"netlist, for example {missing[0]}")
    print(f"scan setup: {description['level']}, {len(spares)} spare flops on no chain. {reason}")


# a case names flops by their place in the description, written here as the netlist spells them
def resolve_case(case_path, description_path):
    _, chains = read_description(description_path)

    def flop_pattern(match):
        chain, position = int(match.group(1)), int(match.group(2))
        if chain not in chains or not 1 <= position <= len(chains[chain]["elements"]):
            raise SetupError(f"{case_path}: no flop {position} on chain {chain}")
        name = chains[chain]["elements"][position - 1].get("flop")
        if name is None:
            raise SetupError(f"{case_path}: element {position} of chain {chain} is not a flop")
        if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
            name = "\\" + name
        return re.sub(r"([\\\[\].*^$/])", r"\\\1", name)

    return CASE_FLOP.sub(flop_pattern, read_text(case_path))


def read_netlist(path):
    if not os.path.isfile(path):
        raise SetupError(f"missing input {path}")
    ports = []
    masters = collections.Counter()
    empty = set()
    scan_flops = set()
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
                if match.group(1).startswith(SCAN_FLOPS):
                    scan_flops.add(match.group(2).lstrip("\\"))
    if module is None or not ports:
        raise SetupError(f"{path}: no module header")
    return module, ports, masters, empty, scan_flops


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
    parser.add_argument("--description", required=True, help="scan description of the level, in JSON")
    parser.add_argument("--resolve-case", default="", help="write this bad case with its flops named, and stop")
    parser.add_argument("--netlist", help="routed netlist of the level")
    parser.add_argument("--block-netlist", default="", help="routed netlist of the hardened block")
    parser.add_argument("--block", default="", help="module of the hardened block")
    parser.add_argument("--models", nargs="+", help="macro models")
    parser.add_argument("--kit", help="folder of the kit's cell models")
    parser.add_argument("--testbench")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.resolve_case:
        sys.stdout.write(resolve_case(args.resolve_case, args.description))
        return
    for option in ("netlist", "models", "kit", "testbench", "out"):
        if not getattr(args, option):
            parser.error(f"--{option.replace('_', '-')} is needed")

    for path in list(args.models) + [args.testbench]:
        if not os.path.isfile(path):
            raise SetupError(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    level, ports, masters, empty, scan_flops = read_netlist(args.netlist)
    netlists = [args.netlist]
    if args.block:
        block_module, _, block_masters, block_empty, block_scan_flops = read_netlist(args.block_netlist)
        if block_module != args.block:
            raise SetupError(f"{args.block_netlist} holds {block_module}, not {args.block}")
        masters.update(block_masters)
        empty |= block_empty
        netlists.insert(0, args.block_netlist)

    # expected chains from the level's scan description, which the netlist itself was traced for
    described_level, described = read_description(args.description)
    if described_level != level:
        raise SetupError(f"{args.description} describes {described_level}, the netlist holds {level}")
    width = {name: bits for direction, name, bits in ports if name in ("scan_in", "scan_out")}
    if width.get("scan_in") != width.get("scan_out") or sorted(described) != list(range(width["scan_in"])):
        raise SetupError(f"{level}: scan ports of {width} bits, chains on {sorted(described)} in {args.description}")
    expected = {}
    own_index = collections.Counter()
    for port in sorted(described):
        chain = described[port]
        blocks = [element for element in chain["elements"] if "flop" not in element]
        if blocks:
            if len(blocks) != 1 or len(chain["elements"]) != 1:
                raise SetupError(f"{args.description}: scan_in[{port}] mixes flops and blocks")
            if blocks[0]["block"] != args.block:
                raise SetupError(f"{args.description}: scan_in[{port}] runs through {blocks[0]['block']}, "
                                 f"which is not the block given")
            owner, index = blocks[0]["instance"], blocks[0]["chain"]
        else:
            owner, index = level, own_index[chain["clock"]]
            own_index[chain["clock"]] += 1
        expected[port] = {"owner": owner, "chain": index, "clock": chain["clock"], "length": chain["length"],
                          "invert": int(chain["inverted"])}
    clocks = sorted({chain["clock"] for chain in expected.values()})
    check_spare_flops(args.netlist, scan_flops, args.description)
    if args.block:
        blocks = json.loads(read_text(args.description)).get("blocks", {})
        if args.block not in blocks:
            raise SetupError(f"{args.description} names no description of {args.block}")
        check_spare_flops(args.block_netlist, block_scan_flops, blocks[args.block])
    for clock in clocks:
        if not any(name == clock and direction == "input" for direction, name, _ in ports):
            raise SetupError(f"{level}: the description's clock {clock} is not an input of the netlist")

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
        handle.write(f"# written by tests/scan/scan_setup.py from {args.description}\n")
        for port, chain, name in zip(range(len(chains)), chains, names):
            handle.write(f"scan_in[{port}] {name.replace(' ', '_')} {chain['length']} "
                         f"{'inverted' if chain['invert'] else 'true'}\n")

    clock_counts = collections.Counter(c["clock"] for c in chains)
    print(f"scan setup: {level}, {len(chains)} chains ("
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(clock_counts.items()))
          + f"), longest {longest}, chains from {args.description}")


if __name__ == "__main__":
    try:
        main()
    except SetupError as error:
        print(f"scan setup: error: {error}", file=sys.stderr)
        sys.exit(1)
