# ============================================================================
# netlist.py
# Cell functions and bit-parallel simulation of gate netlists
# ============================================================================

import hashlib
import json
import random
import re

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state = []
        self.sequential = False
        self.latch = False


def _groups(text, start, end, pairs):
    """Direct child groups of text[start:end] as (header, open, close), and the attribute text."""
    children = []
    attributes = []
    position = start
    while True:
        brace = text.find("{", position, end)
        if brace < 0:
            attributes.append(text[position:end])
            break
        head_start = max(text.rfind(";", position, brace), text.rfind("}", position, brace),
                         position - 1) + 1
        attributes.append(text[position:head_start])
        children.append((text[head_start:brace].strip(), brace, pairs[brace]))
        position = pairs[brace] + 1
    return children, "".join(attributes)


def _attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pairs = {}
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        else:
            pairs[stack.pop()] = match.start()

    cells = {}
    library = text.find("{")
    top, _ = _groups(text, library + 1, pairs[library], pairs)
    for header, opening, closing in top:
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", header)
        if not match:
            continue
        cell = Cell(match.group(1))
        children, _ = _groups(text, opening + 1, closing, pairs)
        for child, child_open, child_close in children:
            kind = child.split("(")[0].strip()
            _, own = _groups(text, child_open + 1, child_close, pairs)
            if kind == "pin":
                pin = re.search(r"\(\s*\"?([\w]+)\"?\s*\)", child).group(1)
                direction = _attribute(own, "direction")
                function = _attribute(own, "function")
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
            elif kind in ("ff", "latch"):
                cell.sequential = True
                cell.latch = kind == "latch"
                cell.state = [name.strip().strip('"') for name in
                              re.search(r"\((.*)\)", child).group(1).split(",")]
                cell.next_state = _attribute(own, "next_state") or _attribute(own, "data_in")
                cell.clear = _attribute(own, "clear")
                cell.preset = _attribute(own, "preset")
        cells[cell.name] = cell
    return cells


# ============================================================================
# Boolean functions
# ============================================================================
# Liberty operators: ! and ' invert, ^ is exclusive or, * & and a blank are
# and, + and | are or. Functions compile to Python over integers that hold
# one bit per simulated vector.
def _tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


def compile_function(expression, pins):
    tokens = _tokens(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in pins:
            value = f"p[{pins.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return eval(f"lambda M, p: {body}")


def signature(name, seed):
    """Random values of one free variable, the same in every netlist. Blocks
    of the vectors are biased towards 0 and 1, so that wide conjunctions such
    as a full-scale compare are excited."""
    generator = random.Random(hashlib.sha256(f"{seed}:{name}".encode()).digest())
    block = WIDTH // 8
    value = 0
    for index, depth in enumerate((1, 1, 2, -2, 4, -4, 6, -6)):
        bits = generator.getrandbits(block)
        for _ in range(abs(depth) - 1):
            other = generator.getrandbits(block)
            bits = bits | other if depth > 0 else bits & other
        value |= bits << (index * block)
    return value


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    """Combinational graph between free variables (ports, register and macro
    outputs) and compare points (register next state and clear, macro inputs,
    output ports)."""

    def __init__(self, cells):
        self.cells = cells
        self.net_names = []
        self.net_index = {}
        self.nodes = []
        self.free = {}
        self.constants = {}
        self.points = {}
        self.instances = {}
        self.loads = {}

    def net(self, key, name=None):
        if key not in self.net_index:
            self.net_index[key] = len(self.net_names)
            self.net_names.append(name if name is not None else str(key))
        return self.net_index[key]

    def add_cell(self, name, master, pins, directions, macro=False):
        """pins maps a pin to its net, directions a pin to input or output."""
        self.instances[name] = (master, pins)
        if macro:
            for pin, net in pins.items():
                if directions[pin] == "output":
                    self.free[net] = f"{name}/{pin}"
                else:
                    self.points[f"{name}/{pin}"] = (None, [net], [pin])
            return
        cell = self.cells[master]
        inputs = [pin for pin in cell.inputs if pin in pins]
        if cell.sequential:
            for pin in cell.outputs:
                if pin in pins:
                    self.free[pins[pin]] = f"{name}/{pin}"
            if cell.latch:
                return
            for kind, expression in (("next", cell.next_state), ("clear", cell.clear),
                                     ("preset", cell.preset)):
                if expression:
                    used = [pin for pin in cell.inputs if re.search(r"\b%s\b" % pin, expression)]
                    self.points[f"{name}/{kind}"] = (compile_function(expression, used),
                                                     [pins[pin] for pin in used], used)
            return
        for pin, expression in cell.outputs.items():
            if pin not in pins or expression is None:
                continue
            used = [pin for pin in cell.inputs if re.search(r"\b%s\b" % pin, expression)]
            function = compile_function(expression, used)
            self.nodes.append((pins[pin], function, [pins[input_pin] for input_pin in used],
                               name, pin, used))

    def finish(self):
        self.driver = {}
        for index, node in enumerate(self.nodes):
            if node[0] in self.driver or node[0] in self.free:
                raise ValueError(f"net {self.net_names[node[0]]} has several drivers")
            self.driver[node[0]] = index
        self.loads = {}
        for index, node in enumerate(self.nodes):
            for position, net in enumerate(node[2]):
                self.loads.setdefault(net, []).append((index, position))
        self.point_loads = {}
        for key, (_, nets, _) in self.points.items():
            for net in nets:
                self.point_loads.setdefault(net, []).append(key)

        # Topological order of the combinational nodes
        waiting = [0] * len(self.nodes)
        ready = []
        for index, node in enumerate(self.nodes):
            waiting[index] = sum(1 for net in node[2] if net in self.driver)
            if not waiting[index]:
                ready.append(index)
        self.order = []
        while ready:
            index = ready.pop()
            self.order.append(index)
            for load, _ in self.loads.get(self.nodes[index][0], []):
                waiting[load] -= 1
                if not waiting[load]:
                    ready.append(load)
        if len(self.order) != len(self.nodes):
            raise ValueError("combinational loop in the netlist")
        self.rank = [0] * len(self.nodes)
        for position, index in enumerate(self.order):
            self.rank[index] = position

    def simulate(self, seed, held):
        values = [0] * len(self.net_names)
        self.undriven = []
        for net in range(len(self.net_names)):
            if net in self.free:
                name = self.free[net]
                port = name[5:] if name.startswith("port:") else None
                values[net] = (MASK if held[port] else 0) if port in held else signature(name, seed)
            elif net in self.constants:
                values[net] = MASK if self.constants[net] else 0
            elif net not in self.driver:
                self.undriven.append(net)
        for index in self.order:
            out, function, inputs = self.nodes[index][:3]
            values[out] = function(MASK, [values[net] for net in inputs])
        self.values = values
        return values

    def point_value(self, key, values=None):
        values = values or self.values
        function, nets, _ = self.points[key]
        if function is None:
            return values[nets[0]]
        return function(MASK, [values[net] for net in nets])

    def fanin(self, nets):
        """Nets in the combinational fan-in of the given nets, these included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                stack.extend(self.nodes[self.driver[net]][2])
        return seen


def read_json_netlist(path, cells, top, macros):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    netlist = Netlist(cells)
    names = {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or name[0] != "$"):
                names[bit] = plain(name)

    def net_of(bit):
        if bit in ("0", "1"):
            key = f"const{bit}"
            net = netlist.net(key, key)
            netlist.constants[net] = int(bit)
            return net
        if bit in ("x", "z"):
            return netlist.net(f"undriven{len(netlist.net_names)}")
        return netlist.net(bit, names.get(bit, f"n{bit}"))

    for name, port in module["ports"].items():
        for position, bit in enumerate(port["bits"]):
            label = plain(name) if len(port["bits"]) == 1 else f"{plain(name)}[{position}]"
            net = net_of(bit)
            if port["direction"] == "input":
                netlist.free[net] = f"port:{label}"
            else:
                netlist.points[f"port:{label}"] = (None, [net], [label])
    for name, entry in module["cells"].items():
        pins = {}
        directions = {}
        for pin, bits in entry["connections"].items():
            for position, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{position}]"
                pins[label] = net_of(bit)
                directions[label] = entry["port_directions"][pin]
        macro = entry["type"] in macros
        if not macro and entry["type"] not in cells:
            raise ValueError(f"cell {name} of unknown type {entry['type']}")
        netlist.add_cell(plain(name), entry["type"], pins, directions, macro)
    netlist.finish()
    return netlist


def read_odb_netlist(block, cells):
    netlist = Netlist(cells)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        index = netlist.net(net.getName(), net.getName())
        name = plain(bterm.getName())
        if bterm.getIoType() == "INPUT":
            netlist.free[index] = f"port:{name}"
        else:
            netlist.points[f"port:{name}"] = (None, [index], [name])
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        directions = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if net is None or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins[mterm.getName()] = netlist.net(net.getName(), net.getName())
            directions[mterm.getName()] = "output" if mterm.getIoType() == "OUTPUT" else "input"
        if master.isBlock():
            netlist.add_cell(plain(inst.getName()), master.getName(), pins, directions, True)
        elif master.getName() in cells:
            netlist.add_cell(plain(inst.getName()), master.getName(), pins, directions)
        elif any(direction == "output" for direction in directions.values()):
            raise ValueError(f"{inst.getName()} of {master.getName()} has no Liberty function")
    netlist.finish()
    return netlist


# ============================================================================
# Comparison
# ============================================================================
def compare(old, new, seed, held, ignored):
    """Compare points of the new netlist against the old one: those that
    differ, those that the old netlist lacks, and the number that agree."""
    old_values = old.simulate(seed, held)
    new_values = new.simulate(seed, held)
    differ = []
    missing = []
    agree = 0
    for key in sorted(new.points):
        if any(re.fullmatch(pattern, key) for pattern in ignored):
            continue
        if key not in old.points:
            missing.append(key)
        elif old.point_value(key, old_values) != new.point_value(key, new_values):
            differ.append(key)
        else:
            agree += 1
    return differ, missing, agree
