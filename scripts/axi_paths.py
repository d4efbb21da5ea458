#!/usr/bin/env python3
"""Fails when a combinational path joins an AXI4-Lite input to an output.

    axi_paths.py NETLIST.v LIBERTY [WORK_FOLDER]

Reads a gate-level netlist of mbf_top with Yosys, walks the fan-out cone
of every s_axi_* input through combinational cells, and fails if it reaches
an s_axi_* output port. Flops, latches, clock gates, SRAMs and the hardened
partitions end the walk.
"""

import json
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    netlist, liberty = sys.argv[1:3]
    work = sys.argv[3] if len(sys.argv) == 4 else tempfile.mkdtemp()
    os.makedirs(work, exist_ok=True)
    for path in (netlist, liberty):
        if not os.path.isfile(path):
            sys.exit(f"axi paths: {path} not found")
    json_path = os.path.join(work, "axi_paths.json")
    script = f"read_liberty -lib {liberty}; read_verilog {netlist}; hierarchy -top mbf_top; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"axi paths: yosys could not read {netlist}\n{result.stderr}")
    with open(json_path) as handle:
        module = json.load(handle)["modules"]["mbf_top"]

    # PORTS
    inputs = {}
    outputs = {}
    for name, port in module["ports"].items():
        if not name.startswith("s_axi_"):
            continue
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            (inputs if port["direction"] == "input" else outputs)[label] = bit
    if not inputs or not outputs:
        sys.exit(f"axi paths: {netlist} has no s_axi_* inputs or outputs")

    # LOADS
    loads = {}
    stops = set()
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if not cell["connections"]:
            continue
        if not directions or SEQUENTIAL.match(cell["type"]) or not cell["type"].startswith("sg13g2_"):
            stops.add(cell["type"])
            continue
        out_bits = [bit for pin, bits in cell["connections"].items() if directions[pin] == "output" for bit in bits]
        for pin, bits in cell["connections"].items():
            if directions[pin] == "input":
                for bit in bits:
                    loads.setdefault(bit, []).extend(out_bits)

    # CONES
    output_names = {bit: label for label, bit in outputs.items()}
    paths = []
    for label, bit in sorted(inputs.items()):
        seen = {bit}
        frontier = [bit]
        while frontier:
            current = frontier.pop()
            if current in output_names:
                paths.append((label, output_names[current]))
            for following in loads.get(current, []):
                if following not in seen:
                    seen.add(following)
                    frontier.append(following)

    print(f"axi paths: {len(inputs)} input bits, {len(outputs)} output bits of s_axi_* in {netlist}")
    print("axi paths: the walk ends at " + ", ".join(sorted(stops)))
    for source, target in paths:
        print(f"axi paths: combinational path from {source} to {target}")
    if paths:
        print(f"axi paths: FAIL, {len(paths)} input to output pairs")
        sys.exit(1)
    print("axi paths: PASS, no combinational path from an s_axi_* input to an s_axi_* output")


if __name__ == "__main__":
    main()
