#!/usr/bin/env python3
"""Fit wire resistance and capacitance per micron for each routing layer, and
resistance per cut for each via layer, from a routed DEF and its extracted SPEF.

The fit is a least-squares solution of, for every signal net,
    total wire capacitance = sum over layers of c[layer] * length[layer]
    sum of resistors       = sum over layers of r[layer] * length[layer]
                             + sum over via layers of r[via] * cuts[via]
with lengths taken from the DEF's routed segments. The result is printed as
set_layer_rc commands in the units that the timer uses (kilohm and picofarad per
micron, kilohm per cut).

usage: rc_fit.py ROUTED.def EXTRACTED.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_def(path):
    """Return {net: (length per layer in um, cut count per via layer)}."""
    nets = {}
    units = None
    in_nets = False
    name = None
    lengths = cuts = None
    statement = []

    def finish_statement(tokens):
        # tokens: LAYER [width] ( x y [ext] ) ( x y ) ... [VIA] [RECT (...)]
        if not tokens:
            return
        layer = tokens[0]
        points = []
        i = 1
        last = None
        while i < len(tokens):
            tok = tokens[i]
            if tok == "(":
                j = tokens.index(")", i)
                coords = tokens[i + 1:j]
                if last is not None and len(coords) >= 2 and tokens[i - 1] != "RECT":
                    x = last[0] if coords[0] == "*" else int(coords[0])
                    y = last[1] if coords[1] == "*" else int(coords[1])
                    last = (x, y)
                    points.append(last)
                elif last is None and len(coords) >= 2:
                    last = (int(coords[0]), int(coords[1]))
                    points.append(last)
                i = j + 1
            elif tok == "RECT":
                j = tokens.index(")", i)
                i = j + 1
            elif tok.startswith("Via") or tok.startswith("TopVia"):
                via_layer = re.match(r"(Via\d|TopVia\d)", tok).group(1)
                cuts[via_layer] = cuts.get(via_layer, 0) + 1
                i += 1
            else:
                i += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units

    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lengths, cuts = {}, {}
                nets[name] = (lengths, cuts)
                statement = []
                continue
            if "+ ROUTED" in stripped or stripped.startswith("NEW "):
                finish_statement(statement)
                body = stripped.split("ROUTED", 1)[1] if "+ ROUTED" in stripped else stripped[4:]
                statement = body.replace(";", " ").split()
            elif statement:
                statement += stripped.replace(";", " ").split()
            if stripped.endswith(";"):
                finish_statement(statement)
                statement = []
    if units is None:
        sys.exit("rc_fit: no UNITS DISTANCE in the DEF")
    return nets


def read_spef(path):
    """Return {net: (total capacitance in pF, sum of resistances in kilohm)}."""
    names = {}
    result = {}
    c_unit = 1.0
    r_unit = 1.0
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key[1:], key) if key.startswith("*") else key
                result[current] = [float(cap) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif line[:1] == "*" and current is None and re.match(r"\*\d+ ", line):
                key, name = line.split()[:2]
                names[key[1:]] = name
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    result[current][1] += float(fields[3]) * r_unit
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nets = read_def(sys.argv[1])
    parasitics = read_spef(sys.argv[2])
    unescape = lambda name: name.replace("\\", "")
    parasitics = {unescape(k): v for k, v in parasitics.items()}
    via_layers = sorted({v for _, cuts in nets.values() for v in cuts})
    rows_c, rows_r, cap, res = [], [], [], []
    matched = 0
    for name, (lengths, cuts) in nets.items():
        key = unescape(name)
        if key not in parasitics or not lengths:
            continue
        matched += 1
        row = [lengths.get(layer, 0.0) for layer in LAYERS]
        rows_c.append(row)
        rows_r.append(row + [cuts.get(v, 0) for v in via_layers])
        cap.append(parasitics[key][0])
        res.append(parasitics[key][1])
    if matched < 1000:
        sys.exit(f"rc_fit: only {matched} nets matched between DEF and SPEF")
    a_c = np.array(rows_c)
    used = a_c.sum(axis=0) > 1000.0
    c_fit, *_ = np.linalg.lstsq(a_c[:, used], np.array(cap), rcond=None)
    a_r = np.array(rows_r)
    used_r = a_r.sum(axis=0) > 0
    used_r[:len(LAYERS)] &= used
    r_fit, *_ = np.linalg.lstsq(a_r[:, used_r], np.array(res), rcond=None)
    predicted = a_c[:, used] @ c_fit
    error = np.abs(predicted - np.array(cap)) / np.maximum(np.array(cap), 1e-6)
    big = np.array(cap) > 0.01
    print(f"# {matched} nets; capacitance fit: median error {100 * np.median(error[big]):.1f}% "
          f"on nets over 10 fF, total {100 * (predicted.sum() / sum(cap) - 1):+.1f}%")
    layer_names = [layer for layer, u in zip(LAYERS, used) if u]
    c_of = dict(zip(layer_names, c_fit))
    names_r = [n for n, u in zip(LAYERS + via_layers, used_r) if u]
    r_of = dict(zip(names_r, r_fit))
    for layer in layer_names:
        length = a_c[:, LAYERS.index(layer)].sum()
        print(f"set_layer_rc -layer {layer} -resistance {r_of.get(layer, 0):.4e} "
              f"-capacitance {c_of[layer]:.4e}   ;# {length / 1000:.0f} mm routed")
    for via in via_layers:
        if via in r_of:
            print(f"set_layer_rc -via {via} -resistance {r_of[via]:.4e}")


if __name__ == "__main__":
    main()
