import os
import re


class ViewError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# macros with their size and pins, shapes in um in the macro's own frame
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        in_obs = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == macro.name:
                macro = pin = None
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif in_obs:
                continue
            elif keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif pin is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == pin.name:
                pin = None
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                try:
                    x1, y1, x2, y2 = (float(value) for value in values)
                except ValueError:
                    raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
                pin.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return macros


# bus pins of a macro as name -> (msb, lsb), from the bit names of its pins
def bus_ranges(macro):
    bits = {}
    for name in macro.pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
    return {name: (max(indices), min(indices)) for name, indices in bits.items()}
