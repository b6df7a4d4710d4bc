import gzip
import re


class Unreadable(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand(declaration):
    match = re.fullmatch(r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", declaration.strip(), re.S)
    high, low, names = match.groups()
    result = []
    for name in (plain(part) for part in names.split(",") if part.strip()):
        if high is None:
            result.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            result.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return result


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            raise Unreadable(f"{path} holds {len(modules)} modules, a flat netlist has one")
        self.top = plain(modules[0])
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        for statement in text.replace("endmodule", ";").split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword == "input":
                self.inputs.extend(expand(statement[5:]))
            elif keyword == "output":
                self.outputs.extend(expand(statement[6:]))
            elif keyword == "inout":
                raise Unreadable("the netlist has an inout port")
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)", statement)
                if not match:
                    raise Unreadable(f"unparsed assignment: {statement[:100]}")
                self.aliases[plain(match.group(1))] = plain(match.group(2))
            else:
                match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
                if not match:
                    raise Unreadable(f"unparsed statement: {statement[:100]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                    if net.strip():
                        pins[pin] = plain(net)
                self.instances[plain(name)] = (master, pins)
        self.loads = {}
        self.pin_net = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                self.pin_net[(name, pin)] = net
                self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def masters(self):
        return {master for master, _ in self.instances.values()}


# Liberty: pins, directions and functions of the cells that a netlist uses

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
        self.gate = self.gate.group(1) if self.gate else None
        self.gate_pins = {}
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S)
        self.state = None
        if flop:
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
            clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3))
            self.state = (flop.group(1), flop.group(2), next_state.group(1) if next_state else None,
                          clocked_on.group(1) if clocked_on else None)
        self.sequential = self.state is not None or re.search(r"\b(latch|statetable)\s*\(", text) is not None
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)]
        for index, (start, pin) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            group = text[start:end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
            if not direction or direction.group(1) == "internal":
                continue
            self.pins[pin] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
            if function:
                self.functions[pin] = function.group(1)
            for role in ("enable", "test", "clock", "out"):
                if re.search(rf"clock_gate_{role}_pin\s*:\s*true", group):
                    self.gate_pins[role] = pin

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def follower(self):
        """(input, output, inverts) for a buffer or an inverter, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        function = self.functions[outputs[0]]
        low, high = (evaluate(function, {inputs[0]: value}) for value in (0, 1))
        if (low, high) == (0, 1):
            return inputs[0], outputs[0], False
        if (low, high) == (1, 0):
            return inputs[0], outputs[0], True
        return None

    def scan_output(self):
        """(output pin, inverts) of a scan flop in shift, from its ff group, else None."""
        if not self.state or not {"SI", "SE"} <= set(self.inputs()):
            return None
        state, complement, next_state, _ = self.state
        if next_state is None:
            return None
        for pin in self.outputs():
            function = self.functions.get(pin, "")
            values = []
            for scan_in in (0, 1):
                stored = evaluate(next_state, {"SE": 1, "SI": scan_in, "D": 1 - scan_in})
                values.append(evaluate(function, {state: stored, complement: 1 - stored}))
            if values == [0, 1]:
                return pin, False
            if values == [1, 0]:
                return pin, True
        return None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = Cell(name, text[start:end])
    return cells


# Boolean functions as Liberty writes them: ! and ' for not, * & and a space
# for and, + | for or, ^ for exclusive or.

def tokens(function):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)


def evaluate(function, values):
    items = tokens(function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise Unreadable(f"unbalanced function {function}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise Unreadable(f"{token} has no value in {function}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = expression()
    if position != len(items):
        raise Unreadable(f"unparsed function {function}")
    return result
