#!/usr/bin/env python3
"""Finds what a functional change alters in a synthesized netlist.

Reads the released and the changed netlist as Yosys JSON and compares the
logic cone in front of every register input, macro input and output port,
cone by cone, from the names of registers, ports and macro pins at its
leaves. It writes a Tcl file for the ECO script with the cells and nets to
add, the pins to connect again and the registers added or removed.

    eco_cones.py OLD.json NEW.json DATABASE_NETS OUT.tcl REPORT.txt WORK_FOLDER LIBERTY

DATABASE_NETS lists each net of the routed database with its driver
instance, so that a net is reused only where the database still has it
from the same driver.
"""

import hashlib
import json
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")
NAME_PREFIX = "eco1_"


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if "mbf_top" not in modules:
        sys.exit(f"{path}: no module mbf_top")
    return modules["mbf_top"]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        self.names = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                sys.exit(f"cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            sys.exit(f"bit {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin, index))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names.setdefault(bit, (name, index, len(net["bits"])))
        self.memo = {}
        self.alias = {}

    def is_leaf_cell(self, name):
        kind = self.cells[name]["type"]
        return bool(SEQUENTIAL.match(kind)) or not kind.startswith("sg13g2_")

    def pin_name(self, name, pin, index):
        width = len(self.cells[name]["connections"][pin])
        return pin if width == 1 else f"{pin}[{index}]"

    def label(self, bit):
        """The leaf that drives a bit, or None for combinational logic."""
        if isinstance(bit, str):
            return f"const {bit}"
        driver = self.driver.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            width = len(self.ports[driver[1]]["bits"])
            return f"port {driver[1]}" if width == 1 else f"port {driver[1]}[{driver[2]}]"
        _, name, pin, index = driver
        if self.is_leaf_cell(name):
            return f"pin {self.alias.get(name, name)}/{self.pin_name(name, pin, index)}"
        return None

    def signature(self, bit):
        """A hash of the function of a bit in terms of its leaves."""
        key = bit
        if key in self.memo:
            return self.memo[key]
        leaf = self.label(bit)
        if leaf is not None:
            value = hashlib.sha1(leaf.encode()).hexdigest()
        else:
            _, name, pin, index = self.driver[bit]
            cell = self.cells[name]
            parts = [cell["type"], pin]
            for input_pin in sorted(cell["connections"]):
                if cell["port_directions"][input_pin] == "output":
                    continue
                for input_bit in cell["connections"][input_pin]:
                    parts.append(f"{input_pin}={self.signature(input_bit)}")
            value = hashlib.sha1(" ".join(parts).encode()).hexdigest()
        self.memo[key] = value
        return value

    def endpoints(self):
        """Every register input, macro input and output port bit."""
        points = {}
        for name, cell in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    continue
                for index, bit in enumerate(bits):
                    points[("pin", name, self.pin_name(name, pin, index))] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    points[("port", label)] = bit
        return points


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def cell_functions(liberty):
    """Output pin functions of the library's cells, as Python expressions."""
    functions = {}
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1)
                if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
                    sys.exit(f"{liberty}: function of {cell}/{pin} not understood: {text}")
                functions[(cell, pin)] = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not functions:
        sys.exit(f"{liberty}: no cell functions")
    return functions


def leaf_value(leaf):
    if leaf == "const 0":
        return 0
    if leaf == "const 1":
        return MASK
    return random.Random(hashlib.sha1(leaf.encode()).digest()).getrandbits(WIDTH)


def simulate(netlist, functions):
    """Random-pattern values of every bit, leaves drawn from their names, so
    that both netlists see the same patterns at the same leaves."""
    values = {}

    def value(bit):
        if bit in values:
            return values[bit]
        leaf = netlist.label(bit)
        if leaf is not None:
            if leaf == "undriven" or leaf in ("const x", "const z"):
                result = None
            else:
                result = leaf_value(leaf)
        else:
            _, name, pin, _ = netlist.driver[bit]
            cell = netlist.cells[name]
            expression = functions.get((cell["type"], pin))
            if expression is None:
                sys.exit(f"no function for {cell['type']}/{pin}")
            inputs = {}
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] != "output":
                    inputs[input_pin] = value(bits[0])
            if any(item is None for item in inputs.values()):
                result = None
            else:
                result = eval(expression, {"__builtins__": {}}, inputs) & MASK
        values[bit] = result
        return result

    return value


def safe(text):
    return "x_" + re.sub(r"[^A-Za-z0-9_]", "_", text) + "_" + hashlib.sha1(text.encode()).hexdigest()[:8]


def write_model(netlist, module, path, leaves, points):
    """The netlist's logic between its leaves (as inputs) and the given
    endpoints (as outputs), registers and macros cut out."""
    wires = {}

    def wire(bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        if bit not in wires:
            leaf = netlist.label(bit)
            wires[bit] = safe(leaf) if leaf is not None else f"{module}_{bit}"
        return wires[bit]

    body = []
    for name, cell in netlist.cells.items():
        if netlist.is_leaf_cell(name):
            continue
        pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in cell["connections"].items())
        body.append(f"  {cell['type']} {module}_{safe(name)} ({pins});")
    outputs = []
    for point in sorted(points):
        bit = points[point]
        name = safe(" ".join(point))
        outputs.append(name)
        if isinstance(bit, tuple):
            body.append(f"  assign {name} = ~{wire(bit[1])};")
        else:
            body.append(f"  assign {name} = {wire(bit)};")
    inputs = sorted(safe(leaf) for leaf in leaves)
    internal = sorted(set(value for value in wires.values() if value.startswith(module + "_")))
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(inputs + outputs)});\n")
        for name in inputs:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for name in internal:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\nendmodule\n")


def prove(old, new, old_points, new_points, work, liberty, stem):
    """Points whose function differs between the two netlists, or could not
    be shown equal, by Yosys's equiv_* passes on the logic between matched
    leaves. Both dictionaries have the same points."""
    leaves = set()
    for netlist in (old, new):
        for bit, driver in netlist.driver.items():
            leaf = netlist.label(bit)
            if leaf is not None and not leaf.startswith("const") and leaf != "undriven":
                leaves.add(leaf)
    write_model(old, "released", f"{work}/{stem}_released.v", leaves, old_points)
    write_model(new, "changed", f"{work}/{stem}_changed.v", leaves, new_points)
    script = f"""read_liberty -ignore_miss_func {liberty}
read_verilog {work}/{stem}_released.v
read_verilog {work}/{stem}_changed.v
hierarchy -check
flatten
opt_clean
equiv_make released changed equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""
    with open(f"{work}/{stem}.ys", "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{stem}.log", "-s", f"{work}/{stem}.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys equivalence run failed, see {work}/{stem}.log")
    with open(f"{work}/{stem}.log") as handle:
        log = handle.read()
    match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not match:
        sys.exit(f"no equiv_status summary in {work}/{stem}.log")
    names = {safe(" ".join(point)): point for point in old_points}
    unproven = set()
    for line in log.splitlines():
        found = re.match(r"\s*Unproven \$equiv \S+: (\S+) (\S+)", line)
        if found:
            for name in found.groups():
                base = re.sub(r"_(gold|gate)$", "", name.lstrip("\\"))
                if base in names:
                    unproven.add(names[base])
    if int(match.group(3)) > 0 and not unproven:
        sys.exit(f"unproven points in {work}/{stem}.log name no point")
    return unproven


def differing(old, new, points, work, liberty):
    """Endpoints whose function differs."""
    new_points = {point: bit for point, bit in new.endpoints().items() if point in points}
    return prove(old, new, points, new_points, work, liberty, "equiv")


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    old = Netlist(load(sys.argv[1]))
    new = Netlist(load(sys.argv[2]))
    database_nets = {}
    with open(sys.argv[3]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{sys.argv[3]}: line not understood: {line.strip()}")
            database_nets[fields[0]] = fields[1]
    if not database_nets:
        sys.exit(f"{sys.argv[3]} is empty")
    out_path, report_path, work, liberty = sys.argv[4:]
    sys.setrecursionlimit(100000)

    # REGISTERS AND MACROS
    old_leaves = {name: cell["type"] for name, cell in old.cells.items() if old.is_leaf_cell(name)}
    new_leaves = {name: cell["type"] for name, cell in new.cells.items() if new.is_leaf_cell(name)}
    added = sorted(name for name in new_leaves if name not in old_leaves)
    removed = sorted(name for name in old_leaves if name not in new_leaves)
    for name in set(old_leaves) & set(new_leaves):
        if old_leaves[name] != new_leaves[name]:
            sys.exit(f"{name} changed from {old_leaves[name]} to {new_leaves[name]}")
    for name in added + removed:
        kind = new_leaves.get(name) or old_leaves.get(name)
        if not SEQUENTIAL.match(kind) or not re.match(r"^sg13g2_dfrbpq?_", kind):
            sys.exit(f"{name} ({kind}) added or removed: only plain flops may be")

    # A register whose name differs only in the cell's suffix (a reset or
    # an enable given up) replaces the released one in its place and drives
    # its output net, so its output counts as the released leaf.
    def base(name):
        return name.split("$")[0]
    removed_by_base = {base(name): name for name in removed}
    replaced = {}
    for name in added:
        if base(name) in removed_by_base:
            replaced[name] = removed_by_base.pop(base(name))
    replaced_old = set(replaced.values())
    removed = sorted(removed_by_base.values())
    new.alias = dict(replaced)

    # CHANGED ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    candidates = {}
    changed = []
    for point, bit in sorted(new_points.items()):
        if point[0] == "pin" and point[1] in added:
            changed.append(point)
            continue
        if point not in old_points:
            sys.exit(f"endpoint {point} is new but its cell is not")
        if old.signature(old_points[point]) != new.signature(bit):
            candidates[point] = old_points[point]
    structural = len(candidates)
    if candidates:
        changed += sorted(differing(old, new, candidates, work, liberty))
    for point in changed:
        if point[0] == "pin" and point[1] not in added and re.match(r"^(CLK|RESET_B)", point[2]):
            sys.exit(f"the clock or reset of {point[1]} changed, which this ECO does not handle")

    # CONES
    # Cells of the changed cones are copied up to their leaves, or up to a
    # released net of the same function that the routed database still has
    # from the same driver. Nets are matched on random patterns at the
    # leaves, in either polarity, and a match is used only once Yosys has
    # proved it. An inverted match costs one inverter.
    functions = cell_functions(liberty)
    old_value = simulate(old, functions)
    new_value = simulate(new, functions)
    old_by_signature = {}
    old_by_value = {}
    for bit, (name, index, width) in sorted(old.names.items(), key=lambda item: item[1]):
        driver = old.driver.get(bit, ("",))
        if driver[0] == "cell" and old.label(bit) is None:
            net = name if width == 1 else f"{name}[{index}]"
            if database_nets.get(net) == driver[1]:
                old_by_signature.setdefault(old.signature(bit), net)
                value = old_value(bit)
                if value not in (None, 0, MASK):
                    old_by_value.setdefault(value, (net, bit))
    old_leaf_bits = {}
    for bit in old.driver:
        leaf = old.label(bit)
        if leaf is not None and not leaf.startswith("const") and leaf != "undriven":
            if leaf.startswith("pin ") and leaf[4:].split("/")[0] in removed:
                continue
            old_leaf_bits[leaf_value(leaf)] = (leaf, bit)

    cone_bits = []
    seen = set()
    stack = [new_points[point] for point in changed]
    while stack:
        bit = stack.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        if new.label(bit) is not None:
            continue
        cone_bits.append(bit)
        _, name, _, _ = new.driver[bit]
        cell = new.cells[name]
        for cell_pin, bits in cell["connections"].items():
            if cell["port_directions"][cell_pin] != "output":
                stack.extend(bits)
    matches = {}
    for bit in sorted(cone_bits):
        value = new_value(bit)
        if value in (None, 0, MASK):
            continue
        if value in old_leaf_bits:
            matches[bit] = ("leaf",) + old_leaf_bits[value]
        elif value in old_by_value:
            matches[bit] = ("net",) + old_by_value[value]
        elif (~value & MASK) in old_by_value:
            matches[bit] = ("inverted",) + old_by_value[~value & MASK]
    match_old = {}
    match_new = {}
    for bit, (kind, name, old_bit) in matches.items():
        point = ("match", str(bit))
        match_old[point] = ("not", old_bit) if kind == "inverted" else old_bit
        match_new[point] = bit
    unproven = prove(old, new, match_old, match_new, work, liberty, "matches") if matches else set()
    for point in unproven:
        del matches[int(point[1])]
    match_counts = {"proposed": len(match_old), "unproven": len(unproven)}
    for kind in ("leaf", "net", "inverted"):
        match_counts[kind] = sum(1 for item in matches.values() if item[0] == kind)

    cells = {}
    net_refs = {}

    def reference(bit):
        if bit in net_refs:
            return net_refs[bit]
        leaf = new.label(bit)
        if leaf is not None:
            if leaf == "undriven":
                sys.exit(f"an undriven net reaches a changed endpoint")
            if leaf.startswith("const"):
                sys.exit(f"a constant reaches a changed endpoint directly ({leaf})")
            if leaf.startswith("pin "):
                owner = leaf[4:].split("/")[0]
                if owner in added:
                    ref = f"new {owner}/{leaf[4:].split('/')[1]}"
                else:
                    ref = f"db_pin {leaf[4:]}"
            else:
                ref = f"db_port {leaf[5:]}"
        elif bit in matches and matches[bit][0] == "leaf":
            leaf = matches[bit][1]
            ref = f"db_pin {leaf[4:]}" if leaf.startswith("pin ") else f"db_port {leaf[5:]}"
        elif bit in matches and matches[bit][0] == "net":
            ref = f"db_net {matches[bit][1]}"
        elif bit in matches:
            name = f"inv_{bit}"
            cells[name] = ("sg13g2_inv_1", [("A", f"db_net {matches[bit][1]}"), ("Y", f"new {NAME_PREFIX}{name}/Y")])
            ref = f"new {NAME_PREFIX}{name}/Y"
        else:
            reuse = old_by_signature.get(new.signature(bit))
            if reuse is not None:
                ref = f"db_net {reuse}"
            else:
                _, name, pin, index = new.driver[bit]
                if name not in cells:
                    cells[name] = None
                    connections = []
                    cell = new.cells[name]
                    for cell_pin, bits in cell["connections"].items():
                        if len(bits) != 1:
                            sys.exit(f"{name}: bus pin {cell_pin} on a logic cell")
                        if cell["port_directions"][cell_pin] == "output":
                            connections.append((cell_pin, f"new {NAME_PREFIX}{name}/{cell_pin}"))
                        else:
                            connections.append((cell_pin, reference(bits[0])))
                    cells[name] = (cell["type"], connections)
                ref = f"new {NAME_PREFIX}{name}/{pin}"
        net_refs[bit] = ref
        return ref

    reconnect = []
    for point in changed:
        # A new register takes its clock and reset from a released one.
        if point[0] == "pin" and point[1] in added and point[2] in ("CLK", "RESET_B"):
            continue
        bit = new_points[point]
        ref = reference(bit)
        reconnect.append((point, ref))


    flops = []
    for name in added:
        cell = new.cells[name]
        connections = []
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                if name in replaced:
                    connections.append((pin, f"db_pin {replaced[name]}/{pin}"))
                else:
                    connections.append((pin, f"new {name}/{pin}"))
        # Clock and reset follow a released register on the same nets.
        # A reset tied off for a flop without one is taken, where it can be,
        # from a released flop on the same clock, so that the tie is near.
        like = {}
        clock_bit = cell["connections"]["CLK"][0]
        for pin in ("CLK", "RESET_B"):
            bit = cell["connections"][pin][0]
            candidates = [sink[1] for sink in new.loads.get(bit, [])
                          if sink[0] == "cell" and sink[1] in old_leaves and sink[1] not in replaced.values()
                          and sink[2] == pin]
            if not candidates:
                sys.exit(f"no released register shares {pin} with {name}")
            same_clock = [other for other in candidates
                          if new.cells[other]["connections"].get("CLK", [None])[0] == clock_bit]
            like[pin] = same_clock or candidates
        flops.append((name, cell["type"], connections, replaced.get(name, ""), like["CLK"], like["RESET_B"][0]))

    # TCL
    def tcl(text):
        return "{" + text + "}"

    with open(out_path, "w") as handle:
        handle.write("# Generated by flow/lib/eco_cones.py from the released and the changed netlist.\n")
        handle.write(f"set eco_prefix {NAME_PREFIX}\n")
        handle.write("set eco_cells {\n")
        for name, (kind, connections) in sorted(cells.items()):
            pins = " ".join(f"{tcl(pin)} {tcl(ref)}" for pin, ref in connections)
            handle.write(f"  {tcl(NAME_PREFIX + name)} {kind} {{{pins}}}\n")
        handle.write("}\nset eco_flops {\n")
        for name, kind, connections, old_name, clocks, reset in flops:
            pins = " ".join(f"{tcl(pin)} {tcl(ref)}" for pin, ref in connections)
            clock_list = " ".join(tcl(other) for other in clocks)
            handle.write(f"  {tcl(name)} {kind} {{{pins}}} {tcl(old_name)} {{{clock_list}}} {tcl(reset)}\n")
        handle.write("}\nset eco_reconnect {\n")
        for point, ref in reconnect:
            if point[0] == "pin":
                handle.write(f"  pin {tcl(point[1] + '/' + point[2])} {tcl(ref)}\n")
            else:
                handle.write(f"  port {tcl(point[1])} {tcl(ref)}\n")
        handle.write("}\nset eco_removed_flops {\n")
        for name in removed:
            handle.write(f"  {tcl(name)}\n")
        handle.write("}\n")

    with open(report_path, "w") as handle:
        handle.write(f"endpoints compared: {len(new_points)}\n")
        handle.write(f"endpoints whose logic differs in structure: {structural}\n")
        handle.write(f"endpoints changed: {len(changed)}\n")
        handle.write(f"registers added: {len(added)}\n")
        handle.write(f"registers removed: {len(removed)}\n")
        handle.write(f"registers replaced in place: {len(replaced)}\n")
        handle.write(f"logic cells copied: {len(cells)}\n")
        handle.write(f"released nets reused: {sum(1 for ref in net_refs.values() if ref.startswith('db_net'))}\n")
        handle.write("functional matches: {proposed} proposed, {unproven} unproven, "
                     "{leaf} to leaves, {net} to nets, {inverted} inverted\n".format(**match_counts))
        for point in changed:
            handle.write("changed " + " ".join(point[1:]) + "\n")
        for name in added:
            handle.write(f"added {name}" + (f" in place of {replaced[name]}" if name in replaced else "") + "\n")
        for name in removed:
            handle.write(f"removed {name}\n")


if __name__ == "__main__":
    main()
