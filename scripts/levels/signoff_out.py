import csv
import fnmatch
import json
import re
from pathlib import Path


class CannotRun(Exception):
    pass


class Results:
    """PASS, FAIL or OPEN lines; OPEN is a miss that a row of signoff/pending lists."""

    def __init__(self, pending, prefix):
        self.pending = [row for row in pending if row[0].startswith(prefix)]
        self.used = set()
        self.failed = 0
        self.incomplete = False

    def check(self, key, good, detail):
        reasons = [] if good else [(pattern, reason) for pattern, reason in self.pending if fnmatch.fnmatchcase(key, pattern)]
        if good:
            print(f"PASS {key}: {detail}")
        elif reasons:
            self.used.update(pattern for pattern, _ in reasons)
            print(f"OPEN {key}: {detail}; pending: {reasons[0][1]}")
        else:
            self.failed += 1
            print(f"FAIL {key}: {detail}")

    def cannot_run(self, key, error):
        self.failed += 1
        self.incomplete = True
        print(f"FAIL {key}: can't run: {error}")

    def finish(self, title):
        # a row under which nothing fails must go, as for the sign-off's own rows; that is judged only when every
        # part ran
        for pattern, _ in self.pending:
            if not self.incomplete and pattern not in self.used:
                self.failed += 1
                print(f"FAIL {pattern}: the pending row covers nothing that fails, so it must be removed")
        print(f"{'FAIL' if self.failed else 'PASS'} {title}: {self.failed} failed")
        return 1 if self.failed else 0


def read_pending(path):
    """Rows of the project's own checks: a key without a colon, then a reason of three words or more."""
    path = Path(path)
    if not path.is_file():
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if ":" in words[0]:
            continue
        if len(words) < 2 or len(words[1].split()) < 3:
            raise CannotRun(f"{path}:{number}: {words[0]} needs its reason, in three words or more")
        rows.append((words[0], words[1].strip()))
    return rows


def read_report(out):
    """The sign-off's report.json of one level's run."""
    path = Path(out) / "report.json"
    if not path.is_file():
        raise CannotRun(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            raise CannotRun(f"{path} has no {key}")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"the report of {report['name']} has no figure {name}")
    return float(value)


def item(report, check, name):
    entry = report["checks"].get(check)
    if entry is None:
        raise CannotRun(f"the report of {report['name']} has no check {check}")
    for found in entry.get("items", []):
        if found.get("name") == name:
            return found
    raise CannotRun(f"the report of {report['name']} has no item {check}/{name}")


def run_name(out, report):
    """How a figure names its run: the level, the verdict and the report's folder."""
    return f"{report['name']} {report['verdict']} in {Path(out).resolve()}"


def drop_item(report, net):
    """(share in %, drop in V, instance, x, y) of a net's worst drop, as the check ir reported it."""
    entry = item(report, "ir", f"drop/{net}")
    if entry.get("status") == "error":
        raise CannotRun(f"the sign-off measured no drop on {net} of {report['name']}: {entry.get('text')}")
    match = re.fullmatch(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", entry.get("text", ""))
    if not match:
        raise CannotRun(f"unparsed ir item of {report['name']}: {entry.get('text')!r}")
    share, limit, millivolts, instance, x, y = match.groups()
    return float(share), float(millivolts) / 1000, instance, float(x), float(y), float(limit)


def supply_volts(report, liberty):
    """The supply that the drops are shares of: the nominal voltage of the power corner's Liberty, as the sign-off
    takes it, held to the report's two figures of the worst net where the report gives them."""
    path = Path(liberty)
    if not path.is_file():
        raise CannotRun(f"no Liberty file {path}")
    with open(path, errors="replace") as stream:
        match = next((re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line) for line in stream if "nom_voltage" in line), None)
    if not match:
        raise CannotRun(f"{path} states no nom_voltage")
    volts = float(match[1])
    share = report["figures"].get("ir_drop_pct")
    drop = report["figures"].get("ir_drop_mv")
    if isinstance(share, (int, float)) and isinstance(drop, (int, float)) and share > 0:
        if abs(drop / 1000 / share * 100 - volts) > 0.005 * volts:
            raise CannotRun(f"the report's drops are shares of {drop / share / 10:.4g} V, not the {volts:g} V of {path.name}")
    return volts


def file_stem(net):
    """The name that the sign-off gives a net's files."""
    return re.sub(r"[^\w.!-]", "_", net)


def read_voltages(path):
    """Rows of the static solver's voltage file: (instance, terminal, layer, x, y, volts)."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    wanted = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != wanted:
            raise CannotRun(f"{path}: the header is {header}, not {wanted}")
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, layer, x, y, volts = row
                rows.append((instance.replace("\\", ""), terminal, layer, float(x), float(y), float(volts)))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line {','.join(row)!r}")
    if not rows:
        raise CannotRun(f"{path} holds no voltage")
    return rows


def read_lef_sizes(paths):
    """{macro: (width, height, class)} in um."""
    sizes = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotRun(f"no LEF {path}")
        macro = None
        kind = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                kind = None
            elif macro and words[0] == "CLASS" and kind is None:
                kind = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]), kind)
            elif macro and words[:2] == ["END", macro]:
                if macro in sizes:
                    sizes[macro] = sizes[macro][:2] + (kind,)
                macro = None
    return sizes


def read_def(path, masters):
    """Die, core rows and the placed components whose master is in masters, in um."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no DEF {path}")
    units = None
    die = None
    rows = []
    components = []
    supplies = {}
    section = None
    statement = []
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and units is None:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [value / units for value in (numbers[0], numbers[1], numbers[-2], numbers[-1])]
            elif words[0] == "ROW" and section is None:
                match = re.match(r"ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", line.strip())
                if match:
                    x, y, count, step = float(match[1]), float(match[2]), int(match[3]), float(match[4])
                    rows.append((x / units, y / units, (x + count * step) / units))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if "USE" in words and words.index("USE") > 0 and words[words.index("USE") - 1] == "+":
                    supplies[net] = words[words.index("USE") + 1]
            elif section == "COMPONENTS":
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                parts = text.split()
                if len(parts) > 2 and parts[2] in masters:
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
                    if not place:
                        raise CannotRun(f"{path}: {parts[1]} is not placed")
                    components.append((parts[1], parts[2], float(place[1]) / units, float(place[2]) / units, place[3]))
    if units is None or die is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    return {"die": die, "rows": rows, "components": components, "supplies": supplies}


def box(component, sizes):
    name, master, x, y, orientation = component
    width, height, _ = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({value for b in boxes for value in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area
