#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

GENERATOR = "scripts/handoff/port_budgets.py"
KIND_ORDER = ["clock", "reset", "data", "test"]
IGNORED = {"current_design", "set_clock_uncertainty", "set_timing_derate"}


class Stop(Exception):
    pass


def words(line):
    found = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line[index] in "[{":
            opening, closing = line[index], {"[": "]", "{": "}"}[line[index]]
            depth = 0
            while index < len(line):
                depth += line[index] == opening
                depth -= line[index] == closing
                index += 1
                if depth == 0:
                    break
        else:
            while index < len(line) and not line[index].isspace():
                index += 1
        found.append(line[start:index])
    return found


def objects(word):
    found = re.fullmatch(r"\[get_(ports|pins|clocks|cells|nets)\s+(?:\{([^}]*)\}|([^\s\]]+))\]", word)
    if not found:
        return None
    return found.group(1), (found.group(2) if found.group(2) is not None else found.group(3)).split()


def commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, words(line)


def read_query(path, ports_path, mode):
    ports = {}
    for line in Path(ports_path).read_text().splitlines():
        name, direction = line.split()
        ports[name] = {"direction": direction, "notes": []}
    if not ports:
        raise Stop(f"{ports_path}: the netlist has no ports")
    for line_number, parts in commands(path):
        command, rest = parts[0], parts[1:]
        where = f"{path}:{line_number}"
        if command in IGNORED:
            continue
        options = {}
        flags = set()
        positional = []
        index = 0
        while index < len(rest):
            word = rest[index]
            if word in ("-name", "-period", "-clock", "-lib_cell", "-pin", "-pin_load", "-from", "-to", "-through",
                        "-input_transition_rise", "-input_transition_fall", "-reference_pin", "-waveform"):
                options[word] = rest[index + 1]
                index += 2
            elif word.startswith("-"):
                flags.add(word)
                index += 1
            else:
                positional.append(word)
                index += 1
        targets = [objects(word) for word in positional if word.startswith("[")]
        if None in targets:
            raise Stop(f"{where}: an object list that is not read here")
        values = [word for word in positional if not word.startswith("[")]
        port_names = [name for kind, names in targets if kind == "ports" for name in names]
        if any(name not in ports for name in port_names):
            raise Stop(f"{where}: a port that the netlist does not have")

        if command == "create_clock":
            for name in port_names:
                ports[name]["clock_source"] = (options["-name"], float(options["-period"]))
        elif command in ("set_input_delay", "set_output_delay"):
            unknown = flags - {"-min", "-max", "-add_delay"}
            if unknown or "-reference_pin" in options or len(values) != 1:
                raise Stop(f"{where}: {command} with {sorted(unknown) or 'a reference pin'} is not read here")
            clock = objects(options.get("-clock", ""))
            if not clock or clock[0] != "clocks":
                raise Stop(f"{where}: {command} without a clock")
            bounds = [bound for bound in ("-min", "-max") if bound in flags] or ["-min", "-max"]
            for name in port_names:
                delays = ports[name].setdefault("delays", {})
                for bound in bounds:
                    delays[(clock[1][0], bound[1:])] = float(values[0])
        elif command == "set_driving_cell":
            if flags or float(options.get("-input_transition_rise", 0)) or float(options.get("-input_transition_fall", 0)):
                raise Stop(f"{where}: a driving cell with options that are not read here")
            for name in port_names:
                ports[name]["driver"] = f"{options['-lib_cell']}/{options['-pin'].strip('{}')}"
        elif command == "set_load":
            if flags or "-pin_load" not in options:
                raise Stop(f"{where}: a load other than a pin load")
            for name in port_names:
                ports[name]["load"] = float(options["-pin_load"])
        elif command == "set_case_analysis":
            for name in port_names:
                ports[name]["case"] = values[0]
        elif command in ("set_max_transition", "set_max_capacitance", "set_max_fanout"):
            limit = command.split("_", 2)[2]
            for name in port_names:
                ports[name]["notes"].append(f"{limit} at most {number(float(values[0]))}")
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            ends = {key: objects(options[key]) for key in ("-from", "-to", "-through") if key in options}
            for key, (kind, names) in ends.items():
                if kind != "ports":
                    continue
                for name in names:
                    if name not in ports:
                        raise Stop(f"{where}: a port that the netlist does not have")
                    if command == "set_false_path":
                        checks = "hold" if "-hold" in flags else "setup" if "-setup" in flags else "setup and hold"
                        ports[name]["notes"].append(f"no {checks} check")
                    else:
                        bound = "at most" if command == "set_max_delay" else "at least"
                        note = f"paths {'from' if key == '-from' else 'to'} the port {bound} {number(float(values[0]))} ps"
                        if "-ignore_clock_latency" in flags:
                            note += " (clock latency ignored)"
                        ports[name]["notes"].append(note)
        else:
            raise Stop(f"{where}: {command} is not read here")
    return ports


def bus(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def ranges(indices):
    indices = sorted(indices)
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in
                     ((low, high) for low, high in spans))


def number(value):
    return f"{value:g}"


def classify(name, port, mode, kind, failures):
    direction = "in" if port["direction"] == "input" else "out"
    delays = port.get("delays", {})
    clocks = sorted({clock for clock, _ in delays})
    if "clock_source" in port:
        clock, period = port["clock_source"]
        return ("clock", direction, f"``{clock}``", f"clock, period {number(period)}")
    if "case" in port and not delays:
        return (kind, direction, "", f"held at {port['case']}")
    missing = [bound for bound in ("max", "min") if not any(b == bound for _, b in delays)]
    if missing or len(clocks) != 1:
        failures.append(f"{mode}: {name} ({port['direction']}) has no {' or '.join(missing) or 'single clock for its'} "
                        f"{'input' if direction == 'in' else 'output'} delay")
        return None
    if direction == "in" and "driver" not in port:
        failures.append(f"{mode}: input {name} has no driving cell")
    if direction == "out" and "load" not in port:
        failures.append(f"{mode}: output {name} has no load")
    budget = f"{number(delays[(clocks[0], 'max')])} / {number(delays[(clocks[0], 'min')])}"
    if "case" in port:
        budget += f", held at {port['case']}"
    if port["notes"]:
        budget += ", " + ", ".join(sorted(set(port["notes"])))
    return (kind, direction, f"``{clocks[0]}``", budget)


def port_kind(name, level_ports, resets):
    base = bus(name)[0]
    if any("clock_source" in ports[name] for ports in level_ports.values()):
        return "clock"
    if base in resets:
        return "reset"
    if base in ("scan_in", "scan_out") or any("case" in ports[name] for ports in level_ports.values()):
        return "test"
    return "data"


def family(base):
    found = re.search(r"(?<=[a-z])(\d+)(?=_)", base)
    if not found:
        return base, None
    return base[:found.start()] + "{k}" + base[found.end():], int(found.group(1))


def rows_for(level_ports, modes, resets):
    failures = []
    groups = {}
    names = next(iter(level_ports.values()))
    kinds = {name: port_kind(name, level_ports, resets) for name in names}
    for mode, ports in level_ports.items():
        if set(ports) != set(names):
            failures.append(f"{mode}: the netlist's ports differ between modes")
            continue
        for name, port in ports.items():
            signature = classify(name, port, mode, kinds[name], failures)
            if signature is None:
                continue
            load = number(port["load"]) if "load" in port else ""
            driver = f"``{port['driver']}``" if "driver" in port and port["direction"] == "input" else ""
            base, index = bus(name)
            groups.setdefault((base, signature + (load, driver)), {}).setdefault(mode, set()).add(index)
    if failures:
        return None, failures

    # bits of one bus that share a budget in the same modes
    spans = {}
    for (base, signature), by_mode in groups.items():
        for mode, indices in by_mode.items():
            span = "" if indices == {None} else ranges(indices)
            spans.setdefault((base, span, signature), []).append(mode)

    # buses that differ only in their port number, then every bus of one budget in one row
    families = {}
    for (base, span, signature), mode_list in spans.items():
        pattern, index = family(base)
        key = (pattern, span, signature, tuple(sorted(mode_list, key=modes.index)))
        families.setdefault(key, []).append(index)
    rows = {}
    for (pattern, span, signature, mode_list), numbers in families.items():
        if None in numbers:
            label = pattern if len(numbers) == 1 else None
        else:
            numbers = sorted(numbers)
            if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 1:
                label = pattern.replace("{k}", f"{{{numbers[0]}-{numbers[-1]}}}")
            else:
                label = pattern.replace("{k}", "{" + ",".join(map(str, numbers)) + "}")
        if label is None:
            failures.append(f"{pattern}: port names that cannot be told apart")
            continue
        rows.setdefault((signature, mode_list), []).append(f"``{label}{span}``")
    table = []
    for (signature, mode_list), labels in rows.items():
        kind, direction, clock, budget, load, driver = signature
        shown_modes = "all" if len(mode_list) == len(modes) else ", ".join(mode_list)
        order = (KIND_ORDER.index(kind), direction != "in", min(labels), [modes.index(m) for m in mode_list])
        table.append((order, [", ".join(sorted(labels)), direction, kind, clock, budget, shown_modes, load, driver]))
    table.sort(key=lambda row: row[0])
    return [row[1] for row in table], failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC=QUERY")
    parser.add_argument("--closed", help="folder of the SDC that the level was closed to")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        design = json.loads(Path(arguments.design).read_text())
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
        level_ports = {}
        sources = {}
        modes = []
        for entry in arguments.mode:
            mode, sdc, query = entry.split("=")
            modes.append(mode)
            sources[mode] = sdc
            level_ports[mode] = read_query(query, query + ".ports", mode)
        rows, failures = rows_for(level_ports, modes, resets)
    except (Stop, OSError, KeyError, ValueError) as error:
        print(f"port-budgets: FAIL {error}", file=sys.stderr)
        return 1
    if failures:
        for failure in failures[:40]:
            print(f"FAIL {failure}")
        if len(failures) > 40:
            print(f"and {len(failures) - 40} more")
        print(f"port-budgets: FAIL {len(failures)} ports of {arguments.level} without a budget")
        return 1

    title = f"Port budgets of ``{arguments.level}``"
    lines = [f".. Generated by {GENERATOR} from the constraints of every mode as the timer holds them on",
             f"   {arguments.netlist}. Do not edit.", "", title, "=" * len(title), ""]
    if arguments.closed:
        closed = (f"The level was closed to the constraints copied to ``{arguments.closed}``, and the table is "
                  f"read from those copies. ")
        sourced = sorted({found for sdc in Path(arguments.closed).glob("*.sdc")
                          for found in re.findall(r"^\s*source\s+(/\S+)", sdc.read_text(), re.M)})
        if sourced:
            closed += (f"They source {', '.join(f'``{path}``' for path in sourced)}, which must be present where "
                       f"they are read. ")
    else:
        closed = "The chip must meet these budgets at the ports of the block. "
    text = f"""
        {closed}Each row is a group of ports that have the same budget, in the modes named
        ({', '.join(f'{mode} from ``{sources[mode]}``' for mode in modes)}). Delays are the maximum and minimum
        input or output delay in ps, counted from the mean arrival of the named clock at the level's port
        registers once the clock tree is built. Loads are in fF, and every input is driven by the cell given.
        Clock ports carry their period, and test controls that a mode holds constant carry their value."""
    lines += textwrap.wrap(" ".join(text.split()), width=100) + [""]
    lines += [".. list-table:: Port budgets", "   :header-rows: 1", ""]
    header = ["ports", "direction", "kind", "clock", "delay max / min (ps)", "modes", "load (fF)", "driver"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    count = len(next(iter(level_ports.values())))
    print(f"{output}: {count} ports of {arguments.level} in {len(rows)} rows, modes {', '.join(modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
