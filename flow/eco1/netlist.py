"""Gate netlists written by Yosys: parsing and cone comparison for the revision 2 ECO."""

import hashlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[(){};,.=\[\]:]")


def plain(name):
    """A Verilog name without its escape, as the netlist spells one bit."""
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    """A register's name without the cell-type suffix that synthesis appends."""
    return plain(name).split("$")[0]


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.readers = {}

    def add_cell(self, name, kind, pins):
        self.cells[name] = (kind, pins)

    def index(self, is_output_pin):
        self.driver = {}
        self.readers = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output_pin(kind, pin):
                    if net in self.driver:
                        raise ValueError("%s: net %s has two drivers" % (self.name, net))
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))


def _bits(declaration):
    """Names of the bits of one port or wire declaration."""
    match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
    if not match:
        return [plain(declaration.strip())]
    high, low, name = int(match.group(1)), int(match.group(2)), plain(match.group(3))
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def read_netlist(path, wanted=None):
    """Modules of a hierarchical netlist, cells with their pin-to-net maps."""
    modules = {}
    module = None
    statement = ""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = plain(statement.split()[1].split("(")[0])
            module = Module(name) if wanted is None or name in wanted else None
            if module is not None:
                modules[name] = module
            continue
        if module is None:
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            bits = _bits(statement[len(head):].strip())
            (module.inputs if head == "input" else module.outputs).extend(bits)
            continue
        if head in ("wire", "reg"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            module.add_cell("assign:" + plain(left.strip()), "ASSIGN",
                            {"Y": plain(left.strip()), "A": plain(right.strip())})
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise ValueError("%s: cannot read '%s'" % (path, statement[:120]))
        kind, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body):
            if net:
                pins[pin] = plain(net)
        module.add_cell(name, plain(kind), pins)
    return modules


def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


def cone_hashes(module, is_output_pin):
    """A structural hash of every net: the same logic from the same registers and ports gives the same hash."""
    module.index(is_output_pin)
    inputs = set(module.inputs)
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if re.match(r"\d+'", current):
                memo[current] = "const:" + current
                stack.pop()
                continue
            if current in inputs:
                memo[current] = "input:" + current
                stack.pop()
                continue
            if current not in module.driver:
                memo[current] = "open:" + current
                stack.pop()
                continue
            cell, pin = module.driver[current]
            kind, pins = module.cells[cell]
            if is_register(kind):
                memo[current] = "register:%s:%s" % (register_base(cell), pin)
                stack.pop()
                continue
            if kind == "ASSIGN":
                pending = [pins["A"]] if pins["A"] not in memo else []
            else:
                pending = [n for p, n in pins.items() if not is_output_pin(kind, p) and n not in memo]
            if pending:
                stack.extend(pending)
                continue
            if kind == "ASSIGN":
                memo[current] = memo[pins["A"]]
            else:
                parts = sorted("%s=%s" % (p, memo[n]) for p, n in pins.items() if not is_output_pin(kind, p))
                key = "%s.%s(%s)" % (kind, pin, ",".join(parts))
                memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return visit


def compare_points(module, is_output_pin):
    """Each register's data input and each output port, with the hash of its cone."""
    visit = cone_hashes(module, is_output_pin)
    points = {}
    for name, (kind, pins) in module.cells.items():
        if is_register(kind):
            points["register:" + register_base(name)] = visit(pins["D"])
    for port in module.outputs:
        points["output:" + port] = visit(port)
    return points


def cone_cells(module, roots, is_output_pin):
    """Gates in the fan-in of the given nets, up to registers, ports and constants."""
    cells = []
    seen = set()
    stack = list(roots)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in module.driver:
            continue
        cell, _ = module.driver[net]
        kind, pins = module.cells[cell]
        if is_register(kind) or cell in seen:
            continue
        seen.add(cell)
        cells.append(cell)
        if kind == "ASSIGN":
            stack.append(pins["A"])
        else:
            stack.extend(n for p, n in pins.items() if not is_output_pin(kind, p))
    return cells


def write_combinational(module, name, path, is_output_pin):
    """The module's gates alone: each register's output becomes an input port and its data an output port."""
    ports_in = list(module.inputs)
    ports_out = list(module.outputs)
    renamed = {}

    def local(net):
        if re.match(r"\d+'", net):
            return net
        if net in renamed:
            return renamed[net]
        renamed[net] = "\\%s_%s " % (name, net)
        return renamed[net]

    body = []
    for cell, (kind, pins) in module.cells.items():
        if is_register(kind):
            base = register_base(cell)
            for pin, net in pins.items():
                if is_output_pin(kind, pin):
                    ports_in.append("q_%s_%s" % (base, pin))
                    body.append("  assign %s = \\q_%s_%s ;" % (local(net), base, pin))
                elif pin == "D":
                    ports_out.append("d_%s" % base)
                    body.append("  assign \\d_%s = %s;" % (base, local(net)))
            continue
        if kind == "ASSIGN":
            body.append("  assign %s = %s;" % (local(pins["Y"]), local(pins["A"])))
            continue
        connections = ", ".join(".%s(%s)" % (pin, local(net)) for pin, net in pins.items())
        body.append("  %s \\%s_%s  (%s);" % (kind, name, cell, connections))
    for port in module.inputs:
        body.append("  assign %s = \\%s ;" % (local(port), port))
    for port in module.outputs:
        body.append("  assign \\%s  = %s;" % (port, local(port)))

    lines = ["module %s (%s);" % (name, ", ".join("\\%s " % p for p in ports_in + ports_out))]
    lines += ["  input \\%s ;" % p for p in ports_in]
    lines += ["  output \\%s ;" % p for p in ports_out]
    lines += ["  wire %s;" % n for n in sorted(set(renamed.values()))]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ports_out
