#!/usr/bin/env python3
"""Fit the flow's wire resistance and capacitance per layer to extraction.

Reads a routed DEF and a SPEF extracted from the same database, measures
each signal net's routed length on every layer and its vias, and fits by
least squares

    C(net) = sum over layers of c_layer * length_layer
    R(net) = sum over layers of r_layer * length_layer + sum over cuts of r_cut * vias_cut

where C is the SPEF's total net capacitance (ground and coupling, pins
excluded) and R the sum of the net's resistors. It prints the fit, its
error over the nets, and the Tcl lines for flow/lib/kit.tcl in the flow's
units (kilo-ohm and picofarad per micron, kilo-ohm per cut).

    scripts/fit_wire_rc.py ROUTED.def EXTRACTED.spef [--cap-scale S]

--cap-scale divides the SPEF's capacitance by S. Sign-off's SPEF of a
corner carries its corner's scale in *C_UNIT; the fit reads *C_UNIT and
reports the unscaled value, the one extraction gives at the typical
corner. The script fails on any line of the two files that it cannot
read in the sections it uses.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def fail(message):
    sys.exit(f"fit_wire_rc: {message}")


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Return {net: (lengths per layer in um, vias per cut)} for signal nets."""
    text = open(path).read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        fail(f"{path}: no UNITS DISTANCE")
    dbu = float(m.group(1))
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    if not start:
        fail(f"{path}: no NETS section")
    end = text.index("END NETS", start.end())
    body = text[start.end():end]
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unread net statement {statement[:80]!r}")
        name = clean(statement.split()[1])
        if "+ USE SIGNAL" not in statement and "+ USE" in statement:
            continue
        lengths = np.zeros(len(LAYERS))
        vias = np.zeros(len(CUTS))
        routed = re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]
        for piece in routed:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            if layer not in LAYERS:
                fail(f"{path}: net {name}: unknown layer {layer}")
            points = []
            i = 1
            rest = []
            while i < len(tokens):
                if tokens[i] == "(":
                    x, y = tokens[i + 1], tokens[i + 2]
                    if len(tokens) > i + 4 and tokens[i + 3] not in (")",):
                        # extension value in a point: ( x y ext )
                        if tokens[i + 4] != ")":
                            fail(f"{path}: net {name}: unread point")
                        i += 5
                    else:
                        i += 4
                    px = float(points[-1][0]) if x == "*" else float(x)
                    py = float(points[-1][1]) if y == "*" else float(y)
                    points.append((px, py))
                elif tokens[i] == "RECT":
                    break
                else:
                    rest.append(tokens[i])
                    i += 1
            for a, b in zip(points, points[1:]):
                lengths[LAYERS.index(layer)] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
            for token in rest:
                if token in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE"):
                    continue
                cut = next((c for c in CUTS if token.startswith(c)), None)
                if cut is None:
                    fail(f"{path}: net {name}: unread token {token}")
                vias[CUTS.index(cut)] += 1
        nets[name] = (lengths, vias)
    return nets


def read_spef(path):
    """Return {net: (total capacitance in fF, resistance in ohm)}."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
                continue
            if line == "*NAME_MAP":
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = clean(names.get(key, key))
                nets[current] = [float(cap) * c_unit, 0.0]
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
                continue
            if section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unread resistor {line!r}")
                nets[current][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        fail(f"{path}: no nets")
    return nets, c_unit


def fit(matrix, values, names):
    # Columns without data (an unused layer) are left out of the fit.
    used = matrix.sum(axis=0) > 0
    solution = np.zeros(matrix.shape[1])
    solution[used], *_ = np.linalg.lstsq(matrix[:, used], values, rcond=None)
    predicted = matrix @ solution
    error = (predicted - values) / np.maximum(values, 1e-9)
    return solution, used, predicted, error


def main():
    args = sys.argv[1:]
    if len(args) != 2:
        fail(__doc__)
    def_nets = read_def(args[0])
    spef_nets, c_unit = read_spef(args[1])
    common = sorted(n for n in def_nets if n in spef_nets)
    if len(common) < 0.9 * len(def_nets):
        fail(f"only {len(common)} of {len(def_nets)} DEF nets are in the SPEF")
    scale = c_unit / 1e3
    rows = []
    caps = []
    ress = []
    for name in common:
        lengths, vias = def_nets[name]
        total = lengths.sum()
        if total < 20.0:
            continue
        rows.append(np.concatenate([lengths, vias]))
        caps.append(spef_nets[name][0] / scale)
        ress.append(spef_nets[name][1])
    rows = np.array(rows)
    caps = np.array(caps)
    ress = np.array(ress)
    print(f"nets: {len(common)} in both files, {len(rows)} of 20 um or more fitted")
    print(f"SPEF capacitance unit scale {scale:g} (divided out)")

    c_fit, c_used, c_pred, c_err = fit(rows[:, : len(LAYERS)], caps, LAYERS)
    r_fit, r_used, r_pred, r_err = fit(rows, ress, LAYERS + CUTS)

    print("\nlayer      length_um   c_fF_per_um   r_ohm_per_um")
    for i, layer in enumerate(LAYERS):
        print(f"{layer:10s} {rows[:, i].sum():11.0f}   {c_fit[i]:11.5f}   {r_fit[i]:12.4f}")
    print("\ncut        count       r_ohm")
    for j, cut in enumerate(CUTS):
        print(f"{cut:10s} {rows[:, len(LAYERS) + j].sum():11.0f}   {r_fit[len(LAYERS) + j]:9.3f}")
    for label, err in (("capacitance", c_err), ("resistance", r_err)):
        print(f"\n{label}: median error {np.median(err):+.3f}, "
              f"10% to 90% {np.percentile(err, 10):+.3f} to {np.percentile(err, 90):+.3f}")
    total_len = rows[:, : len(LAYERS)].sum()
    c_mean = (c_fit * rows[:, : len(LAYERS)].sum(axis=0)).sum() / total_len
    r_mean = r_pred.sum() / total_len
    print(f"\nlength-weighted mean: c {c_mean:.5f} fF/um, r (vias included) {r_mean:.4f} ohm/um")

    print("\n# Tcl (kilo-ohm and picofarad per micron)")
    for i, layer in enumerate(LAYERS):
        if c_used[i]:
            print(f"set_layer_rc -layer {layer} -resistance {max(r_fit[i], 0) / 1e3:.4e} "
                  f"-capacitance {max(c_fit[i], 0) / 1e3:.4e}")
    for j, cut in enumerate(CUTS):
        if r_used[len(LAYERS) + j]:
            print(f"set_layer_rc -via {cut} -resistance {max(r_fit[len(LAYERS) + j], 0) / 1e3:.4e}")
    print(f"set_wire_rc -signal -resistance {r_mean / 1e3:.4e} -capacitance {c_mean / 1e3:.4e}")


if __name__ == "__main__":
    main()
