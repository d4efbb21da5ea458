import re
import sys

BUFFER_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
LOCKUP_CELLS = re.compile(r"sg13g2_dllrq_\d+$")
SCAN_PORT = re.compile(r"(scan_in|scan_out)\[(\d+)\]$")


# NETLIST READING

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
    return pattern.findall(text)


def bits(expression, widths):
    # Expression tokens to a list of single-bit net names, most significant first
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        part = []
        depth = 0
        for token in expression[1:-1]:
            if token == "," and depth == 0:
                result += bits(part, widths)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return result + bits(part, widths)
    name = expression[0]
    if re.match(r"\d+'", name):
        return ["const"] * int(name.split("'")[0])
    if len(expression) >= 4 and expression[1] == "[":
        high = int(expression[2])
        low = int(expression[4]) if expression[3] == ":" else high
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.inputs = set()
        self.instances = {}          # name -> (type, {pin: [bits]})
        self.aliases = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                while stream[position] != ";":
                    position += 1
            elif token == "endmodule":
                module = None
            elif module and token in ("input", "output", "inout", "wire", "reg"):
                end = stream.index(";", position)
                declaration = stream[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if token == "output":
                        module.outputs.update(bits([name], module.widths))
                    if token == "input":
                        module.inputs.update(bits([name], module.widths))
                position = end
            elif module and token == "assign":
                end = stream.index(";", position)
                equals = stream.index("=", position)
                left = bits(stream[position + 1:equals], module.widths)
                right = bits(stream[equals + 1:end], module.widths)
                module.aliases += zip(left, right)
                position = end
            elif module and position + 2 < len(stream) and stream[position + 2] == "(":
                cell = token
                name = stream[position + 1]
                position += 3
                pins = {}
                depth = 1
                while depth > 0:
                    if stream[position] == "." and depth == 1:
                        pin = stream[position + 1]
                        start = position + 3
                        level = 1
                        position = start
                        while level > 0:
                            level += stream[position] == "("
                            level -= stream[position] == ")"
                            position += 1
                        pins[pin] = stream[start:position - 1]
                        continue
                    depth += stream[position] == "("
                    depth -= stream[position] == ")"
                    position += 1
                module.instances[name] = (cell, {pin: bits(expression, module.widths) for pin, expression in pins.items()})
            position += 1
    return modules


# CHAIN TRACING

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.traced = {}

    def load_table(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            root[find(left)] = find(right)
        table = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    table.setdefault(find(net), []).append((name, pin, index))
        for net in module.outputs:
            table.setdefault(find(net), []).append((None, net, 0))
        self.loads[module.name] = (table, find)
        return self.loads[module.name]

    def next_stop(self, module, net, parity):
        # Follows buffers and inverters from a net to the next scan input or port
        table, find = self.load_table(module)
        stops = []
        queue = [(find(net), parity)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, index in table.get(net, []):
                if name is None:
                    if SCAN_PORT.match(pin) and pin.startswith("scan_out"):
                        stops.append(("port", pin, parity))
                    continue
                cell, pins = module.instances[name]
                if pin == "SCD":
                    stops.append(("flop", name, parity))
                elif pin == "scan_in" and cell in self.modules:
                    stops.append(("block", (name, index), parity))
                elif pin == "A" and BUFFER_CELLS.match(cell) and pins.get("X"):
                    queue.append((find(pins["X"][0]), parity))
                elif pin == "D" and LOCKUP_CELLS.match(cell) and pins.get("Q"):
                    # A lockup latch passes the bit on within the same cycle
                    queue.append((find(pins["Q"][0]), parity))
                elif pin == "A" and INVERTER_CELLS.match(cell) and pins.get("Y"):
                    queue.append((find(pins["Y"][0]), parity ^ 1))
        return stops

    def trace(self, module_name, port):
        # Returns (flop count, inversion, scan_out port) for the chain from a scan_in bit
        key = (module_name, port)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        starts = [(f"{port}", 0)]
        length = 0
        visited = set()
        while True:
            stops = []
            for net, parity in starts:
                stops += self.next_stop(module, net, parity)
            if len(stops) != 1:
                where = starts[0][0]
                raise SystemExit(f"{module_name} chain from {port}: {len(stops)} scan loads after {where} "
                                 f"({length} flops so far)")
            kind, target, parity = stops[0]
            if kind == "port":
                result = (length, parity, target)
                break
            if target in visited:
                raise SystemExit(f"{module_name} chain from {port} loops at {target}")
            visited.add(target)
            if kind == "flop":
                length += 1
                pins = module.instances[target][1]
                starts = [(pins[pin][0], parity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
            else:
                name, index = target
                cell, pins = module.instances[name]
                inner_length, inner_parity, exit_port = self.trace(cell, f"scan_in[{index}]")
                length += inner_length
                exit_index = int(SCAN_PORT.match(exit_port).group(2))
                outputs = list(reversed(pins["scan_out"]))
                starts = [(outputs[exit_index], parity ^ inner_parity)]
        self.traced[key] = result
        return result


def main():
    level, include_path = sys.argv[1], sys.argv[2]
    modules = read_netlists(sys.argv[3:])
    if level not in modules:
        raise SystemExit(f"module {level} is not in the netlist")
    tracer = Tracer(modules)
    ports = sorted((int(SCAN_PORT.match(net).group(2)) for net in modules[level].inputs
                    if SCAN_PORT.match(net) and net.startswith("scan_in")))
    chains = [tracer.trace(level, f"scan_in[{index}]") for index in ports]
    if not chains or min(length for length, _, _ in chains) == 0:
        raise SystemExit(f"{level}: a scan port without a chain")
    for index, (length, parity, exit_port) in zip(ports, chains):
        print(f"chain {index}: scan_in[{index}] to {exit_port}, {length} flops, "
              f"{'inverting' if parity else 'not inverting'}")
    with open(include_path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {max(length for length, _, _ in chains)};\n")
        handle.write("int chain_in[CHAINS];\nint chain_out[CHAINS];\nint chain_length[CHAINS];\nbit chain_inverts[CHAINS];\n\n")
        handle.write("task automatic load_chains();\n")
        for chain, (index, (length, parity, exit_port)) in enumerate(zip(ports, chains)):
            handle.write(f"  chain_in[{chain}] = {index};\n")
            handle.write(f"  chain_out[{chain}] = {SCAN_PORT.match(exit_port).group(2)};\n")
            handle.write(f"  chain_length[{chain}] = {length};\n")
            handle.write(f"  chain_inverts[{chain}] = {parity};\n")
        handle.write("endtask\n")

main()
