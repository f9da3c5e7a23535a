import re
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(')
FLOP = re.compile(r'^sg13g2_s?df')
LATCH = re.compile(r'^sg13g2_dl[hl]')


def cell_areas(liberty):
    areas = {}
    cell = None
    with open(liberty) as text:
        for line in text:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                continue
            match = AREA.match(line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def netlist_instances(netlist):
    """(master, name) of each instance in the netlist's modules, names without the leading backslash."""
    found = []
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def macro_size(lef):
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", Path(lef).read_text())
    return float(size.group(1)), float(size.group(2))
