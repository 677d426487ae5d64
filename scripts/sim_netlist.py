import glob
import os
import re
import shutil
import subprocess
import sys
import time

# every kit flop gets this clock-to-output delay (ns) in simulation
CLOCK_TO_OUTPUT_NS = 0.02


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def fail(message):
    raise CheckError(message)


def need_tool(name):
    path = shutil.which(name)
    if not path:
        fail(f"tool {name} not found")
    return path


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} missing: {path}")
    return path


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text, time.time() - start


# kit models

def kit_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(path):
        fail(f"kit cell models missing: {path}")
    return path


def kit_files():
    # dff.v redefines the flops without UDPs for Verilator and is left out
    directory = kit_dir()
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    files.append(os.path.join(directory, "empty.v"))
    if len(files) < 6:
        fail(f"kit cell models incomplete in {directory}")
    for path in files:
        need_file(path, "kit cell model")
    return files


def read_kit_models():
    models = {}
    for path in kit_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name = match.group(1)
            order = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", match.group(4), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            models[name] = {
                "ports": [(port, directions.get(port, "input")) for port in order],
                "sequential": "altos_" in match.group(4),
                "file": path,
            }
    return models


VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")


def kit_base(cell):
    match = VT_SUFFIX.match(cell)
    if not match:
        return None
    return match.group(1) + "R"


def is_clock_gate(cell):
    return cell.startswith("ICG")


# tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    if not match:
        value = int(text)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower().replace("?", "z")
    bits = []
    if base == "d":
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz":
                bits.extend([digit] * step)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{step}b"))
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [pad] * (width - len(bits)) + bits
    return bits[-width:]


# modules

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits_of_name(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def declared_bits(self):
        bits = []
        for name in self.ranges:
            bits.extend(self.bits_of_name(name))
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            fail(f"{self.path}: expected {expected!r}, found {token[1]!r} near token {self.position}")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                fail(f"{self.path}: expected module, found {value!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    fail(f"{self.path}: ANSI port list in {module.name} is not supported")
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif value in ("parameter", "localparam", "defparam", "specify"):
                while self.take()[1] != ";":
                    pass
            elif kind == "name":
                self.instance(module)
            else:
                fail(f"{self.path}: unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed", "tri"):
            self.take()
        bit_range = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bit_range = (msb, lsb)
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if name not in module.ranges or bit_range is not None:
                module.ranges[name] = bit_range
            if self.peek()[1] == "=":
                fail(f"{self.path}: net declaration assignment in {module.name} is not supported")
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            fail(f"{self.path}: parameter override on {cell} in {module.name} is not supported")
        name = self.take()[1]
        if self.peek()[1] == "[":
            fail(f"{self.path}: instance array {name} in {module.name} is not supported")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                fail(f"{self.path}: positional connection on {name} in {module.name} is not supported")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            expression = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = expression
        self.take(")")
        self.take(";")
        module.instances.append([cell, name, pins])

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                parts = [self.expression()]
                while self.peek()[1] == ",":
                    self.take(",")
                    parts.append(self.expression())
                self.take("}")
                self.take("}")
                return ("repeat", count, ("concat", parts))
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", constant_bits(value))
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    return ("part", value, msb, lsb)
                self.take("]")
                return ("bit", value, msb)
            return ("name", value)
        fail(f"{self.path}: unexpected {value!r} in an expression")


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "name":
        return module.bits_of_name(expression[1])
    if kind == "bit":
        return [(expression[1], expression[2])]
    if kind == "part":
        step = -1 if expression[2] >= expression[3] else 1
        return [(expression[1], index) for index in range(expression[2], expression[3] + step, step)]
    if kind == "const":
        return [("'", bit) for bit in expression[1]]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expression_bits(module, part))
        return bits
    if kind == "repeat":
        return expression_bits(module, expression[2]) * expression[1]
    fail(f"unknown expression {expression!r}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        need_file(path, "netlist")
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                fail(f"module {name} defined twice ({path})")
            modules[name] = module
    return modules


# flat connectivity

class Design:
    """Leaf cells and nets of a flattened netlist."""

    def __init__(self, modules, top, models):
        if top not in modules:
            fail(f"top module {top} not in the netlists")
        self.modules = modules
        self.models = models
        self.parent = []
        self.names = []
        self.constants = {}
        self.cells = []
        self.ports = {}
        self.top = top
        module = modules[top]
        local = self.scope(module, ())
        for name in module.port_order:
            for bit in module.bits_of_name(name):
                self.ports[bit] = (module.directions.get(name), local[bit])
        self.expand(module, (), local)
        self.close()

    def new_net(self, name=None):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net(((), ("'", value)))
        return self.constants[value]

    def scope(self, module, path):
        return {bit: self.new_net((path, bit)) for bit in module.declared_bits()}

    def resolve(self, module, local, bit, path):
        if bit[0] == "'":
            return self.constant(bit[1])
        if bit not in local:
            # undeclared names are implicit one-bit wires
            local[bit] = self.new_net((path, bit))
        return local[bit]

    def expand(self, module, path, local):
        for left, right in module.assigns:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                fail(f"assign width mismatch in {module.name}")
            for first, second in zip(left_bits, right_bits):
                self.union(self.resolve(module, local, first, path), self.resolve(module, local, second, path))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_local = self.scope(child, path + (name,))
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    if pin not in child.directions:
                        fail(f"{cell} has no port {pin} ({module.name}/{name})")
                    outer = expression_bits(module, expression)
                    inner = child.bits_of_name(pin)
                    if len(outer) != len(inner):
                        fail(f"width mismatch on {name}.{pin} in {module.name}")
                    for first, second in zip(outer, inner):
                        self.union(self.resolve(module, local, first, path), child_local[second])
                self.expand(child, path + (name,), child_local)
                continue
            base = cell if cell in self.models else kit_base(cell)
            if base not in self.models:
                fail(f"no model for cell {cell} ({module.name}/{name})")
            directions = dict(self.models[base]["ports"])
            connections = {}
            for pin, expression in pins.items():
                if pin in ("VDD", "VSS", "VDD_XB") and pin not in directions:
                    connections[pin] = ("supply", expression[1] if expression and expression[0] == "name" else None)
                    continue
                if pin not in directions:
                    fail(f"cell {cell} has no pin {pin} ({module.name}/{name})")
                if expression is None:
                    continue
                bits = expression_bits(module, expression)
                if len(bits) != 1:
                    fail(f"pin {name}.{pin} is not one bit")
                connections[pin] = (directions[pin], self.resolve(module, local, bits[0], path))
            # a cell simulated through a view holds the kit model as u_cell
            wrapped = cell != base or (self.models[base]["sequential"] and not is_clock_gate(cell))
            self.cells.append({"path": path + (name,), "cell": cell, "base": base, "pins": connections,
                               "wrapped": wrapped})

    def close(self):
        self.drivers = {}
        self.loads = {}
        for index, cell in enumerate(self.cells):
            for pin, (direction, net) in list(cell["pins"].items()):
                if direction == "supply":
                    continue
                root = self.find(net)
                cell["pins"][pin] = (direction, root)
                if direction == "output":
                    self.drivers.setdefault(root, []).append((index, pin))
                else:
                    self.loads.setdefault(root, []).append((index, pin))
        self.constant_of = {self.find(net): value for value, net in self.constants.items()}
        self.port_of = {}
        for bit, (direction, net) in self.ports.items():
            root = self.find(net)
            self.ports[bit] = (direction, root)
            self.port_of.setdefault(root, []).append(bit)

    def net_reference(self, scope, net):
        path, bit = self.names[net]
        if bit[0] == "'":
            return f"1'b{bit[1]}"
        text = reference(scope, path + (bit[0],))
        return text if bit[1] is None else f"{text}[{bit[1]}]"

    def net(self, cell, pin):
        connection = cell["pins"].get(pin)
        return None if connection is None else connection[1]

    def is_sequential(self, cell):
        return self.models[cell["base"]]["sequential"] and not is_clock_gate(cell["cell"])


XB_UNITS = ("u_xbar", "u_slot_table", "u_xb_clock_gate")


def xb_cell(cell):
    """A cell of the VDD_XB domain: by its supply pin where the netlist has
    one, else by the unit it belongs to."""
    supply = cell["pins"].get("VDD")
    if supply and supply[0] == "supply":
        return supply[1] == "VDD_XB"
    return any(re.split(r"[/.]", part)[0] in XB_UNITS for part in cell["path"])


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def reference(scope, path):
    return ".".join([scope] + [identifier(part) for part in path])


def port_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# simulation copy

def simulation_cell(cell):
    return cell + "__sim"


def write_cell_views(models, cells, path):
    """Views for cells that the kit has no model of under their own name, and
    a clock-to-output delay on every flop and latch, so that flops behind
    clock gates and buffers sample the value from before the edge."""
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        base = cell if cell in models else kit_base(cell)
        if base not in models:
            fail(f"no model for cell {cell}")
        model = models[base]
        delayed = model["sequential"] and not is_clock_gate(cell)
        if base == cell and not delayed:
            continue
        name = simulation_cell(cell) if delayed else cell
        ports = [port for port, _ in model["ports"]]
        lines.append(f"module {name} ({', '.join(ports)});")
        for port, direction in model["ports"]:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in model["ports"]:
            if delayed and direction == "output":
                lines.append(f"  wire {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} u_cell ({', '.join(connections)});")
        if delayed:
            for port, direction in model["ports"]:
                if direction == "output":
                    lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_cell;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def model_reference(scope, cell):
    """The instance of the kit model that simulates a cell: the cell itself,
    or the model inside its view."""
    return reference(scope, cell["path"]) + (".u_cell" if cell["wrapped"] else "")


def emit_expression(expression):
    kind = expression[0]
    if kind == "name":
        return identifier(expression[1])
    if kind == "bit":
        return f"{identifier(expression[1])}[{expression[2]}]"
    if kind == "part":
        return f"{identifier(expression[1])}[{expression[2]}:{expression[3]}]"
    if kind == "const":
        return f"{len(expression[1])}'b{''.join(expression[1])}"
    if kind == "concat":
        return "{" + ", ".join(emit_expression(part) for part in expression[1]) + "}"
    if kind == "repeat":
        return "{" + str(expression[1]) + emit_expression(expression[2]) + "}"
    fail(f"unknown expression {expression!r}")


def write_simulation_netlist(modules, models, path):
    """Writes every module again with the kit cells renamed to their views,
    supply pins dropped and physical-only cells left out. Returns the set of
    cell names used."""
    used = set()
    lines = ["`timescale 1ns/1ps", ""]
    for module in modules.values():
        lines.append(f"module {identifier(module.name)} ({', '.join(identifier(port) for port in module.port_order if port not in ('VDD', 'VSS', 'VDD_XB'))});")
        for name, bit_range in module.ranges.items():
            if name in ("VDD", "VSS", "VDD_XB"):
                continue
            kind = module.directions.get(name, "wire")
            width = "" if bit_range is None else f" [{bit_range[0]}:{bit_range[1]}]"
            lines.append(f"  {kind}{width} {identifier(name)};")
        for left, right in module.assigns:
            lines.append(f"  assign {emit_expression(left)} = {emit_expression(right)};")
        for cell, name, pins in module.instances:
            if cell in modules:
                target = cell
            else:
                base = cell if cell in models else kit_base(cell)
                if base not in models:
                    fail(f"no model for cell {cell}")
                if not models[base]["ports"]:
                    continue
                used.add(cell)
                sequential = models[base]["sequential"] and not is_clock_gate(cell)
                target = simulation_cell(cell) if sequential else cell
            connections = []
            for pin, expression in pins.items():
                if pin in ("VDD", "VSS", "VDD_XB"):
                    continue
                connections.append(f".{identifier(pin)}({'' if expression is None else emit_expression(expression)})")
            lines.append(f"  {identifier(target)} {identifier(name)} ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return used


def odb_to_verilog(odb, path, threads):
    need_file(odb, "database")
    need_tool("openroad")
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog -include_pwr_gnd {path}\n")
    code, text, seconds = run(["openroad", "-no_init", "-exit", "-threads", str(threads), script],
                              path + ".log", 300)
    if code != 0 or not os.path.isfile(path):
        fail(f"openroad could not write a netlist from {odb} (log {path}.log)")
    say(f"netlist written from {odb} in {seconds:.0f} s")
    return path


def icarus(sources, tops, output, log, defines=(), specify=False, timeout=600):
    need_tool("iverilog")
    command = ["iverilog", "-g2012", "-o", output, "-I", os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases")]
    for top in tops:
        command.extend(["-s", top])
    if specify:
        command.append("-gspecify")
    for define in defines:
        command.append(f"-D{define}")
    command.extend(sources)
    code, text, seconds = run(command, log, timeout)
    errors = [line for line in text.splitlines() if "error" in line.lower()]
    if code != 0 or errors:
        for line in (errors or text.splitlines())[:20]:
            say(line)
        fail(f"iverilog failed (log {log})")
    return seconds


def simulate(image, log, timeout, plusargs=()):
    need_tool("vvp")
    code, text, seconds = run(["vvp", "-n", image, *plusargs], log, timeout)
    return code, text, seconds


def main_guard(function):
    try:
        sys.exit(function())
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)


# unknown values, traced back through the flops that carried them

def is_state_cell(design, cell):
    return design.models[cell["base"]]["sequential"]


def write_unknown_probe(design, scope, path):
    """A module whose task prints every flop and clock gate with an unknown
    output, for tracing a failure back to its source."""
    lines = ["module unknown_probe;", "  task dump(input integer sample);", "  begin"]
    for index, cell in enumerate(design.cells):
        if not is_state_cell(design, cell):
            continue
        signals = [f"{reference(scope, cell['path'])}.{pin}" for pin, (direction, _) in cell["pins"].items()
                   if direction == "output"]
        if is_clock_gate(cell["cell"]):
            # the gated clock is low when sampled, so the kit model's latch is read instead
            signals = [f"{model_reference(scope, cell)}.int_fwire_IQ"]
        for signal in signals:
            lines.append(f"    if ({signal} !== 1'b0 && {signal} !== 1'b1) "
                         f"$display(\"UNKNOWN %0d {index}\", sample);")
    lines += ["  end", "  endtask", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def state_cells_in_cone(design, nets, cache):
    """Flops, clock gates and ports that reach the nets through logic alone."""
    found = set()
    ports = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in cache:
            found |= cache[net][0]
            ports |= cache[net][1]
            continue
        for bit in design.port_of.get(net, []):
            if design.ports[bit][0] == "input":
                ports.add(port_name(bit))
        for index, _ in design.drivers.get(net, []):
            cell = design.cells[index]
            if is_state_cell(design, cell):
                found.add(index)
            else:
                stack.extend(connection[1] for connection in cell["pins"].values() if connection[0] == "input")
    return found, ports


def explain_unknown(design, log_text, port_bit, fail_sample, depth=6, width=6):
    """Lines that trace an unknown output bit back through the flops that
    became unknown before it, from the UNKNOWN lines of a probe run. A flop
    that was already unknown when the window opened ends its branch."""
    unknown = {}
    for match in re.finditer(r"^UNKNOWN (\d+) (\d+)$", log_text, re.M):
        unknown.setdefault(int(match.group(1)), set()).add(int(match.group(2)))
    samples = sorted(set(unknown) | {fail_sample})
    first = min(samples)
    cache = {}
    if port_bit not in design.ports:
        return [f"no port {port_name(port_bit)} in the netlist"]
    lines = [f"{port_name(port_bit)} unknown at sample {fail_sample}, from:"]
    visited = set()

    def name_of(index):
        return "/".join(design.cells[index]["path"])

    def became_unknown(index, sample):
        position = samples.index(sample)
        while position > 0 and index in unknown.get(samples[position - 1], set()):
            position -= 1
        return samples[position]

    def listing(indices, level):
        shown = [name_of(index) for index in indices[:width]]
        more = f" and {len(indices) - width} more" if len(indices) > width else ""
        return "  " * level + "unknown since before the window: " + ", ".join(shown) + more

    def walk(indices, sample, level):
        old = [index for index in indices if became_unknown(index, sample) == first]
        new = [index for index in indices if index not in old]
        for index in new[:width]:
            start = became_unknown(index, sample)
            cell = design.cells[index]
            if index in visited:
                lines.append("  " * level + f"{name_of(index)} (see above)")
                continue
            visited.add(index)
            lines.append("  " * level + f"{name_of(index)} ({cell['cell']}) unknown from sample {start}")
            if level >= depth:
                continue
            # a clock gate's latch is open in the low phase in which it is sampled
            before = start if is_clock_gate(cell["cell"]) else samples[samples.index(start) - 1]
            inputs = [connection[1] for connection in cell["pins"].values() if connection[0] == "input"]
            sources, ports = state_cells_in_cone(design, inputs, cache)
            causes = sorted(source for source in sources if source in unknown.get(before, set()))
            if causes:
                walk(causes, before, level + 1)
            else:
                lines.append("  " * (level + 1) + "no unknown flop in its input cone at sample "
                             f"{before}; inputs: {', '.join(sorted(ports)) or 'none'}")
        if len(new) > width:
            lines.append("  " * level + f"and {len(new) - width} more that became unknown")
        if old:
            lines.append(listing(old, level))

    flops, ports = state_cells_in_cone(design, [design.ports[port_bit][1]], cache)
    causes = sorted(index for index in flops if index in unknown.get(fail_sample, set()))
    if causes:
        walk(causes, fail_sample, 1)
    else:
        lines.append("  no unknown flop reaches it; inputs: " + (", ".join(sorted(ports)) or "none"))
    return lines
