# Liberty functions, gate-level netlists and random simulation for the ECO scripts

import hashlib
import random
import re


# Liberty
# Only what the ECO needs is read: pin directions, output functions,
# flip-flop and latch groups, and the pins of integrated clock gates.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate_pins = []
        self.clock_pins = []
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None


def liberty_groups(text, start, end):
    """Top-level groups of text[start:end] as (kind, argument, body start, body end)."""
    group = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = group.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise ValueError("unbalanced braces in Liberty group %s" % match.group(2))
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def liberty_attribute(text, start, end, name):
    match = re.compile(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name).search(text, start, end)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = text.replace("\\\n", " ")
        for kind, argument, start, end in liberty_groups(text, 0, len(text)):
            if kind != "library":
                continue
            for kind, name, cell_start, cell_end in liberty_groups(text, start, end):
                if kind != "cell":
                    continue
                cell = Cell(name)
                cell.clock_gate = liberty_attribute(text, cell_start, cell_end,
                                                    "clock_gating_integrated_cell") is not None
                for kind, argument, group_start, group_end in liberty_groups(text, cell_start, cell_end):
                    if kind in ("pin", "bus"):
                        read_pin(cell, kind, argument, text, group_start, group_end)
                    elif kind in ("ff", "latch"):
                        cell.state = kind
                        cell.state_names = [name.strip() for name in argument.split(",")]
                        cell.next_state = liberty_attribute(text, group_start, group_end, "next_state")
                        cell.clocked_on = liberty_attribute(text, group_start, group_end, "clocked_on")
                cells[name] = cell
    return cells


def read_pin(cell, kind, argument, text, start, end):
    direction = liberty_attribute(text, start, end, "direction")
    names = [argument]
    if kind == "bus":
        width = None
        bus_type = liberty_attribute(text, start, end, "bus_type")
        match = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)\}" % re.escape(bus_type or "~"), text, re.S)
        if match:
            low = int(re.search(r"bit_from\s*:\s*(\d+)", match.group(1)).group(1))
            high = int(re.search(r"bit_to\s*:\s*(\d+)", match.group(1)).group(1))
            low, high = min(low, high), max(low, high)
            width = (low, high)
        if width is None:
            raise ValueError("bus %s of %s has no width" % (argument, cell.name))
        names = ["%s[%d]" % (argument, bit) for bit in range(width[0], width[1] + 1)]
    if direction == "input":
        cell.inputs.extend(names)
        if liberty_attribute(text, start, end, "clock") == "true":
            cell.clock_pins.extend(names)
        if liberty_attribute(text, start, end, "clock_gate_enable_pin") == "true" or \
                liberty_attribute(text, start, end, "clock_gate_test_pin") == "true":
            cell.gate_pins.extend(names)
    elif direction == "output":
        function = liberty_attribute(text, start, end, "function")
        for name in names:
            cell.outputs[name] = function


# Boolean functions of Liberty, as Python expressions on integers
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()])")


def function_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError("cannot read function %r" % text)
            break
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_function(text):
    """A Liberty function as a tree of ("var", name), ("const", v), ("not", a), (op, a, b)."""
    tokens = function_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError("unbalanced parentheses in %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError("unexpected %r in %r" % (token, text))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Liberty binds XOR tighter than AND, and AND tighter than OR.
    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise ValueError("trailing tokens in %r" % text)
    return tree


def tree_expression(tree, operand, mask="M"):
    """Python text of a function tree; operand(name) gives each variable's text."""
    kind = tree[0]
    if kind == "var":
        return operand(tree[1])
    if kind == "const":
        return mask if tree[1] else "0"
    if kind == "not":
        return "(%s ^ %s)" % (tree_expression(tree[1], operand, mask), mask)
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (tree_expression(tree[1], operand, mask), symbol,
                           tree_expression(tree[2], operand, mask))


def tree_verilog(tree, operand):
    kind = tree[0]
    if kind == "var":
        return operand(tree[1])
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~%s" % tree_verilog(tree[1], operand)
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (tree_verilog(tree[1], operand), symbol, tree_verilog(tree[2], operand))


def tree_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            tree_variables(child, found)
    return found


# Gate-level Verilog
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S)", re.S)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = {}


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text)
              if not token.startswith("//") and not token.startswith("/*")]
    netlist = Netlist()
    ranges = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise ValueError("%s: expected %r, found %r near token %d" % (path, value, tokens[index], index))
        index += 1

    def net_bits(name_token):
        """Bit names of one net reference, most significant first."""
        nonlocal index
        name = clean_name(name_token)
        if index < len(tokens) and tokens[index] == "[":
            index += 1
            high = int(tokens[index])
            index += 1
            if tokens[index] == ":":
                low = int(tokens[index + 1])
                index += 2
            else:
                low = high
            expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                token = tokens[index]
                index += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise ValueError("%s: bad concatenation near token %d" % (path, index))
        match = re.match(r"(\d+)'[bB]([01]+)$", token)
        if match:
            width = int(match.group(1))
            digits = match.group(2).zfill(width)[-width:]
            return ["1'b%s" % digit for digit in digits]
        return net_bits(token)

    expect("module")
    netlist.name = clean_name(tokens[index])
    index += 1
    while tokens[index] != ";":
        index += 1
    index += 1
    while tokens[index] != "endmodule":
        token = tokens[index]
        if token in ("input", "output", "inout", "wire", "reg"):
            index += 1
            bounds = None
            if tokens[index] == "[":
                bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            names = []
            while tokens[index] != ";":
                if tokens[index] != ",":
                    names.append(clean_name(tokens[index]))
                index += 1
            index += 1
            for name in names:
                if bounds:
                    ranges[name] = bounds
                    step = -1 if bounds[0] >= bounds[1] else 1
                    bits = ["%s[%d]" % (name, bit) for bit in range(bounds[0], bounds[1] + step, step)]
                else:
                    bits = [name]
                if token == "input":
                    netlist.inputs.extend(bits)
                elif token == "output":
                    netlist.outputs.extend(bits)
                elif token == "inout":
                    raise ValueError("%s: inout port %s is not handled" % (path, name))
            continue
        if token == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ValueError("%s: assign of unequal widths" % path)
            for target, source in zip(left, right):
                instance = Instance("assign:%s" % target, "=")
                instance.pins = {"A": source, "X": target}
                netlist.instances[instance.name] = instance
            continue
        master = token
        name = clean_name(tokens[index + 1])
        index += 2
        expect("(")
        instance = Instance(name, master)
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            expect(".")
            pin = tokens[index]
            index += 1
            expect("(")
            if tokens[index] == ")":
                index += 1
                continue
            bits = expression()
            expect(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        index += 1
        expect(";")
        if name in netlist.instances:
            raise ValueError("%s: instance %s twice" % (path, name))
        netlist.instances[name] = instance
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if pin_is_output(cells, instance, pin):
                if net in netlist.drivers:
                    raise ValueError("%s: net %s has two drivers" % (path, net))
                netlist.drivers[net] = (instance.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))
    return netlist


def pin_is_output(cells, instance, pin):
    if instance.master == "=":
        return pin == "X"
    cell = cells.get(instance.master)
    if cell is None:
        raise ValueError("no Liberty cell %s for %s" % (instance.master, instance.name))
    if pin in cell.outputs:
        return True
    if pin in cell.inputs:
        return False
    raise ValueError("cell %s has no pin %s (%s)" % (instance.master, pin, instance.name))


# Random simulation
# Each net carries a word of random values, one bit for each input vector.
# Every free variable takes the same word in every netlist, drawn from its
# name, so that equal functions give equal words.
class Simulation:
    def __init__(self, netlist, cells, width, constants, seed="eco"):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.values = {}
        self.variables = {}
        self.registers = {}
        self.macros = {}
        self.gates = {}

    def random_word(self, name):
        if name in self.constants:
            return self.mask if self.constants[name] else 0
        digest = hashlib.sha256(("%s/%s" % (self.seed, name)).encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def run(self):
        netlist, cells = self.netlist, self.cells
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = self.mask
        for port in netlist.inputs:
            values[port] = self.random_word(port)
            self.variables[port] = port

        # state outputs, macro outputs and clock gate outputs are free
        pending = []
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if instance.master == "=":
                pending.append(instance)
            elif cell.sequential:
                word = self.random_word(instance.name)
                self.registers[instance.name] = instance
                for pin, function in cell.outputs.items():
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    tree = parse_function(function)
                    variables = tree_variables(tree)
                    if variables == {cell.state_names[0]}:
                        values[net] = word if tree[0] == "var" else word ^ self.mask
                    elif len(cell.state_names) > 1 and variables == {cell.state_names[1]}:
                        values[net] = word ^ self.mask if tree[0] == "var" else word
                    else:
                        raise ValueError("state output %s of %s is not read" % (pin, cell.name))
                    self.variables[net] = instance.name
            elif cell.clock_gate:
                self.gates[instance.name] = instance
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        values[net] = self.random_word(instance.name + "/" + pin)
                        self.variables[net] = instance.name + "/" + pin
            elif all(function is None for function in cell.outputs.values()):
                self.macros[instance.name] = instance
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        values[net] = self.random_word(instance.name + "/" + pin)
                        self.variables[net] = instance.name + "/" + pin
            else:
                pending.append(instance)

        # combinational cells in order of their inputs
        trees = {}
        waiting = {}
        count = {}
        ready = []
        for instance in pending:
            inputs = [net for pin, net in instance.pins.items() if not pin_is_output(cells, instance, pin)]
            missing = {net for net in inputs if net not in values}
            count[instance.name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(instance)
            if not missing:
                ready.append(instance)
        ordered = []
        while ready:
            instance = ready.pop()
            ordered.append(instance)
            for pin, net in instance.pins.items():
                if not pin_is_output(cells, instance, pin):
                    continue
                values[net] = self.evaluate(instance, pin, trees)
                for other in waiting.pop(net, []):
                    count[other.name] -= 1
                    if count[other.name] == 0:
                        ready.append(other)
        left = [instance.name for instance in pending if count[instance.name] > 0]
        if left:
            undriven = sorted(net for net in waiting if net not in netlist.drivers)
            if undriven:
                raise ValueError("undriven nets, for example %s" % ", ".join(undriven[:5]))
            raise ValueError("combinational loop through %d cells, for example %s" % (len(left), left[0]))
        self.order = ordered
        return self

    def evaluate(self, instance, pin, trees):
        if instance.master == "=":
            return self.values[instance.pins["A"]]
        key = (instance.master, pin)
        if key not in trees:
            tree = parse_function(self.cells[instance.master].outputs[pin])
            code = tree_expression(tree, lambda name: "p[%r]" % name)
            trees[key] = eval("lambda p, M: " + code)
        inputs = {}
        for name, net in instance.pins.items():
            if name in self.cells[instance.master].inputs:
                inputs[name] = self.values[net]
        for name in self.cells[instance.master].inputs:
            if name not in inputs:
                raise ValueError("input %s of %s is open" % (name, instance.name))
        return trees[key](inputs, self.mask)

    def word(self, net):
        if net not in self.values:
            raise ValueError("net %s has no value" % net)
        return self.values[net]

    def pin_word(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            raise ValueError("pin %s of %s is open" % (pin, instance.name))
        return self.word(net)

    def function_word(self, instance, function):
        tree = parse_function(function)
        cell = self.cells[instance.master]
        state = self.random_word(instance.name)

        def operand(name):
            if name in cell.state_names[:1]:
                return repr(state)
            return repr(self.pin_word(instance, name))
        return eval(tree_expression(tree, operand, repr(self.mask)))


# Clock of a register: the chain of clock gates between its clock pin and a
# clock port, through buffers and inverters of the tree
def clock_path(netlist, cells, instance, pin):
    gates = []
    net = instance.pins.get(pin)
    seen = set()
    while True:
        if net in seen:
            raise ValueError("clock of %s runs in a loop" % instance.name)
        seen.add(net)
        if net in netlist.inputs:
            return net, gates
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError("clock net %s of %s has no driver" % (net, instance.name))
        cell_instance = netlist.instances[driver[0]]
        cell = cells.get(cell_instance.master)
        if cell_instance.master == "=":
            net = cell_instance.pins["A"]
        elif cell.clock_gate:
            gates.append(cell_instance)
            clock_pin = [name for name in cell.inputs if name not in cell.gate_pins]
            net = cell_instance.pins[clock_pin[0]]
        elif len(cell.inputs) == 1 and cell.outputs.get(driver[1]) in (cell.inputs[0], "!(%s)" % cell.inputs[0],
                                                                       "!%s" % cell.inputs[0]):
            net = cell_instance.pins[cell.inputs[0]]
        else:
            raise ValueError("clock of %s passes %s (%s)" % (instance.name, cell_instance.name, cell_instance.master))


def buffer_input(cells, instance):
    """Input pin of a plain buffer or delay cell, or None."""
    cell = cells.get(instance.master)
    if instance.master == "=":
        return "A"
    if cell is None or cell.sequential or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = list(cell.outputs.values())[0]
    return cell.inputs[0] if function == cell.inputs[0] else None
