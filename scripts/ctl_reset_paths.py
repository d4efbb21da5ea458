#!/usr/bin/env python3
"""Fails when a flop that ctl_rst_n clears at once feeds the core domain.

    ctl_reset_paths.py NETLIST.v LIBERTY [WORK_FOLDER]

Reads a gate-level netlist of mbf_top with Yosys and the cell roles from
the Liberty, and reports every path through combinational cells from such
a flop to a data pin of a core_clk flop, latch or clock gate, or to an
input of an SRAM or hardened partition, that is not a listed crossing.
A cell, clock or port that it cannot classify fails it too.
"""

import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

RESET_PORT = "ctl_rst_n"
CLOCK_DOMAINS = {"core_clk": "core", "ctl_clk": "control"}
FUNCTIONAL_MODE = {"test_mode": 0, "scan_en": 0}

# Macros have no Liberty here. Their pins are inputs wherever another cell
# or a port drives the net, and every one of them is clocked by core_clk.
MACRO_CLOCKS = {"RM_IHPSG13_": ["A_CLK"], "mbf_partition": ["core_clk"]}

# ALLOWED CROSSINGS
ALLOWED = [
    {
        "source": "request",
        "load": "u_table_port.u_request_sync.first_stage",
        "pin": "D",
        "reason": "a control reset can drop request inside the first stage's window. The second stage "
                  "gives it a cycle to settle, and the table port decides only on the second stage's output",
    },
]

YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def fail(message):
    print(f"ctl reset paths: ERROR, {message}", file=sys.stderr)
    sys.exit(2)


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+|[ \t\r]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def first(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: cannot read the text at offset {position}")
        position = match.end()
        token = match.group()
        if token.startswith("/*") or token == "\\\n" or token.isspace() and token != "\n":
            continue
        tokens.append(token)
    if position != len(text):
        fail(f"{path}: cannot read the text at offset {position}")
    return tokens


def unquote(token):
    return token[1:-1].replace("\\\n", "") if token.startswith('"') else token


def parse_liberty(path):
    tokens = tokens_of(path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "\n", "}"):
                end += 1
            value = " ".join(unquote(token) for token in tokens[index + 2:end])
            stack[-1].attributes.setdefault(token, []).append(value)
            index = end
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end == count:
                fail(f"{path}: unclosed parenthesis after {token}")
            arguments = [unquote(item) for item in tokens[index + 2:end] if item not in (",", "\n")]
            end += 1
            while end < count and tokens[end] == "\n":
                end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(token, []).append(" ".join(arguments))
                index = end
        else:
            fail(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


# BOOLEAN FUNCTIONS
# Liberty precedence from high to low: ' and !, then ^, then AND (* & or a
# space), then OR (+ |).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&+|])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(text)
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if peek() != ")":
                raise ValueError(text)
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if index != len(tokens):
        raise ValueError(text)
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# CELL ROLES
class CellRole:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.inputs = set()
        self.outputs = set()
        self.tables = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.scan_in = None
        self.scan_enable = None


def cell_role(cell):
    role = CellRole(cell.arguments[0])
    if cell.children("bus") or cell.children("bundle"):
        role.problem = "bus pins"
        return role
    functions = {}
    for pin in cell.children("pin"):
        direction = pin.first("direction")
        for name in pin.arguments:
            if direction == "input":
                role.inputs.add(name)
            elif direction == "output":
                role.outputs.add(name)
                if pin.first("function") is not None:
                    functions[name] = pin.first("function")
                if pin.first("clock_gate_out_pin") == "true":
                    role.kind = "clock_gate"
            elif direction != "internal":
                role.problem = f"pin {name} of direction {direction}"
                return role
            if pin.first("clock_gate_clock_pin") == "true":
                role.clock_pins.add(name)
    for test_cell in cell.children("test_cell"):
        for pin in test_cell.children("pin"):
            signal = pin.first("signal_type")
            if signal == "test_scan_in":
                role.scan_in = pin.arguments[0]
            elif signal == "test_scan_enable":
                role.scan_enable = pin.arguments[0]
    storage = cell.children("ff") + cell.children("latch")
    try:
        for group in storage:
            role.kind = "flop" if group.kind == "ff" else "latch"
            for attribute in ("clocked_on", "clocked_on_also", "enable"):
                if group.first(attribute):
                    role.clock_pins |= pins_of(parse_function(group.first(attribute)))
            for attribute in ("clear", "preset"):
                if group.first(attribute):
                    role.async_pins |= pins_of(parse_function(group.first(attribute)))
        if role.kind == "clock_gate":
            if cell.first("clock_gating_integrated_cell") is None or len(role.clock_pins) != 1:
                role.problem = "a clock gate without its gating attributes"
            return role
        if cell.children("statetable") and not storage:
            role.problem = "a state table that is no clock gate"
            return role
        if storage:
            if not role.clock_pins:
                role.problem = "a storage group without a clock"
            return role
        if not role.outputs:
            role.kind = "passive"
            return role
        role.kind = "combinational"
        for output in role.outputs:
            if output not in functions:
                role.problem = f"output {output} without a function"
                return role
            node = parse_function(functions[output])
            order = sorted(pins_of(node))
            if not set(order) <= role.inputs:
                role.problem = f"output {output} depends on an unknown pin"
                return role
            table = [evaluate(node, dict(zip(order, values))) for values in itertools.product((0, 1), repeat=len(order))]
            role.tables[output] = (order, table)
    except ValueError as error:
        role.problem = f"unreadable function {error}"
    return role


def table_value(order, table, known):
    """Output under the known inputs: 0, 1 or None when it still varies."""
    results = set()
    for values, result in zip(itertools.product((0, 1), repeat=len(order)), table):
        if all(known.get(pin, value) == value for pin, value in zip(order, values)):
            results.add(result)
    return results.pop() if len(results) == 1 else None


def table_follows(order, table, known):
    """The one input that the output follows or inverts under the known inputs."""
    free = [pin for pin in order if pin not in known]
    for candidate in free:
        polarity = set()
        for values, result in zip(itertools.product((0, 1), repeat=len(order)), table):
            assignment = dict(zip(order, values))
            if all(known.get(pin, value) == value for pin, value in assignment.items()):
                polarity.add(result ^ assignment[candidate])
        if len(polarity) == 1:
            return candidate
    return None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    netlist, liberty = sys.argv[1:3]
    work = sys.argv[3] if len(sys.argv) == 4 else tempfile.mkdtemp()
    os.makedirs(work, exist_ok=True)
    for path in (netlist, liberty):
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # NETLIST
    json_path = os.path.join(work, "ctl_reset_paths.json")
    script = f"read_liberty -lib {liberty}; read_verilog {netlist}; hierarchy -top mbf_top; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {netlist}\n{result.stderr}")
    with open(json_path) as handle:
        modules = json.load(handle)["modules"]
    if "mbf_top" not in modules:
        fail(f"{netlist} has no module mbf_top")
    module = modules["mbf_top"]
    roles = {cell.arguments[0]: cell_role(cell) for cell in parse_liberty(liberty).children("cell")}

    # PORTS
    port_bits = {}
    port_names = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "input" and not isinstance(bit, str):
                port_bits.setdefault(name, []).append(bit)
                port_names[bit] = label
    for name in [RESET_PORT, *CLOCK_DOMAINS, *FUNCTIONAL_MODE]:
        if name not in port_bits:
            fail(f"{netlist} has no input port {name}")

    # CELLS
    cells = {}
    macros = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        prefix = next((prefix for prefix in MACRO_CLOCKS if kind.startswith(prefix)), None)
        role = roles.get(kind)
        if prefix is None and role is None:
            fail(f"cell {name} is of type {kind}, which is neither in {liberty} nor a known macro")
        if not cell["connections"]:
            continue
        if prefix is not None:
            macros[name] = prefix
            continue
        if role.problem:
            fail(f"cell {name} of type {kind} has {role.problem}")
        for pin in cell["connections"]:
            if pin not in role.inputs and pin not in role.outputs:
                fail(f"cell {name} of type {kind} connects pin {pin}, which {liberty} does not list")
        cells[name] = role

    def bits(name, pin):
        return module["cells"][name]["connections"].get(pin, [])

    def pin_label(name, pin, index):
        return pin if len(bits(name, pin)) == 1 else f"{pin}[{index}]"

    # DRIVERS AND LOADS
    drivers = {}
    loads = {}
    for bit in port_names:
        drivers[bit] = ("port", port_names[bit])
    for name, role in cells.items():
        for pin, pin_bits in module["cells"][name]["connections"].items():
            for index, bit in enumerate(pin_bits):
                if isinstance(bit, str):
                    continue
                if pin in role.outputs:
                    if bit in drivers:
                        fail(f"net of {name} {pin} has a second driver")
                    drivers[bit] = ("cell", name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin, index))
    macro_inputs = []
    macro_outputs = {}
    for name in macros:
        for pin, pin_bits in module["cells"][name]["connections"].items():
            for index, bit in enumerate(pin_bits):
                if isinstance(bit, str) or bit in drivers:
                    macro_inputs.append((name, pin, index))
                    if not isinstance(bit, str):
                        loads.setdefault(bit, []).append((name, pin, index))
                else:
                    macro_outputs.setdefault(bit, []).append((name, pin, index))
    for bit, pins in macro_outputs.items():
        drivers[bit] = ("macro", *pins[0]) if len(pins) == 1 else ("undecided", pins)

    # FUNCTIONAL CONSTANTS
    # test_mode and scan_en are low in func mode, and the tie cells hold
    # their nets. The control clock mux and the scan enables follow.
    constant = {}
    frontier = []
    for name, value in FUNCTIONAL_MODE.items():
        for bit in port_bits[name]:
            constant[bit] = value
            frontier.append(bit)

    def settle(name):
        role = cells[name]
        if role.kind != "combinational":
            return
        connections = module["cells"][name]["connections"]
        known = {}
        for pin in role.inputs:
            pin_bits = connections.get(pin, [])
            if len(pin_bits) == 1:
                bit = pin_bits[0]
                if isinstance(bit, str):
                    if bit in ("0", "1"):
                        known[pin] = int(bit)
                elif bit in constant:
                    known[pin] = constant[bit]
        for output, (order, table) in role.tables.items():
            value = table_value(order, table, known)
            for bit in connections.get(output, []):
                if value is not None and not isinstance(bit, str) and bit not in constant:
                    constant[bit] = value
                    frontier.append(bit)

    for name in cells:
        settle(name)
    while frontier:
        bit = frontier.pop()
        for name, pin, index in loads.get(bit, []):
            if name in cells:
                settle(name)

    def known_inputs(name):
        known = {}
        for pin in cells[name].inputs:
            pin_bits = bits(name, pin)
            if len(pin_bits) == 1:
                bit = pin_bits[0]
                if isinstance(bit, str) and bit in ("0", "1"):
                    known[pin] = int(bit)
                elif bit in constant:
                    known[pin] = constant[bit]
        return known

    # CLOCK DOMAINS
    # A clock is followed back through buffers, inverters, the gates' clock
    # pins and every cell that passes one input in func mode, to a port.
    def trace_clock(bit, what):
        steps = 0
        while True:
            steps += 1
            if isinstance(bit, str) or bit in constant or steps > 10000:
                fail(f"the clock of {what} is constant or loops in func mode")
            driver = drivers.get(bit)
            if driver is None:
                fail(f"the clock of {what} has no driver")
            if driver[0] == "port":
                domain = CLOCK_DOMAINS.get(driver[1])
                if domain is None:
                    fail(f"the clock of {what} comes from port {driver[1]}, which is no clock")
                return domain
            if driver[0] != "cell":
                fail(f"the clock of {what} comes from a macro output")
            name, pin = driver[1], driver[2]
            role = cells[name]
            if role.kind == "clock_gate":
                bit = bits(name, next(iter(role.clock_pins)))[0]
            elif role.kind == "combinational":
                order, table = role.tables[pin]
                follows = table_follows(order, table, known_inputs(name))
                if follows is None:
                    fail(f"the clock of {what} passes {name} ({role.name}), which joins several signals in func mode")
                bit = bits(name, follows)[0]
            else:
                fail(f"the clock of {what} comes from the output of {name} ({role.name})")

    domains = {}
    for name, role in cells.items():
        if role.kind in ("flop", "latch", "clock_gate"):
            found = {trace_clock(bits(name, pin)[0], name) for pin in role.clock_pins if bits(name, pin)}
            if len(found) != 1:
                fail(f"{name} has {'no' if not found else 'more than one'} clock domain")
            domains[name] = found.pop()
    for name, prefix in macros.items():
        for pin in MACRO_CLOCKS[prefix]:
            if not bits(name, pin):
                fail(f"macro {name} has no clock pin {pin}")
            if trace_clock(bits(name, pin)[0], f"{name} {pin}") != "core":
                fail(f"macro {name} is not clocked by core_clk")

    # CLEARED FLOPS
    cleared = set()
    seen = set(port_bits[RESET_PORT])
    frontier = list(seen)
    while frontier:
        bit = frontier.pop()
        for name, pin, index in loads.get(bit, []):
            role = cells.get(name)
            if role is None:
                continue
            if role.kind in ("flop", "latch") and pin in role.async_pins:
                cleared.add(name)
            elif role.kind == "combinational":
                for output in role.outputs:
                    for following in bits(name, output):
                        if not isinstance(following, str) and following not in seen:
                            seen.add(following)
                            frontier.append(following)
    if not cleared:
        fail(f"no flop of {netlist} is cleared by {RESET_PORT}")

    # CORE LOADS
    # A scan input counts only where its scan enable is not held low.
    def checked(name, pin):
        if name in macros:
            return True
        role = cells[name]
        if role.kind not in ("flop", "latch", "clock_gate") or domains[name] != "core":
            return False
        if pin in role.clock_pins:
            return False
        if pin == role.scan_in and role.scan_enable in known_inputs(name) and known_inputs(name)[role.scan_enable] == 0:
            return False
        return True

    core_loads = len(macro_inputs)
    for name, role in cells.items():
        if role.kind in ("flop", "latch", "clock_gate") and domains[name] == "core":
            core_loads += sum(len(bits(name, pin)) for pin in role.inputs if checked(name, pin))

    # PATHS
    def register(name):
        return YOSYS_SUFFIX.sub("", name)

    def walk(start_bits):
        reached = []
        seen = set(start_bits)
        frontier = list(seen)
        while frontier:
            bit = frontier.pop()
            for name, pin, index in loads.get(bit, []):
                role = cells.get(name)
                if role is not None and role.kind == "combinational":
                    for output in role.outputs:
                        for following in bits(name, output):
                            if not isinstance(following, str) and following not in seen:
                                seen.add(following)
                                frontier.append(following)
                elif checked(name, pin):
                    reached.append((name, pin, index))
        return reached

    def synchronizer_stage(name):
        """The second stage, if the flop's output goes to exactly one flop through buffers only."""
        stages = []
        seen = set()
        frontier = [bit for output in cells[name].outputs for bit in bits(name, output) if not isinstance(bit, str)]
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin, index in loads.get(bit, []):
                role = cells.get(load)
                if role is None:
                    return None
                if role.kind == "passive":
                    continue
                if role.kind == "combinational":
                    for output, (order, table) in role.tables.items():
                        if order != [pin] or table != [0, 1]:
                            return None
                        frontier.extend(bit for bit in bits(load, output) if not isinstance(bit, str))
                elif pin == role.scan_in and known_inputs(load).get(role.scan_enable) == 0:
                    continue
                elif role.kind == "flop" and pin not in role.async_pins and pin != role.scan_enable:
                    stages.append(load)
                else:
                    return None
        if len(stages) != 1 or domains[stages[0]] != domains[name]:
            return None
        return stages[0]

    paths = []
    allowed = []
    used = set()
    for source in sorted(cleared):
        start_bits = [bit for output in cells[source].outputs for bit in bits(source, output) if not isinstance(bit, str)]
        for name, pin, index in sorted(set(walk(start_bits))):
            target = f"{register(name)} {pin_label(name, pin, index)}"
            exception = next((number for number, entry in enumerate(ALLOWED)
                              if entry["source"] == register(source) and entry["load"] == register(name)
                              and entry["pin"] == pin and name in cells and synchronizer_stage(name)), None)
            if exception is None:
                paths.append(f"ctl reset paths: path from {register(source)} to {target}")
            else:
                used.add(exception)
                allowed.append(f"ctl reset paths: allowed path from {register(source)} to {target}, {ALLOWED[exception]['reason']}")

    # REPORT
    counts = {domain: sum(1 for found in domains.values() if found == domain) for domain in CLOCK_DOMAINS.values()}
    print(f"ctl reset paths: {counts['core']} core and {counts['control']} control sequential cells and {len(macros)} macros "
          f"in {netlist}")
    print(f"ctl reset paths: {len(cleared)} flops cleared by {RESET_PORT}, {core_loads} core loads checked, "
          f"{len(paths)} paths found, {len(allowed)} allowed")
    for line in allowed + paths:
        print(line)
    stale = [entry for number, entry in enumerate(ALLOWED) if number not in used]
    for entry in stale:
        print(f"ctl reset paths: listed crossing from {entry['source']} to {entry['load']} {entry['pin']} "
              "was not found as a synchronizer")
    if paths or stale:
        print(f"ctl reset paths: FAIL, {len(paths)} paths from a flop cleared by {RESET_PORT} into the core domain"
              + (f", {len(stale)} listed crossings not found" if stale else ""))
        sys.exit(1)
    print(f"ctl reset paths: PASS, no flop cleared by {RESET_PORT} reaches the core domain except through a listed synchronizer")


if __name__ == "__main__":
    main()
