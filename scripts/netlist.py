"""Reader for the flat gate-level Verilog that the layout writes, and scan chain tracing."""

import re

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, bits) in declaration order
        self.vectors = {}        # name: (msb, lsb)
        self.instances = []      # (master, name, {pin bit: net bit})
        self.aliases = []        # (left bit, right bit) from assign


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits_of(module, text):
    """Net bits of one connection expression, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError("unparsed concatenation %r in %s" % (text[:60], module.name))
        bits = []
        for element in split_elements(text[1:-1]):
            bits.extend(bits_of(module, element))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = bin(int(digits, 16))[2:] if constant.group(2) == "h" else digits
        value = value.rjust(width, "0")[-width:]
        return ["1'b" + bit for bit in value]
    part = re.match(r"^(%s)\s*\[(\d+):(\d+)\]$" % IDENTIFIER, text)
    if part:
        name, msb, lsb = strip_name(part.group(1)), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    bit = re.match(r"^(%s)\s*\[(\d+)\]$" % IDENTIFIER, text)
    if bit:
        return ["%s[%s]" % (strip_name(bit.group(1)), bit.group(2))]
    whole = re.match(r"^(%s)$" % IDENTIFIER, text)
    if whole:
        name = strip_name(whole.group(1))
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]
    raise NetlistError("unparsed connection %r in %s" % (text[:60], module.name))


def split_elements(text):
    """Split a concatenation body at commas, keeping escaped names whole."""
    elements = []
    current = []
    index = 0
    depth = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            elements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    elements.append("".join(current))
    return [element for element in elements if element.strip()]


def split_connections(body, module):
    """Pin connections of an instance, as (pin, expression) pairs."""
    connections = []
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            break
        match = re.match(r"\.\s*(%s)\s*\(" % IDENTIFIER, body[start:])
        if not match:
            raise NetlistError("unparsed pin list near %r in %s" % (body[start:start + 60], module.name))
        position = start + match.end()
        depth = 1
        expression = []
        while depth:
            if position >= len(body):
                raise NetlistError("unclosed pin %s in %s" % (match.group(1), module.name))
            character = body[position]
            if character == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                expression.append(body[position:end])
                position = end
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if not depth:
                    break
            expression.append(character)
            position += 1
        connections.append((strip_name(match.group(1)), "".join(expression)))
        index = position + 1
    return connections


def statements(text):
    """Statements split at semicolons outside escaped names."""
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        index += 1


def read_verilog(path):
    """Modules of a structural netlist, by name."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        header = re.match(r"^module\s+(%s)" % IDENTIFIER, statement)
        if header:
            module = Module(strip_name(header.group(1)))
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError("statement outside a module: %r" % statement[:60])
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in split_elements(names):
                name = strip_name(name)
                if msb is not None:
                    module.vectors[name] = (int(msb), int(lsb))
                if kind != "wire":
                    module.ports.append((name, kind, bits_of(module, name)))
            continue
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            left = bits_of(module, assignment.group(1))
            right = bits_of(module, assignment.group(2))
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths in %s: %r" % (module.name, statement[:60]))
            module.aliases.extend(zip(left, right))
            continue
        instance = re.match(r"^(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
        if instance:
            master, name, body = strip_name(instance.group(1)), strip_name(instance.group(2)), instance.group(3)
            pins = {}
            for pin, expression in split_connections(body, module):
                bits = bits_of(module, expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            module.instances.append((master, name, pins))
            continue
        raise NetlistError("unparsed statement in %s: %r" % (module.name, statement[:80]))
    return modules


class Flat:
    """Leaf cells of a design with its hardened blocks expanded, nets joined across their pins."""

    def __init__(self, modules, top):
        self.cells = {}          # name: (master, {pin: net})
        self.parent = {}
        self.top = modules[top]
        self._expand(modules, self.top, "", {})
        for name, (master, pins) in self.cells.items():
            self.cells[name] = (master, {pin: self.find(net) for pin, net in pins.items()})
        self.ports = {}
        for name, direction, bits in self.top.ports:
            for bit in bits:
                self.ports[bit] = (direction, self.find(bit))
        self.connections = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.connections.setdefault(net, []).append((name, pin))
        self.output_ports = {}
        for bit, (direction, net) in self.ports.items():
            if direction == "output":
                self.output_ports.setdefault(net, []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def _expand(self, modules, module, prefix, port_nets):
        def net_name(bit):
            if bit.startswith("1'b"):
                return bit
            return port_nets.get(bit, prefix + bit)

        for left, right in module.aliases:
            self.join(net_name(left), net_name(right))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_ports = {}
                for port, direction, bits in child.ports:
                    for bit in bits:
                        if bit in pins:
                            child_ports[bit] = net_name(pins[bit])
                self._expand(modules, child, prefix + name + "/", child_ports)
            else:
                self.cells[prefix + name] = (master, {pin: net_name(net) for pin, net in pins.items()})


def trace_chain(flat, start_port, limit):
    """Scan flops from one scan input to the output port it reaches, and the inversions on the way."""
    net = flat.ports[start_port][1]
    flops = []
    inversions = 0
    end_port = None
    problems = []
    visited = set()
    while net is not None and len(flops) <= limit * 4:
        if net in visited:
            problems.append("loop at %s" % net)
            break
        visited.add(net)
        shift = []
        followers = []
        for cell, pin in flat.connections.get(net, []):
            master = flat.cells[cell][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                shift.append(cell)
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                followers.append(cell)
        ports = scan_outputs(flat, net)
        if len(shift) + len(followers) + len(ports) == 0:
            problems.append("ends at net %s after %d flops" % (net, len(flops)))
            break
        if len(shift) + len(followers) + len(ports) > 1:
            # Functional loads hang off the chain's buffers too; a branch that
            # leads nowhere on the chain is left, but two scan continuations are not
            live = shift + [port for port in ports] + [cell for cell in followers if leads_to_chain(flat, cell)]
            if not live:
                problems.append("ends at net %s after %d flops" % (net, len(flops)))
                break
            if len(live) > 1:
                problems.append("branches into %d scan paths at net %s" % (len(live), net))
                break
            shift = [item for item in shift if item in live]
            followers = [item for item in followers if item in live]
            ports = [item for item in ports if item in live]
        if ports:
            end_port = ports[0]
            break
        if shift:
            flops.append(shift[0])
            inversions += 1
            net = flat.cells[shift[0]][1].get("QN")
        else:
            cell = followers[0]
            if INVERTER.match(flat.cells[cell][0]):
                inversions += 1
            net = flat.cells[cell][1].get("Y")
    return flops, inversions, end_port, problems


def scan_outputs(flat, net):
    return [port for port in flat.output_ports.get(net, []) if port.startswith("scan_out[")]


def leads_to_chain(flat, cell, depth=64):
    """True where a buffer or inverter leads, through more of them, to a scan input or an output port."""
    net = flat.cells[cell][1].get("Y")
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        if net is None or level > depth or net in seen:
            continue
        seen.add(net)
        if scan_outputs(flat, net):
            return True
        for load, pin in flat.connections.get(net, []):
            master = flat.cells[load][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                return True
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                frontier.append((flat.cells[load][1].get("Y"), level + 1))
    return False
