#!/usr/bin/env python3
import argparse
import datetime
import json
import os
import re
import sys
import textwrap
from functools import lru_cache
from pathlib import Path

GENERATOR = "scripts/handoff/mbist_description.py"
ENGINE_MODULE = "aou_march_engine"
CONTROL_MODULE = "aou_top_control"


class Stop(Exception):
    pass


def stop(message):
    raise Stop(message)


def number(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"(\d*)'([sS]?)([dDhHbBoO])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(4), {"d": 10, "h": 16, "b": 2, "o": 8}[sized.group(3).lower()])
    if re.fullmatch(r"\d+", text):
        return int(text)
    stop(f"cannot read the number {text!r}")


def matching(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    stop("unbalanced parentheses")


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def concat_items(expression):
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return None
    inner = expression[1:-1].strip()
    if re.match(r"^\d+\s*\{", inner):
        return None
    return split_top(inner)


def base_name(expression):
    found = re.fullmatch(r"(\w+)(?:\s*\[\s*(\d+)\s*\])?", expression.strip())
    if not found:
        return None, None
    return found.group(1), None if found.group(2) is None else int(found.group(2))


# rtl reading, one module a file

class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = {}
        self.dims = {}
        self.instances = {}
        self.assigns = []
        self.registers = []
        self.params = {}


def read_modules(files, masters):
    texts = {}
    for path in files:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for found in re.finditer(r"^\s*(module|package)\s+(\w+)(.*?)^\s*end(?:module|package)", text, re.M | re.S):
            texts[found.group(2)] = found.group(0)
    known = set(texts) | set(masters)
    modules = {}
    for name, text in texts.items():
        module = Module(name, text)
        for found in re.finditer(r"^\s*localparam\s+(?:int\s+|logic\s*(?:\[[^\]]*\]\s*)?)?(\w+)\s*=\s*([^;]+);", text, re.M):
            try:
                module.params[found.group(1)] = number(found.group(2))
            except Stop:
                pass
        for found in re.finditer(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?((?:\[[^\]]*\]\s*)*)(\w+)", text, re.M):
            module.ports[found.group(3)] = found.group(1)
            module.dims[found.group(3)] = re.findall(r"\[([^\]]*)\]", found.group(2))
        for found in re.finditer(r"^\s*logic\s+((?:\[[^\]]*\]\s*)*)(\w+)\s*;", text, re.M):
            module.dims[found.group(2)] = re.findall(r"\[([^\]]*)\]", found.group(1))
        for found in re.finditer(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", text, re.M | re.S):
            module.assigns.append((found.group(1), " ".join(found.group(2).split())))
        for found in re.finditer(r"^\s*(\w+(?:\s*\[[^\]]*\])?)\s*<=\s*(.*?);", text, re.M | re.S):
            module.registers.append((" ".join(found.group(1).split()), " ".join(found.group(2).split())))
        for found in re.finditer(r"^[ \t]*(\w+)\b", text, re.M):
            kind = found.group(1)
            if kind not in known or kind == name:
                continue
            position = found.end()
            while text[position].isspace():
                position += 1
            if text[position] == "#":
                position = matching(text, text.index("(", position)) + 1
            instance = re.match(r"\s*(\w+)\s*\(", text[position:])
            if not instance:
                continue
            open_at = position + instance.end() - 1
            close_at = matching(text, open_at)
            connections = {}
            for part in split_top(text[open_at + 1:close_at]):
                connection = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, re.S)
                if not connection:
                    stop(f"{name}: cannot read the connection {part!r} of {instance.group(1)}")
                connections[connection.group(1)] = " ".join(connection.group(2).split())
            module.instances[instance.group(1)] = (kind, connections)
        modules[name] = module
    return modules


def param(modules, module, name):
    for owner in (module, *[m for m in modules.values() if m.name.endswith("_pkg")]):
        if name in owner.params:
            return owner.params[name]
    stop(f"{module.name}: no value for {name}")


def declared_width(module, name):
    if name not in module.dims:
        stop(f"{module.name}: {name} is not declared")
    total = 1
    for dim in module.dims[name]:
        high, low = dim.split(":")
        total *= abs(number(high) - number(low)) + 1
    return total


# macros in the final layouts

def def_components(path):
    components = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    if not inside:
        stop(f"{path}: no COMPONENTS section")
    return components


@lru_cache(maxsize=None)
def lef_is_block(lef_dir, master):
    path = Path(lef_dir, f"{master}.lef")
    if not path.is_file():
        return False
    return re.search(rf"MACRO\s+{re.escape(master)}\b.*?CLASS\s+BLOCK\b", path.read_text(), re.S) is not None


def layout_macros(layouts, top, lef_dir):
    found = []
    for name, master in def_components(layouts[top]):
        if master in layouts:
            for inner_name, inner_master in def_components(layouts[master]):
                if inner_master not in layouts and lef_is_block(lef_dir, inner_master):
                    found.append({"copy": name, "name": inner_name, "master": inner_master, "level": master})
        elif lef_is_block(lef_dir, master):
            found.append({"copy": None, "name": name, "master": master, "level": top})
    return found


# rtl paths and traces

def rtl_path(modules, level, dotted, master):
    path = []
    module = modules[level]
    names = dotted.split(".")
    for index, name in enumerate(names):
        if name not in module.instances:
            stop(f"{dotted}: {module.name} has no instance {name}")
        kind = module.instances[name][0]
        path.append((module.name, name))
        if index == len(names) - 1:
            if kind != master:
                stop(f"{dotted}: the layout's master {master} is {kind} in the RTL")
        elif kind not in modules:
            stop(f"{dotted}: {kind} is no RTL module")
        else:
            module = modules[kind]
    return path


def engine_instances(module):
    return {name: connections for name, (kind, connections) in module.instances.items() if kind == ENGINE_MODULE}


def is_bist_module(modules, kind):
    return kind in modules and bool(engine_instances(modules[kind]))


def trace_to_bist(modules, path):
    wrapper_parent, wrapper_instance = path[-2]
    wrapper_kind, wrapper_connections = modules[wrapper_parent].instances[wrapper_instance]
    outputs = [port for port, direction in modules[wrapper_kind].ports.items() if direction == "output"]
    queue = []
    for port in outputs:
        signal, element = base_name(wrapper_connections.get(port, ""))
        if signal:
            queue.append((len(path) - 2, signal, element))
    seen = set()
    hits = []
    while queue:
        state = queue.pop()
        if state in seen:
            continue
        seen.add(state)
        depth, signal, element = state
        module = modules[path[depth][0]]
        for instance, (kind, connections) in module.instances.items():
            if not is_bist_module(modules, kind):
                continue
            for port, expression in connections.items():
                if expression == signal and modules[kind].ports.get(port) == "input":
                    hits.append((tuple(path[:depth]) + ((module.name, instance),), kind, port, element))
        for target, source in module.assigns:
            if source == signal:
                queue.append((depth, target, element))
            items = concat_items(source)
            if items and signal in items and element is None:
                outer = module.dims.get(target, [])
                if len(outer) != 2 or abs(number(outer[0].split(":")[0]) - number(outer[0].split(":")[1])) + 1 != len(items):
                    stop(f"{module.name}: {target} is no array of the {len(items)} words joined into it")
                queue.append((depth, target, len(items) - 1 - items.index(signal)))
        if module.ports.get(signal) == "output" and depth > 0:
            parent, instance = path[depth - 1]
            expression = modules[parent].instances[instance][1].get(signal, "")
            name, index = base_name(expression)
            if name and (index is None or element is None):
                queue.append((depth - 1, name, element if index is None else index))
    if len(hits) != 1:
        stop(f"{'.'.join(name for _, name in path)}: read data reaches {len(hits)} BIST inputs, not one")
    return hits[0]


def condition_holds(modules, module, condition, step):
    text = condition
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", condition)), key=len, reverse=True):
        if name == "step":
            value = step
        elif name == "launch":
            value = 1
        else:
            value = param(modules, module, name)
        text = re.sub(rf"\b{name}\b", str(value), text)
    text = re.sub(r"\d+'\((\d+)\)", r"\1", text).replace("&&", " and ").replace("||", " or ")
    if not re.fullmatch(r"(?:[\d\s()&|<>=!]|and|or)+", text):
        stop(f"{module.name}: cannot evaluate {condition!r}")
    try:
        return bool(eval(text))
    except SyntaxError:
        stop(f"{module.name}: cannot evaluate {condition!r}")


def bist_step(modules, kind, port, element):
    module = modules[kind]
    text = module.text
    sequence = re.search(r"(\w+)\[step\]\s*<=\s*(\w+)\s*;\s*if\s*\(\s*step\s*==\s*(\w+)\s*\)", text)
    if not sequence or not re.search(r"step\s*<=\s*step\s*\+\s*1'b1\s*;", text):
        stop(f"{kind}: no step sequence of the form fail[step] <= ..., step <= step + 1")
    fail_port = sequence.group(1)
    last = param(modules, module, sequence.group(3))
    engines = engine_instances(module)
    selected = port
    step = None
    if element is not None:
        for loop in re.finditer(r"for\s*\(\s*int\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin(.*?)\bend\s*\bend", text, re.S):
            variable, count, body = loop.group(1), int(loop.group(2)), loop.group(3)
            if not re.search(rf"if\s*\(\s*step\s*==\s*\d+'\(\s*{variable}\s*\)\s*\)", body):
                continue
            pick = re.search(rf"(\w+)\s*=\s*{port}\s*\[\s*{variable}\s*\]\s*;", body)
            if pick and element < count:
                selected = pick.group(1)
                step = element
        if step is None:
            stop(f"{kind}: no step selects {port}[{element}]")
    users = [name for name, connections in engines.items() if connections.get("mem_rd_data") == selected]
    if len(users) != 1:
        stop(f"{kind}: {selected} feeds {len(users)} march engines")
    engine = users[0]
    start = engines[engine].get("start", "")
    active = [value for value in range(last + 1) if condition_holds(modules, module, start, value)]
    if step is None:
        if len(active) != 1:
            stop(f"{kind}: {engine} starts at {len(active)} steps, so {port} has no single step")
        step = active[0]
    elif step not in active:
        stop(f"{kind}: {engine} does not start at step {step}")
    return {"step": step, "steps": last + 1, "engine": engine, "fail_port": fail_port}


def trace_fail_bit(modules, chain, bist_instance, fail_port, step, stop_signal):
    owner = modules[chain[-1][0]]
    name, index = base_name(owner.instances[bist_instance][1].get(fail_port, ""))
    if not name:
        stop(f"{owner.name}: {fail_port} of {bist_instance} is not a plain net")
    queue = [(tuple(chain), name, index, 0)]
    seen = set()
    hits = set()
    while queue:
        state = queue.pop()
        if state in seen:
            continue
        seen.add(state)
        chain, signal, element, offset = state
        module = modules[chain[-1][0]]
        if len(chain) == 1 and signal == stop_signal:
            hits.add(offset + step)
            continue
        for target, source in module.registers + module.assigns:
            if source == signal:
                queue.append((chain, target, element, offset))
                ranged = re.fullmatch(r"(\w+)\[\s*(\d+)\s*:\s*(\d+)\s*\]", target)
                if ranged and element is None:
                    queue.append((chain, ranged.group(1), None, offset + int(ranged.group(3))))
            sliced = re.fullmatch(r"(\w+)\[\s*(\w+)\s*\*\s*(\d+)\s*\+:\s*(\d+)\s*\]", target)
            if (element is not None and sliced and sliced.group(3) == sliced.group(4)
                    and source == f"{signal}[{sliced.group(2)}]"):
                queue.append((chain, sliced.group(1), None, offset + element * int(sliced.group(3))))
        for instance, (kind, connections) in module.instances.items():
            if kind not in modules:
                continue
            for port, expression in connections.items():
                if expression == signal and modules[kind].ports.get(port) == "input":
                    queue.append((chain + ((kind, instance),), port, element, offset))
        if module.ports.get(signal) == "output" and len(chain) > 1:
            parent = modules[chain[-2][0]]
            name, index = base_name(parent.instances[chain[-1][1]][1].get(signal, ""))
            if name and (index is None or element is None):
                queue.append((chain[:-1], name, element if index is None else index, offset))
    if len(hits) != 1:
        stop(f"the fail bit of step {step} of {bist_instance} reaches {sorted(hits)} of the status register, not one bit")
    return hits.pop()


# march elements, as the engine codes them

def march_elements(modules):
    engine = modules[ENGINE_MODULE]
    text = engine.text
    count = engine.params.get("ELEMENTS")
    codes = {int(index): number(code) for index, code in
             re.findall(r"^\s*\d+'d(\d+)\s*:\s*element_code\s*=\s*([\d']+b[01]+)\s*;", text, re.M)}
    default = re.search(r"default\s*:\s*element_code\s*=\s*([\d']+b[01]+)\s*;", text)
    if count is None or not default or sorted(codes) != list(range(count - 1)):
        stop(f"{ENGINE_MODULE}: element codes do not cover ELEMENTS")
    codes[count - 1] = number(default.group(1))
    fields = {}
    for field in ("element_has_read", "element_has_write", "element_down"):
        found = re.search(rf"assign\s+{field}\s*=\s*current_code\[(\d)\]\s*;", text)
        if not found:
            stop(f"{ENGINE_MODULE}: no code bit for {field}")
        fields[field] = int(found.group(1))
    value = re.search(r"assign\s+next_value\s*=\s*following_code\[(\d)\]\s*\^\s*~next_is_read\s*;", text)
    background = re.search(r"assign\s+mem_wr_data\s*=\s*\{(\d+)\{data_bit\}\}\s*;", text)
    if not value or not background:
        stop(f"{ENGINE_MODULE}: the read value bit or the data background is not where it is expected")
    elements = []
    for index in range(count):
        code = codes[index]
        read_value = code >> int(value.group(1)) & 1
        operations = []
        if code >> fields["element_has_read"] & 1:
            operations.append(f"r{read_value}")
        if code >> fields["element_has_write"] & 1:
            operations.append(f"w{1 - read_value}")
        arrow = "\u21d3" if code >> fields["element_down"] & 1 else "\u21d1"
        elements.append(f"{arrow}({', '.join(operations)})")
    return elements, int(background.group(1))


# register map, from the package and the register blocks

def register_map(modules):
    registers = {}
    for module in modules.values():
        for name, value in module.params.items():
            if name.startswith("REG_"):
                registers[name[4:]] = value
    if not registers:
        stop("no REG_ offsets in the RTL packages")
    identity = param(modules, modules["aou_pkg"], "ID_VALUE")
    control = modules[CONTROL_MODULE]
    start = re.search(r"assign\s+mbist_start\s*=.*?access_index\s*==\s*INDEX_MBIST_CTRL\s*&&\s*access_wdata\[(\d+)\]", control.text, re.S)
    if not start:
        stop(f"{CONTROL_MODULE}: no start bit in the MBIST_CTRL write")
    read_back = re.findall(r"\bINDEX_MBIST_FAIL\s*:\s*ack_rdata\s*<=\s*([^;]*);", control.text)
    items = concat_items(read_back[0]) if len(read_back) == 1 else None
    if not items or items[-1] != "mbist_fail":
        stop(f"{CONTROL_MODULE}: MBIST_FAIL does not read back as the low bits of the reply")
    fail_width = declared_width(control, "mbist_fail")
    top = modules["aou"]
    status = top.instances["u_reg_crossing"][1].get("core_status", "")
    status_items = concat_items(status)
    ahb = modules["aou_ahb_regs"]
    status_read = re.search(r"\{27'd0,\s*core_status,\s*!core_up\}", ahb.text)
    data_read = re.search(r"ahb_hrdata\s*<=\s*\{reply_rdata\[(\d+)\],\s*(\d+)'d0,\s*reply_rdata\[(\d+):0\]\}", ahb.text)
    if not status_items or not status_read or not data_read:
        stop("the STATUS and read data layout of the AHB-Lite target is not where it is expected")
    if int(data_read.group(3)) + 1 < fail_width:
        stop(f"AHB-Lite read data keeps {int(data_read.group(3)) + 1} low reply bits, fewer than MBIST_FAIL's {fail_width}")
    crossing = modules["aou_reg_crossing"].instances["u_reply_sync"][1]
    sent, received = concat_items(crossing["d"]), concat_items(crossing["q"])
    if not sent or "ack_rdata" not in sent or sent.index("ack_rdata") != received.index("reply_rdata"):
        stop("aou_reg_crossing: the reply data does not cross in place")
    status_bits = {"core in reset": 0}
    for position, item in enumerate(reversed(status_items)):
        status_bits[item] = position + 1
    return {"offsets": registers, "identity": identity, "start_bit": int(start.group(1)),
            "fail_width": fail_width, "status": status_bits}


# interface document

def interface_facts(path):
    raw = Path(path).read_text()
    text = " ".join(raw.split())
    facts = {"title": raw.lstrip().splitlines()[0].strip()}
    rows = re.findall(r"\* - (0x[0-9a-f]{2}) - (\w+) - (RO|RW) - (hclk|clk) - (.*?)(?= \* - 0x|\.\. |$)", text)
    facts["registers"] = {name: (int(offset, 16), access, content) for offset, name, access, side, content in rows}
    stride = re.search(r"bit ``(\d+)\*s \+ m`` fails macro m of slice s, bits (\d+) to (\d+) the host-forward (\w+), (\w+) and (\w+) macros", text)
    numbered = re.search(r"Slice macros are numbered (.*?)\. Slice s is (.*?) for s = 0 to (\d+)\.", text)
    cycles = re.search(r"run takes ([\d,]+) ``clk`` cycles from (.*?)\.", text)
    if not stride or not numbered or not cycles or not facts["registers"]:
        stop(f"{path}: the register table, the MBIST_FAIL bits or the MBIST run length is not where it is expected")
    facts["stride"] = int(stride.group(1))
    facts["top_first"] = int(stride.group(2))
    facts["top_macros"] = [stride.group(4), stride.group(5), stride.group(6)]
    facts["slice_macros"] = {int(index): words.split()[0] for index, words in
                             re.findall(r"(\d+) ([a-z]+(?: [a-z]+)*?)(?:,| and|$)", numbered.group(1))}
    facts["slices"] = re.findall(r"``(\w+)``", numbered.group(2))
    facts["cycles"] = int(cycles.group(1).replace(",", ""))
    facts["cycles_from"] = cycles.group(2)
    return facts


def documented_bit(facts, macro):
    words = set(re.split(r"[._]", macro["wrapper_path"]))
    if macro["copy"] is None:
        chosen = [index for index, word in enumerate(facts["top_macros"]) if word in words]
        return facts["top_first"] + chosen[0] if len(chosen) == 1 else None
    chosen = [index for index, word in facts["slice_macros"].items() if word in words]
    if len(chosen) != 1 or macro["copy"] not in facts["slices"]:
        return None
    return facts["stride"] * facts["slices"].index(macro["copy"]) + chosen[0]


# cycle count of the testbench

def newest_cycle_figure(root):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = Path(folder, name)
            if name == "report.json":
                try:
                    figure = json.loads(path.read_text()).get("figures", {}).get("bench_mbist_cycles")
                except (OSError, ValueError):
                    continue
                if figure is not None:
                    found.append((path.stat().st_mtime, int(figure), path))
            elif name.endswith(".log") and "mbist" in name:
                text = path.read_text(errors="replace")
                figures = re.findall(r"^FIGURE mbist_cycles (\d+)", text, re.M)
                verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
                if figures and verdicts and verdicts[-1] == "PASS":
                    found.append((path.stat().st_mtime, int(figures[-1]), path))
    if not found:
        stop(f"no passing MBIST bench log or sign-off report with bench_mbist_cycles under {root}")
    return max(found)


STATUS_WORDS = {"ports_ready": "ready", "update_busy": "update busy", "mbist_busy": "MBIST busy",
                "mbist_done": "MBIST done"}


def trace_macro(modules, top, macro, stop_signal):
    path = rtl_path(modules, macro["level"], macro["name"], macro["master"])
    macro["wrapper"] = path[-1][0]
    macro["wrapper_path"] = ".".join(name for _, name in path[:-1])
    context, kind, port, element = trace_to_bist(modules, path)
    macro.update(bist_step(modules, kind, port, element))
    chain = [(top, None)]
    if macro["copy"] is not None:
        chain.append((macro["level"], macro["copy"]))
    for module_name, instance in context[:-1]:
        chain.append((modules[module_name].instances[instance][0], instance))
    macro["bist"] = "/".join([name for _, name in chain[1:]] + [context[-1][1]])
    macro["bit"] = trace_fail_bit(modules, chain, context[-1][1], macro["fail_port"], macro["step"], stop_signal)


def describe(arguments):
    layouts = {}
    for entry in arguments.layout:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            stop(f"{path}: no such layout")
        layouts[level] = path
    top = arguments.top
    design = json.loads(Path(arguments.design).read_text())
    found = layout_macros(layouts, top, arguments.lef_dir)
    masters = {macro["master"] for macro in found}
    modules = read_modules(design["files"], masters)
    problems = []

    # every layout macro in the rtl, its wrapper and its engine
    stop_signal = [connections.get("mbist_fail") for kind_name, connections in modules[top].instances.values()
                   if kind_name == CONTROL_MODULE]
    if len(stop_signal) != 1:
        stop(f"{top}: no single {CONTROL_MODULE} with an mbist_fail input")
    for macro in found:
        macro["path"] = macro["name"] if macro["copy"] is None else f"{macro['copy']}/{macro['name']}"
        try:
            trace_macro(modules, top, macro, stop_signal[0])
        except Stop as error:
            problems.append(f"{macro['path']}: no fail bit, {error}")
            macro["bit"] = None

    # layout against rtl and the interface specification
    registers = register_map(modules)
    facts = interface_facts(arguments.interface)
    if len(found) != arguments.expect:
        problems.append(f"{len(found)} SRAM macros in the layouts, {arguments.expect} expected")
    if registers["fail_width"] != arguments.expect:
        problems.append(f"MBIST_FAIL holds {registers['fail_width']} bits for {arguments.expect} macros")
    by_bit = {}
    for macro in found:
        if macro["bit"] is None:
            continue
        by_bit.setdefault(macro["bit"], []).append(macro["path"])
        expected = documented_bit(facts, macro)
        if expected != macro["bit"]:
            problems.append(f"{macro['path']}: fail bit {macro['bit']} in the RTL, {expected} in the interface specification")
    for bit in range(registers["fail_width"]):
        if len(by_bit.get(bit, [])) != 1:
            problems.append(f"MBIST_FAIL bit {bit} serves {len(by_bit.get(bit, []))} layout macros: {by_bit.get(bit, [])}")
    for bit in sorted(set(by_bit) - set(range(registers["fail_width"]))):
        problems.append(f"fail bit {bit} lies outside MBIST_FAIL: {by_bit[bit]}")
    engines = {}
    for macro in found:
        if macro["bit"] is not None:
            engines.setdefault((macro["bist"], macro["steps"]), []).append(macro["step"])
    for (bist, count), steps in engines.items():
        if sorted(steps) != list(range(count)):
            problems.append(f"{bist}: its {count} steps test the layout macros at steps {sorted(steps)}")
    for name, offset in registers["offsets"].items():
        if name not in facts["registers"] or facts["registers"][name][0] != offset:
            problems.append(f"register {name}: offset {offset:#04x} in the RTL, not so in the interface specification")
    status_text = facts["registers"].get("STATUS", (0, "", ""))[2]
    for name, bit in registers["status"].items():
        words = "core in reset" if bit == 0 else STATUS_WORDS.get(name)
        if words is None or f"bit {bit} {words}" not in status_text:
            problems.append(f"STATUS bit {bit} ({name}) is not so in the interface specification")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        stop(f"{len(problems)} mismatches between the layouts, the RTL and the interface specification")

    elements, background = march_elements(modules)
    mtime, cycles, source = newest_cycle_figure(arguments.figures)
    return found, registers, facts, elements, background, (mtime, cycles, source)


WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


def count_words(value):
    return WORDS[value] if value < len(WORDS) else str(value)


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=100) + [""]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines + [""]


def write(arguments, found, registers, facts, elements, background, figure):
    mtime, cycles, source = figure
    offsets = registers["offsets"]
    status = registers["status"]
    slices = sorted({m["copy"] for m in found if m["copy"]}, key=facts["slices"].index)
    slice_count = len([m for m in found if m["copy"] == slices[0]])
    top_count = len([m for m in found if m["copy"] is None])
    top_engine = next(m["bist"] for m in found if m["copy"] is None)
    slice_engine = next(m["bist"] for m in found if m["copy"] == slices[0]).split("/", 1)[1]
    when = datetime.datetime.fromtimestamp(mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    layouts = ", ".join(entry.partition("=")[2] for entry in arguments.layout)
    title = f"MBIST of ``{arguments.top}``"
    lines = [f".. Generated by {GENERATOR} from the RTL, the interface document, the final layouts",
             f"   ({layouts}) and a testbench figure. Do not edit.", "", title, "=" * len(title), ""]
    lines += paragraph(f"""
        The block ``{arguments.top}`` contains {len(found)} SRAM macros, {count_words(top_count)} in the top and
        {count_words(slice_count)} in each of the {count_words(len(slices))} placed copies of the slice. Every macro
        sits behind a wrapper whose multiplexers give its pins to a BIST engine while the MBIST select is high. The
        engine ``{slice_engine}`` of each slice copy and the top engine ``{top_engine}`` are started together by the
        top's MBIST sequencer, so they run in parallel. An engine tests its macros one after another, and a macro
        fails when any read differs from the expected word. Each macro has exactly one bit in the MBIST_FAIL
        register.""")
    lines += ["Macros", "------", ""]
    lines += paragraph("""
        A slice macro is named by its slice copy in the top layout and its name in the slice layout, joined by a
        slash. The order is the macro's place in the test sequence of its engine, and the march engine is the
        instance inside that engine which generates its addresses and data.""")
    rows = []
    for macro in sorted(found, key=lambda m: m["bit"]):
        rows.append([str(macro["bit"]), f"``{macro['path']}``", f"``{macro['master']}``", f"``{macro['wrapper']}``",
                     f"``{macro['bist']}``", f"``{macro['engine']}``", f"{macro['step'] + 1} of {macro['steps']}"])
    lines += table("SRAM macros and MBIST_FAIL bits",
                   ["bit", "instance in the final layout", "master", "wrapper", "engine", "march engine", "order"],
                   rows)
    lines += ["Algorithm and run length", "------------------------", ""]
    lines += paragraph(f"""
        Every engine runs March C- with the elements {', '.join(elements)}, in this order. An up element counts the
        rows from 0 to the last, a down element from the last to 0. All {background} bits of a word take the same
        value, so every word written is all zeros or all ones.""")
    lines += paragraph(f"""
        The testbench measured {cycles:,} ``clk`` cycles from the MBIST_CTRL write to STATUS bit
        {status['mbist_done']} (``{source}``, written {when}). The interface document ({facts['title']}, Ordering
        rules, MBIST end) gives {facts['cycles']:,} cycles from {facts['cycles_from']}.""")
    lines += ["Start and result", "----------------", ""]
    lines += paragraph("""
        MBIST is started and read through the AHB-Lite target with word transfers (``ahb_hsize`` 2). The start
        closes the fabric request ports and waits until every atomic in flight has been answered, so the chip need
        not stop its traffic first.""")
    ready_mask = sum(1 << status[name] for name in ("core in reset", "ports_ready", "update_busy", "mbist_busy"))
    steps = [
        ["1", "read", f"ID ({offsets['ID']:#04x})", "", f"``{registers['identity']:#010x}``"],
        ["2", "read", f"STATUS ({offsets['STATUS']:#04x})", "",
         f"``{1 << status['ports_ready']:#010x}`` under the mask ``{ready_mask:#010x}``: the core is out of reset "
         f"(bit {status['core in reset']} clear), the ports are ready (bit {status['ports_ready']} set), and no "
         f"update (bit {status['update_busy']}) or MBIST run (bit {status['mbist_busy']}) is busy"],
        ["3", "write", f"MBIST_CTRL ({offsets['MBIST_CTRL']:#04x})", f"``{1 << registers['start_bit']:#010x}``",
         "OKAY. ERROR if an update or MBIST run is busy or the core is in reset, and nothing starts"],
        ["4", "read until done", f"STATUS ({offsets['STATUS']:#04x})", "",
         f"bit {status['mbist_done']} set. Bit {status['mbist_busy']} is set while the run is busy"],
        ["5", "read", f"MBIST_FAIL ({offsets['MBIST_FAIL']:#04x})", "",
         f"``0x00000000`` when every macro passes, else one bit set for each failing macro. Bits "
         f"[31:{registers['fail_width']}] read 0"],
    ]
    lines += table("AHB-Lite sequence", ["step", "transfer", "register (offset)", "write data", "result"], steps)
    lines += paragraph(f"""
        STATUS is read through a synchronizer, so bit {status['mbist_done']} shows two to three ``hclk`` cycles
        after the run has ended in the core. STATUS bit {status['mbist_done']} and MBIST_FAIL keep the result until
        the next start or core reset. Every page is host bias after a run, so the device-bias pages must be written
        to BIAS again.""")
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"{output}: {len(found)} macros, {len({m['bist'] for m in found})} engines, {cycles} cycles from {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="aou")
    parser.add_argument("--layout", action="append", required=True, help="LEVEL=DEF, the top's first")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--design", default="designs/aou.json")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--figures", default="build")
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        write(arguments, *describe(arguments))
    except Stop as error:
        print(f"mbist-description: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
