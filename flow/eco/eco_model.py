# ============================================================================
# eco_model.py: gate netlists as combinational models for the ECO
# ============================================================================
import re
import subprocess

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state_pins = ()
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    @property
    def sequential(self):
        return self.next_state is not None or self.clock_gate


def read_liberty(paths):
    """Pin directions and functions of every cell; test_cell groups are skipped."""
    cells = {}
    group_line = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_line = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                opened = group_line.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name.strip())
                        cells[cell.name] = cell
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if line.strip().startswith("}"):
                    if stack:
                        stack.pop()
                    continue
                attribute = attribute_line.match(line)
                if not attribute or cell is None or len(stack) < 2 or stack[1][0] != "cell":
                    continue
                if any(kind == "test_cell" for kind, _ in stack):
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                inner_kind, inner_name = stack[-1]
                if inner_kind in ("pin", "bus") and key == "direction":
                    cell.directions[inner_name] = value
                elif inner_kind == "pin" and key == "function":
                    cell.functions[inner_name] = value
                elif inner_kind == "ff":
                    if key == "next_state":
                        cell.next_state = value
                        cell.state_pins = tuple(part.strip() for part in inner_name.split(","))
                    elif key == "clear":
                        cell.clear = value
                    elif key == "preset":
                        cell.preset = value
                elif inner_kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty functions become Python expressions over integers used as bit
# vectors; a NOT is an XOR with the all-ones mask M.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"function {text!r} not parsed")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_variables(term, found)
    return found


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"({python_text(tree[1], names)} ^ M)"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term, names) for term in tree[1]) + ")"


class Function:
    """A cell function over an ordered list of pins."""
    cache = {}

    def __init__(self, text, pins=None):
        tree = parse_function(text)
        self.text = text
        self.pins = list(pins) if pins is not None else function_variables(tree)
        names = {pin: f"v[{index}]" for index, pin in enumerate(self.pins)}
        for pin in function_variables(tree):
            if pin not in names:
                raise ValueError(f"{text}: {pin} is not an input")
        body = python_text(tree, names)
        if body not in Function.cache:
            Function.cache[body] = eval(f"lambda v, M: {body}")
        self.evaluate = Function.cache[body]

    def truth_table(self):
        count = len(self.pins)
        rows = []
        for row in range(1 << count):
            values = [(row >> (count - 1 - index)) & 1 for index in range(count)]
            rows.append((values, self.evaluate(values, 1) & 1))
        return rows


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
class Netlist:
    """Ports, and for every instance its master and pin-to-net map."""

    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.escaped = set()


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=#]")


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name_of(token):
        if token.startswith("\\"):
            if "[" in token:
                netlist.escaped.add(token[1:])
            return token[1:]
        return token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            take()
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            netlist.module = name_of(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            names = []
            while True:
                names.append(name_of(take()))
                if take() == ";":
                    break
            if token in ("input", "output"):
                for name in names:
                    if width is None:
                        bits = [name]
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                    (netlist.inputs if token == "input" else netlist.outputs).extend(bits)
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            netlist.assigns.extend(zip(left, right))
        elif token == "endmodule":
            break
        else:
            master = token
            instance = name_of(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = name_of(take())
                take()
                if tokens[position] == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            take()
            netlist.instances[instance] = [master, pins]
    return netlist


# ----------------------------------------------------------------------------
# Combinational model
# ----------------------------------------------------------------------------
# Sources (model inputs) are the primary inputs and the outputs of flops,
# clock gates and macros, named after their instance. Compare points are the
# flops' next state, clear and preset, the clock gates' enable, the macro
# inputs and the primary outputs.
class Node:
    """One cell output or compare point; movable when its inputs are real cell pins."""
    __slots__ = ("output", "function", "inputs", "instance", "pins", "order", "movable")

    def __init__(self, output, function, inputs, instance, pins, movable):
        self.output = output
        self.function = function
        self.inputs = inputs
        self.instance = instance
        self.pins = pins
        self.order = 0
        self.movable = movable


class Model:
    def __init__(self, netlist, cells, constants, skip_outputs=()):
        self.netlist = netlist
        self.cells = cells
        self.sources = {}
        self.nodes = []
        self.compare = {}
        self.driver = {}
        self.problems = []
        self.internal = set()
        functions = {}

        def function_of(text, pins):
            key = (text, tuple(pins))
            if key not in functions:
                functions[key] = Function(text, pins)
            return functions[key]

        for port in netlist.inputs:
            if port in constants:
                self.add_node(port, function_of(str(constants[port]), []), [], None, [])
            else:
                self.sources[port] = port
        for constant in ("1'b0", "1'b1"):
            self.add_node(constant, function_of(constant[-1], []), [], None, [])
        for left, right in netlist.assigns:
            self.add_node(left, function_of("A", ["A"]), [right], None, ["A"])

        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                self.problems.append(f"no liberty cell {master} for {instance}")
                continue
            if not cell.outputs:
                continue
            if cell.functions.keys() == set() and not cell.sequential:
                self.add_macro(instance, cell, pins)
                continue
            if cell.clock_gate:
                for pin in cell.outputs:
                    if pin in pins:
                        self.sources[pins[pin]] = f"g:{instance}"
                enable = [pin for pin in ("GATE", "SCE") if pin in cell.directions]
                self.add_compare(f"e:{instance}", function_of(" | ".join(enable), enable), pins, enable, instance)
                continue
            if cell.next_state is not None:
                state, inverse = cell.state_pins
                internal = f"{instance}/{state}"
                self.sources[internal] = f"q:{instance}"
                self.internal.add(internal)
                for pin, text in cell.functions.items():
                    if pin not in pins:
                        continue
                    if text.strip() in (state, inverse):
                        inverted = "!A" if text.strip() == inverse else "A"
                        self.add_node(pins[pin], function_of(inverted, ["A"]), [internal], instance, ["A"])
                    else:
                        self.problems.append(f"{instance}/{pin}: flop function {text} not modelled")
                for kind, text in (("d", cell.next_state), ("r", cell.clear), ("s", cell.preset)):
                    if text:
                        tree = parse_function(text)
                        self.add_compare(f"{kind}:{instance}", function_of(text, function_variables(tree)),
                                         pins, function_variables(tree), instance)
                continue
            for pin in cell.outputs:
                if pin not in pins:
                    continue
                text = cell.functions.get(pin)
                if text is None:
                    self.problems.append(f"{instance}/{pin} has no function")
                    continue
                function = function_of(text, [p for p in cell.inputs if p in function_variables(parse_function(text))])
                self.add_node(pins[pin], function, [pins.get(p) for p in function.pins], instance, function.pins,
                              movable=True)

        for port in netlist.outputs:
            if any(re.fullmatch(pattern, port) for pattern in skip_outputs):
                continue
            self.add_compare(f"o:{port}", function_of("A", ["A"]), {"A": port}, ["A"], None)

        self.order_nodes()

    def add_node(self, output, function, inputs, instance, pins, movable=False):
        if output in self.driver or output in self.sources:
            self.problems.append(f"net {output} has more than one driver")
        node = Node(output, function, inputs, instance, pins, movable)
        self.driver[output] = node
        self.nodes.append(node)

    def add_compare(self, name, function, pins, used, instance):
        inputs = [pins.get(pin) for pin in used]
        self.compare[name] = Node(f"@{name}", function, inputs, instance, list(used), instance is not None)

    def add_macro(self, instance, cell, pins):
        for pin, net in pins.items():
            bus = pin.split("[")[0]
            way = cell.directions.get(bus, cell.directions.get(pin))
            if way == "output":
                self.sources[net] = f"m:{instance}/{pin}"
            elif way == "input":
                self.add_compare(f"m:{instance}/{pin}", Function("A", ["A"]), {pin: net}, [pin], instance)

    def order_nodes(self):
        """Topological order; an undriven input becomes a source of its own."""
        for node in self.nodes + list(self.compare.values()):
            for index, net in enumerate(node.inputs):
                if net is None:
                    self.problems.append(f"{node.instance}/{node.pins[index]} is not connected")
                    node.inputs[index] = "1'b0"
                elif net not in self.driver and net not in self.sources:
                    self.sources[net] = f"x:{net}"
        ordered = []
        state = {}
        for root in self.nodes:
            if root.output in state:
                continue
            stack = [(root, 0)]
            while stack:
                node, index = stack.pop()
                if index == 0:
                    if state.get(node.output) == 2:
                        continue
                    state[node.output] = 1
                if index < len(node.inputs):
                    stack.append((node, index + 1))
                    child = self.driver.get(node.inputs[index])
                    if child is not None:
                        mark = state.get(child.output)
                        if mark == 1:
                            self.problems.append(f"combinational loop through {child.output}")
                        elif mark is None:
                            stack.append((child, 0))
                else:
                    state[node.output] = 2
                    node.order = len(ordered)
                    ordered.append(node)
        self.nodes = ordered
        self.loads = {}
        for node in self.nodes + list(self.compare.values()):
            for net in node.inputs:
                self.loads.setdefault(net, []).append(node)

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    def simulate(self, patterns, mask):
        """Values of every net and compare point; patterns maps source names to words."""
        values = {}
        for net, source in self.sources.items():
            values[net] = patterns[source]
        for node in self.nodes:
            values[node.output] = node.function.evaluate([values[net] for net in node.inputs], mask)
        for name, node in self.compare.items():
            values[node.output] = node.function.evaluate([values[net] for net in node.inputs], mask)
        return values

    def fanout_nodes(self, start):
        """Nodes and compare points reached from the output of start, in order."""
        seen = {id(start)}
        found = []
        frontier = [start]
        while frontier:
            node = frontier.pop()
            for load in self.loads.get(node.output, ()):
                if id(load) not in seen:
                    seen.add(id(load))
                    found.append(load)
                    frontier.append(load)
        found.sort(key=lambda node: (node.output.startswith("@"), node.order))
        return found

    def fanin_nets(self, outputs):
        nets = set()
        frontier = list(outputs)
        while frontier:
            net = frontier.pop()
            if net in nets:
                continue
            nets.add(net)
            node = self.driver.get(net)
            if node is not None:
                frontier.extend(node.inputs)
        return nets


# ----------------------------------------------------------------------------
# BLIF and ABC
# ----------------------------------------------------------------------------
def write_blif(model, path, source_ids, compare_ids):
    """Model as BLIF with shared names for sources and compare points."""
    net_ids = {}

    def net_id(net):
        if net in model.sources:
            return source_ids[model.sources[net]]
        if net not in net_ids:
            net_ids[net] = f"n{len(net_ids)}"
        return net_ids[net]

    with open(path, "w") as stream:
        stream.write(".model eco\n")
        stream.write(".inputs " + " ".join(source_ids[name] for name in sorted(source_ids)) + "\n")
        stream.write(".outputs " + " ".join(compare_ids[name] for name in sorted(compare_ids)) + "\n")
        wanted = model.fanin_nets(net for name in compare_ids
                                  for net in model.compare[name].inputs)
        for node in model.nodes:
            if node.output not in wanted or node.output in model.sources:
                continue
            write_cover(stream, [net_id(net) for net in node.inputs], net_id(node.output), node.function)
        for name in sorted(compare_ids):
            node = model.compare[name]
            write_cover(stream, [net_id(net) for net in node.inputs], compare_ids[name], node.function)
        stream.write(".end\n")


def write_cover(stream, inputs, output, function):
    stream.write(".names " + " ".join(inputs + [output]) + "\n")
    for values, result in function.truth_table():
        if result:
            stream.write("".join(str(value) for value in values) + (" " if values else "") + "1\n")


def run_abc_cec(first, second, time_limit):
    """ABC's cec of two BLIF files; returns (status, log, counterexample)."""
    command = f"cec -T {time_limit} -C 1000000 {first} {second}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                            timeout=time_limit + 120)
    log = result.stdout + result.stderr
    if "Networks are equivalent" in log:
        return "equivalent", log, None
    if "NOT EQUIVALENT" in log:
        pattern = {}
        match = re.search(r"Input pattern:(.*)", log)
        if match:
            for item in match.group(1).split():
                if "=" in item:
                    name, value = item.split("=")
                    pattern[name] = int(value)
        return "different", log, pattern
    return "undecided", log, None
