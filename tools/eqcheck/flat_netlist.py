import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(")


class NetlistError(Exception):
    pass


# statements of a flat netlist as OpenROAD's write_verilog gives it; an escaped name runs to the next space,
# so a semicolon inside one does not end a statement
def split_statements(text):
    statements = []
    start = 0
    for match in re.finditer(r"\\\S*|;|//|/\*", text):
        if match.group(0) in ("//", "/*"):
            raise NetlistError(f"comment at character {match.start()}; only netlists without comments are read")
        if match.group(0) == ";":
            statements.append(text[start:match.start()])
            start = match.end()
    return statements, text[start:]


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# the connections of an instance: pin name -> (start, end) of the expression inside the statement
def pin_spans(statement, body_start):
    spans = {}
    index = body_start
    while True:
        match = CONNECTION.search(statement, index)
        if not match:
            return spans
        depth = 1
        position = match.end()
        while depth:
            if position >= len(statement):
                raise NetlistError(f"unbalanced connection of pin {match.group(1)}")
            character = statement[position]
            if character == "\\":
                while position < len(statement) and not statement[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        spans[plain_name(match.group(1))] = (match.end(), position - 1)
        index = position


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"no netlist {path}")
        self.statements, self.tail = split_statements(self.path.read_text())
        modules = [index for index, statement in enumerate(self.statements) if re.match(r"\s*module\s", statement)]
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, not one flat module")
        self.header = modules[0]
        self.instances = {}
        for index, statement in enumerate(self.statements):
            match = re.match(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", statement)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.instances[plain_name(match.group(2))] = (index, match.group(1), match.end())

    def write(self, path):
        Path(path).write_text(";".join(self.statements) + ";" + self.tail)

    def cell(self, instance):
        return self.instances[instance][1]

    def connections(self, instance):
        index, _, body_start = self.instances[instance]
        statement = self.statements[index]
        return {pin: statement[start:end].strip() for pin, (start, end) in pin_spans(statement, body_start).items()}

    def connect(self, instance, pin, expression):
        if instance not in self.instances:
            raise NetlistError(f"no instance {instance} in {self.path}")
        index, _, body_start = self.instances[instance]
        statement = self.statements[index]
        spans = pin_spans(statement, body_start)
        if pin not in spans:
            raise NetlistError(f"instance {instance} has no connection of pin {pin}")
        start, end = spans[pin]
        self.statements[index] = statement[:start] + expression + statement[end:]

    def replace_cell(self, instance, cell, renamed_pins):
        index, old_cell, body_start = self.instances[instance]
        statement = self.statements[index]
        offset = statement.index(old_cell)
        statement = statement[:offset] + cell + statement[offset + len(old_cell):]
        for old, new in renamed_pins.items():
            statement = re.sub(r"\.\s*" + re.escape(old) + r"\s*\(", "." + new + "(", statement)
        self.statements[index] = statement
        self.instances[instance] = (index, cell, body_start - len(old_cell) + len(cell))

    # a port made an inner wire: off the header's list, its declaration kept as a wire
    def remove_output(self, port):
        header = self.statements[self.header]
        opening = header.index("(")
        closing = header.rindex(")")
        ports = [name.strip() for name in header[opening + 1:closing].split(",")]
        if port not in ports:
            raise NetlistError(f"port {port} is not in the header of {self.path}")
        ports.remove(port)
        self.statements[self.header] = header[:opening + 1] + ",\n    ".join(ports) + header[closing:]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*$")
        for index, statement in enumerate(self.statements):
            found = declaration.match(statement)
            if found:
                self.statements[index] = found.group(1) + "wire" + found.group(2) + port
                return
        raise NetlistError(f"output {port} has no declaration of its own in {self.path}")


# pin directions by cell from Liberty files
def pin_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
    return directions
