import re

from lef import ViewError, read_text

LINE = re.compile(r"^(\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\d+) (spare|tie) (\S+)$")


# spare cells and their tie cells by instance, as the island placement lists them. The list alone makes
# a cell a spare, because the rtl has registers named spare too.
def read_spares(path):
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ViewError(f"{path} line {number}: cannot read '{line[:80]}'")
        name, master, x, y, island, role, clock = match.groups()
        name = name.replace("\\", "")
        if name in spares:
            raise ViewError(f"{path} line {number}: {name} is listed twice")
        spares[name] = {"master": master, "x": float(x), "y": float(y), "island": int(island),
                        "role": role, "clock": clock}
    if not spares:
        raise ViewError(f"{path}: lists no spare cell")
    return spares
