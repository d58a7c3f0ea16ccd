"""Gate-level netlists of the kit's cells, read for their logic and simulated on many vectors at once."""

import glob
import gzip
import os
import random
import re

# sequential and clock cells, whose outputs are state or clocks rather than logic
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC")
GATE_PREFIX = "ICG"
TIE_VALUES = {"TIEHI": 1, "TIELO": 0}


def read_liberty_functions(paths, wanted=None):
    """Pin directions and output functions of the cells in the Liberty files, as cell -> pin -> (direction, function).

    Only the cells in wanted are read, where it is given."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for part in re.split(r"\n\s*(?=cell\s*\()", text)[1:]:
            header = re.match(r"cell\s*\(\s*\"?([^)\"]+)", part)
            name = header.group(1).strip()
            if wanted is not None and name not in wanted:
                continue
            cells[name] = {}
            stack = []
            for match in token.finditer(part):
                if match.group(1):
                    stack.append((match.group(1), match.group(2).strip().strip('"')))
                    continue
                if match.group(0) == "}":
                    stack.pop()
                    if not stack:
                        break
                    continue
                if len(stack) == 2 and stack[-1][0] in ("pin", "bus"):
                    key = match.group(3)
                    if key in ("direction", "function"):
                        direction, function = cells[name].get(stack[-1][1], (None, None))
                        value = match.group(4).strip().strip('"')
                        if key == "direction":
                            direction = value
                        else:
                            function = value
                        cells[name][stack[-1][1]] = (direction, function)
    return cells


def kit_liberty(platform):
    """The kit's SS Liberty files of the three thresholds."""
    folder = os.path.join(platform, "lib", "NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))
    return [path for path in paths if "FAKE" not in path]


class Expression:
    """A Liberty function compiled to Python over integers used as bit vectors."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!'&*+|^]|[01])")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.inputs = []
        self.code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function: {text}")
        self.function = eval(f"lambda {', '.join(self.inputs) or '_'}, ONES: {self.code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() not in (None, ")", "+", "|", "^"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "(ONES ^ " + self.parse_not() + ")"
        term = self.parse_atom()
        while self.peek() == "'":
            self.take()
            term = "(ONES ^ " + term + ")"
        return term

    def parse_atom(self):
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "ONES"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token}")
        if token not in self.inputs:
            self.inputs.append(token)
        return token


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """One flat module: its ports, instances and the nets that join them."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path, top)

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise ValueError(f"{path}: no module {top}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        body = re.sub(r"//[^\n]*", "", body)
        body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
        header_end = body.find(";")
        statements = self.statements(body[header_end + 1:])
        for statement in statements:
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                width, names = self.declaration(statement[len(keyword):])
                for name in names:
                    target = self.inputs if keyword == "input" else self.outputs
                    target.extend(self.bits(name, width))
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self.net(left.strip()), self.net(right.strip())))
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        statement = []
        position = 0
        length = len(body)
        result = []
        while position < length:
            character = body[position]
            if character == "\\":
                end = position
                while end < length and not body[end].isspace():
                    end += 1
                statement.append(body[position:end] + " ")
                position = end
                continue
            if character == ";":
                text = "".join(statement).strip()
                if text:
                    result.append(text)
                statement = []
            else:
                statement.append(character)
            position += 1
        return result

    @staticmethod
    def declaration(text):
        text = text.strip()
        width = None
        range_match = re.match(r"\[(\-?\d+):(\-?\d+)\]\s*", text)
        if range_match:
            width = (int(range_match.group(1)), int(range_match.group(2)))
            text = text[range_match.end():]
        names = [name.strip().lstrip("\\").strip() for name in text.split(",")]
        return width, names

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
            parts = text.split(None, 1)
            name = parts[0]
            rest = parts[1].strip() if len(parts) > 1 else ""
            return name + rest.replace(" ", "")
        if re.fullmatch(r"1'b[01]", text):
            return text
        return text.replace(" ", "")

    def concatenation(self, text):
        inner = text.strip()[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[^,\s]+", inner):
            if part.strip() == ",":
                continue
            parts.append(self.net(part))
        return parts

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: unparsed statement: {statement[:120]}")
        cell = match.group(1)
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", match.group(3)):
            net = pin.group(2).strip()
            if net.startswith("{"):
                parts = self.concatenation(net)
                for index, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = part
                continue
            pins[pin.group(1)] = self.net(net) if net else None
        self.instances[name] = Instance(name, cell, pins)


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith(GATE_PREFIX):
        return "clock_gate"
    for prefix, value in TIE_VALUES.items():
        if base.startswith(prefix):
            return "tie"
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    return "logic"


class Model:
    """A netlist's logic as gates over nets, with registers, clock gates and macros cut as free variables."""

    def __init__(self, netlist, functions, macros=()):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.sinks = {}
        self.gates = {}
        self.flops = {}
        self.clock_gates = {}
        self.macros = {}
        self.free = set(netlist.inputs)
        self.constants = {"1'b0": 0, "1'b1": 1}
        compiled = {}
        for instance in netlist.instances.values():
            kind = cell_kind(instance.cell)
            if instance.cell in macros or instance.cell not in functions:
                if kind in ("physical",):
                    continue
                if instance.cell not in macros:
                    raise ValueError(f"no function for cell {instance.cell} ({instance.name})")
                self.macros[instance.name] = instance
                for pin, net in instance.pins.items():
                    if net is None:
                        continue
                    if macros[instance.cell].get(pin, macros[instance.cell].get(pin.split("[")[0])) == "output":
                        self.driver[net] = (instance.name, pin)
                        self.free.add(net)
                    else:
                        self.sinks.setdefault(net, []).append((instance.name, pin))
                continue
            if kind == "physical":
                continue
            pins = functions[instance.cell]
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                direction = pins.get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.sinks.setdefault(net, []).append((instance.name, pin))
            if kind == "tie":
                for pin, net in instance.pins.items():
                    if net is not None and pins.get(pin, (None,))[0] == "output":
                        base = re.sub(r"_ASAP7_75t_\w+$", "", instance.cell)
                        self.constants[net] = next(value for prefix, value in TIE_VALUES.items()
                                                   if base.startswith(prefix))
            elif kind == "flop":
                self.flops[instance.name] = instance
                for pin, net in instance.pins.items():
                    if net is not None and pins.get(pin, (None,))[0] == "output":
                        self.free.add(net)
            elif kind == "clock_gate":
                self.clock_gates[instance.name] = instance
                for pin, net in instance.pins.items():
                    if net is not None and pins.get(pin, (None,))[0] == "output":
                        self.free.add(net)
            else:
                outputs = [(pin, net) for pin, net in instance.pins.items()
                           if net is not None and pins.get(pin, (None,))[0] == "output"]
                for pin, net in outputs:
                    key = (instance.cell, pin)
                    if key not in compiled:
                        compiled[key] = Expression(pins[pin][1])
                    expression = compiled[key]
                    self.gates[net] = (instance.name, expression.function,
                                       [instance.pins.get(name) for name in expression.inputs])
        for left, right in netlist.assigns:
            self.gates[left] = (None, lambda value, ONES: value, [right])
            self.driver[left] = ("assign", right)
            self.sinks.setdefault(right, []).append(("assign", left))
        self.order = self.levelize()

    def levelize(self):
        order = []
        state = {}
        for net in self.gates:
            if net in state:
                continue
            stack = [(net, 0)]
            while stack:
                current, index = stack.pop()
                if index == 0:
                    if state.get(current) == 2:
                        continue
                    state[current] = 1
                inputs = self.gates[current][2]
                while index < len(inputs):
                    source = inputs[index]
                    index += 1
                    if source in self.gates and state.get(source) != 2:
                        if state.get(source) == 1:
                            raise ValueError(f"combinational loop through {source}")
                        stack.append((current, index))
                        stack.append((source, 0))
                        break
                else:
                    state[current] = 2
                    order.append(current)
        return order

    def flop_pins(self, name):
        """State net (the flop's stored value, which QN inverts), data net and its clock net."""
        instance = self.flops[name]
        return instance.pins.get("QN"), instance.pins.get("Q"), instance.pins.get("D"), instance.pins.get("CLK")

    def clock_enables(self, clock_net):
        """Clock gates between a register's clock pin and the clock root, each as (instance, enable net, test net)."""
        gates = []
        net = clock_net
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "assign":
                if driver and driver[0] == "assign":
                    net = driver[1]
                    continue
                break
            instance_name, pin = driver
            if instance_name in self.clock_gates:
                instance = self.clock_gates[instance_name]
                gates.append((instance_name, instance.pins.get("ENA"), instance.pins.get("SE")))
                net = instance.pins.get("CLK")
            elif net in self.gates:
                inputs = [source for source in self.gates[net][2] if source is not None]
                net = inputs[0] if len(inputs) == 1 else None
            else:
                break
        return gates


class Stimulus:
    """Random values of the free variables, shared by name between the netlists that are compared.

    Bits of one bus get word-level values as often as random ones (zero, all ones, or one small value), so that
    compares against a count or an address are met often enough to be seen."""

    def __init__(self, width, seed, hold=None):
        self.width = width
        self.ones = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = dict((name, self.ones if value else 0) for name, value in (hold or {}).items())
        self.bus_modes = {}

    @staticmethod
    def bus(name):
        match = re.match(r"(.*)\[(\d+)\](.*)$", name)
        if not match:
            return name, 0
        return match.group(1) + match.group(3), int(match.group(2))

    def mode(self, bus):
        if bus not in self.bus_modes:
            draw = self.random.getrandbits
            zero = draw(self.width) & draw(self.width) & draw(self.width)
            full = draw(self.width) & draw(self.width) & draw(self.width) & ~zero & self.ones
            small = draw(self.width) & draw(self.width) & ~zero & ~full & self.ones
            small_value = [draw(self.width) for _ in range(4)]
            self.bus_modes[bus] = (zero, full, small, small_value)
        return self.bus_modes[bus]

    def value(self, name):
        if name not in self.values:
            bus, index = self.bus(name)
            zero, full, small, small_value = self.mode(bus)
            bit = self.random.getrandbits(self.width)
            if index < 4:
                chosen = small_value[index]
            else:
                chosen = 0
            bit = (bit & ~(zero | full | small)) | full | (small & chosen)
            self.values[name] = bit & self.ones
        return self.values[name]


def state_key(name):
    return "state:" + name


def simulate(model, stimulus, forced=None, nets=None):
    """Every net's value on the stimulus; registers' outputs from their state, macros' outputs free."""
    ones = stimulus.ones
    values = dict((net, ones if value else 0) for net, value in model.constants.items())
    for name, instance in model.flops.items():
        state = stimulus.value(state_key(name))
        if instance.pins.get("QN") is not None:
            values[instance.pins["QN"]] = state ^ ones
        if instance.pins.get("Q") is not None:
            values[instance.pins["Q"]] = state
    for name, instance in model.macros.items():
        for pin, net in instance.pins.items():
            if net is not None and model.driver.get(net) == (name, pin):
                values[net] = stimulus.value(f"macro:{name}/{pin}")
    for name, instance in model.clock_gates.items():
        gated = instance.pins.get("GCLK")
        if gated is not None:
            values[gated] = 0
    for net in model.netlist.inputs:
        values[net] = stimulus.value(net)
    if forced:
        values.update(forced)
    order = model.order if nets is None else nets
    gates = model.gates
    for net in order:
        if forced and net in forced:
            continue
        _, function, inputs = gates[net]
        arguments = [values.get(source, 0) if source is not None else 0 for source in inputs]
        values[net] = function(*arguments, ONES=ones) & ones if arguments else function(0, ONES=ones) & ones
    return values


def observation_points(model):
    """Next-state functions and the ports and macro pins where logic is seen, as name -> (kind, nets)."""
    points = {}
    for name in model.flops:
        qn, q, data, clock = model.flop_pins(name)
        enables = model.clock_enables(clock)
        points["register:" + name] = ("register", data, [(enable, test) for _, enable, test in enables])
    for net in model.netlist.outputs:
        points["output:" + net] = ("net", net, [])
    for name, instance in model.macros.items():
        for pin, net in instance.pins.items():
            if net is not None and model.driver.get(net) != (name, pin):
                points[f"macro:{name}/{pin}"] = ("net", net, [])
    return points


def point_value(model, values, stimulus, name, point):
    ones = stimulus.ones
    kind, net, enables = point
    data = values.get(net, 0) if net is not None else 0
    if kind != "register":
        return data
    enable = ones
    for enable_net, test_net in enables:
        term = values.get(enable_net, 0) if enable_net else 0
        if test_net:
            term |= values.get(test_net, 0)
        enable &= term
    state = stimulus.value(state_key(name.split(":", 1)[1]))
    return (data & enable) | (state & ~enable & ones)
