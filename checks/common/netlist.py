import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|.",
    re.S,
)


def clean(name):
    """Drop the escape of an identifier, so that '\\a.b ' and 'a.b' compare equal."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def escape(name):
    """Write an instance name so that Verilog reads it back unchanged."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def tokenize(text):
    return [token for token in TOKEN.findall(text) if not token.isspace() and not token.startswith(("//", "/*"))]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin name to net text, in order

    def text(self):
        lines = [f"  {self.cell} {escape(self.name)} ("]
        lines.append(",\n".join(f"    .{pin}({net})" for pin, net in self.pins.items()))
        lines.append("  );")
        return "\n".join(lines)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}           # name to (direction, msb, lsb)
        self.wires = []           # declarations as written
        self.instances = []
        self.assigns = []         # (left, right) net text

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def text(self):
        lines = [f"module {self.name}({', '.join(self.port_order)});"]
        for name in self.port_order:
            direction, msb, lsb = self.ports[name]
            width = "" if msb is None else f" [{msb}:{lsb}]"
            lines.append(f"  {direction}{width} {name};")
        lines.extend(f"  {wire}" for wire in self.wires)
        lines.extend(instance.text() for instance in self.instances)
        lines.extend(f"  assign {left} = {right};" for left, right in self.assigns)
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def join(tokens):
    """Net text from tokens, with escaped names and words kept apart."""
    text = ""
    for token in tokens:
        if text and (text[-1] == " " or (re.match(r"[\w$]", text[-1]) and re.match(r"[\w$\\]", token))):
            text = text.rstrip() + " "
        text += token
        if token.startswith("\\"):
            text += " "
    return text.strip()


def parse(path):
    """Return the modules of a netlist by name."""
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(clean(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            close = tokens.index(")", position)
            module.port_order = [clean(token) for token in tokens[position + 1:close] if token != ","]
            position = close + 1
        position += 1  # the semicolon
        while tokens[position] != "endmodule":
            end = position
            while tokens[end] != ";":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                msb = lsb = None
                rest = statement[1:]
                if rest and rest[0] in ("wire", "reg", "logic"):
                    rest = rest[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        module.ports[clean(name)] = (keyword, msb, lsb)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                module.wires.append(join(statement) + ";")
            elif keyword == "assign":
                equal = statement.index("=")
                module.assigns.append((join(statement[1:equal]), join(statement[equal + 1:])))
            else:
                cell = clean(keyword)
                index = 1
                if statement[index] == "#":
                    depth = 0
                    index += 1
                    while True:
                        if statement[index] == "(":
                            depth += 1
                        elif statement[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    index += 1
                name = clean(statement[index])
                pins = {}
                body = statement[index + 2:-1]
                cursor = 0
                while cursor < len(body):
                    if body[cursor] == ".":
                        pin = body[cursor + 1]
                        depth = 0
                        start = cursor + 2
                        cursor = start
                        while True:
                            if body[cursor] == "(":
                                depth += 1
                            elif body[cursor] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            cursor += 1
                        pins[pin] = join(body[start + 1:cursor])
                    cursor += 1
                module.instances.append(Instance(cell, name, pins))
        modules[module.name] = module
        position += 1
    return modules


def net_key(text):
    """A net's name for lookups: escapes dropped, bit selects kept."""
    text = text.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    return text.replace(" ", "")


class Connectivity:
    """Drivers and loads of every single-bit net of a flat module."""

    OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

    def __init__(self, module, output_pins=None):
        self.module = module
        output_pins = output_pins or self.OUTPUT_PINS
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                key = net_key(net)
                if pin in output_pins:
                    self.driver[key] = (instance, pin)
                else:
                    self.loads.setdefault(key, []).append((instance, pin))
        for left, right in module.assigns:
            self.driver[net_key(left)] = ("assign", net_key(right))
            self.loads.setdefault(net_key(right), []).append(("assign", net_key(left)))

    # CLOCK TRACING
    # A clock is followed back through buffers, inverters, clock gates and the functional
    # input (A1) of the test clock muxes, which are AO22 cells.
    CLOCK_INPUTS = (("ICG", "CLK"), ("BUF", "A"), ("HB", "A"), ("INV", "A"), ("CKINV", "A"), ("AO22", "A1"))

    def clock_source(self, net, ports):
        """The input port that a clock net comes from, or an explanation of why none was found."""
        key = net_key(net)
        for _ in range(200):
            if key in ports:
                return key, None
            driver = self.driver.get(key)
            if driver is None:
                return None, f"net {key} has no driver"
            if driver[0] == "assign":
                key = driver[1]
                continue
            instance, _ = driver
            for prefix, pin in self.CLOCK_INPUTS:
                if instance.cell.startswith(prefix) and pin in instance.pins:
                    key = net_key(instance.pins[pin])
                    break
            else:
                return None, f"clock passes through {instance.cell} {instance.name}"
        return None, "clock path longer than 200 cells"

    def buffered_source(self, net, ports):
        """The input port that a net is buffered from, with the number of inverters on the way."""
        key = net_key(net)
        inversions = 0
        for _ in range(200):
            if key in ports:
                return key, inversions
            driver = self.driver.get(key)
            if driver is None:
                return None, inversions
            if driver[0] == "assign":
                key = driver[1]
                continue
            instance, _ = driver
            if instance.cell.startswith(("BUF", "HB")):
                key = net_key(instance.pins.get("A", ""))
            elif instance.cell.startswith(("INV", "CKINV")):
                key = net_key(instance.pins.get("A", ""))
                inversions += 1
            else:
                return None, inversions
        return None, inversions
