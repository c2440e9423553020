#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed layout, fitted to its extraction.

Reads the routed DEF (wire length of each net by layer, vias by cut level) and the SPEF of the same layout (each
net's total resistance and capacitance, coupling included), fits the resistance and capacitance per micron of each
routing layer by least squares, for the signal nets, the clock nets between tree cells and the leaf clock nets apart,
and writes the table. With --tcl it also writes the estimate settings that the placement, tree and global-route
stages read.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLASSES = ["signal", "clock_tree", "clock_leaf"]
SINK_PINS = {"CLK", "clk"}


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Wire length in um by layer, vias by lower layer, and class of every routed net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        fail(f"{path} has no UNITS or NETS section")
    scale = float(units.group(1))
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        is_clock = any(tokens[i] == "USE" and tokens[i + 1] == "CLOCK" for i in range(index, len(tokens) - 1))
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(LAYERS, 0)
        layer = None
        point = None
        position = index
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[position + 1]
                point = None
                position += 2
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and layer in lengths:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
                point = (x, y)
                position = close + 1
                continue
            if token == "RECT":
                position = tokens.index(")", position) + 1
                continue
            if token.startswith("VIA") and layer in vias:
                vias[layer] += 1
            position += 1
        nets[name] = {"pins": pins, "clock": is_clock, "lengths": lengths, "vias": vias}
    if not nets:
        fail(f"{path} has no nets")
    return nets


def classify(nets):
    for net in nets.values():
        if not net["clock"]:
            net["class"] = "signal"
        elif any(pin in SINK_PINS for _, pin in net["pins"]):
            net["class"] = "clock_leaf"
        else:
            net["class"] = "clock_tree"


def read_spef(path):
    """Total capacitance in fF (ground and coupling) and resistance in ohm of every net."""
    names = {}
    totals = {}
    c_scale = {"PF": 1e3, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_unit = float(value) * r_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") \
                    and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key.replace("\\", ""))
                totals[net] = [0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif net is not None and section in ("cap", "res") and line.strip():
                fields = line.split()
                value = float(fields[-1])
                if section == "cap":
                    totals[net][0] += value * c_unit
                else:
                    totals[net][1] += value * r_unit
    if c_unit is None or r_unit is None or not totals:
        fail(f"{path} has no units or no nets")
    return totals


def fit(nets, totals, net_class):
    rows = [(net, totals[name]) for name, net in sorted(nets.items())
            if net["class"] == net_class and name in totals and sum(net["lengths"].values()) > 0]
    if not rows:
        fail(f"no routed {net_class} nets found in both files")
    used = [layer for layer in LAYERS if sum(net["lengths"][layer] for net, _ in rows) > 0]
    via_levels = [layer for layer in LAYERS if sum(net["vias"][layer] for net, _ in rows) > 0]
    lengths = numpy.array([[net["lengths"][layer] for layer in used] for net, _ in rows])
    vias = numpy.array([[net["vias"][layer] for layer in via_levels] for net, _ in rows])
    caps = numpy.array([total[0] for _, total in rows])
    resistances = numpy.array([total[1] for _, total in rows])
    # capacitance from wire alone, resistance from wire and vias
    c_fit, *_ = numpy.linalg.lstsq(lengths, caps, rcond=None)
    r_fit, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistances, rcond=None)
    c_error = numpy.sum(numpy.abs(lengths @ c_fit - caps)) / numpy.sum(caps)
    result = {"nets": len(rows), "c_error": c_error, "layers": {}}
    for index, layer in enumerate(used):
        result["layers"][layer] = {
            "length": float(lengths[:, index].sum()),
            "c": float(c_fit[index]),
            "r": float(r_fit[index]),
        }
    result["total_length"] = float(lengths.sum())
    result["total_c"] = float(caps.sum())
    result["total_r"] = float(resistances.sum())
    return result


def read_platform(path):
    rc = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                rc[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    if not rc:
        fail(f"{path} has no layer RC")
    return rc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("platform_rc")
    parser.add_argument("--run", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--estimate-spef", help="global-route estimate of the same layout, for the length ratio")
    parser.add_argument("--signal-layers", default="M2-M5")
    parser.add_argument("--trunk-layers", default="M6-M7")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    classify(nets)
    totals = read_spef(args.spef_file)
    platform = read_platform(args.platform_rc)

    print(f"# layout {args.def_file} ({args.run}), extraction {args.spef_file}")
    print(f"{'class':11s} {'layer':5s} {'length_um':>11s} {'share':>6s} {'r_ohm_um':>9s} {'r_est':>7s} "
          f"{'c_ff_um':>8s} {'c_est':>7s}")
    fits = {}
    for net_class in CLASSES:
        fits[net_class] = result = fit(nets, totals, net_class)
        for layer, values in result["layers"].items():
            estimate = platform.get(layer, (float("nan"), float("nan")))
            print(f"{net_class:11s} {layer:5s} {values['length']:11.0f} "
                  f"{100 * values['length'] / result['total_length']:5.1f}% {values['r']:9.2f} {estimate[0]:7.2f} "
                  f"{values['c']:8.4f} {estimate[1]:7.4f}")
        print(f"{net_class:11s} nets {result['nets']}, wire {result['total_length']:.0f} um, "
              f"{result['total_c']:.0f} fF, {result['total_r']:.0f} ohm, "
              f"mean capacitance fit error {100 * result['c_error']:.1f}%")

    scales = {"r": 1.0, "c": 1.0}
    if args.estimate_spef:
        estimate = read_spef(args.estimate_spef)
        names = [name for name, net in sorted(nets.items())
                 if net["class"] == "signal" and name in totals and name in estimate]
        scales["c"] = sum(estimate[name][0] for name in names) / sum(totals[name][0] for name in names)
        scales["r"] = sum(estimate[name][1] for name in names) / sum(totals[name][1] for name in names)
        print(f"global-route estimate over extraction on {len(names)} signal nets: resistance {scales['r']:.3f}, "
              f"capacitance {scales['c']:.3f}")
    if args.tcl:
        write_tcl(args, fits, scales)


def layer_range(text):
    if text == "none":
        return []
    low, high = (int(layer[1:]) for layer in text.split("-"))
    return [f"M{level}" for level in range(low, high + 1)]


def write_tcl(args, fits, scales):
    """Estimate settings: the signal layers from the signal nets, the trunk layers from the clock tree's nets.

    Each value is divided by the ratio of the global-route estimate to the extraction over the same nets (the global
    router's wire is longer than the detailed router's). A trunk layer that carried too little of the tree's wire in
    the measured layout takes the signal value of that layer times the ratio of tree to signal capacitance on the
    layers where both were measured, and the signal resistance. With --trunk-layers none, every layer takes the signal
    fit, and the clock's placement estimate takes the tree's own fit on the layers where the tree ran.
    """
    signal = fits["signal"]["layers"]
    tree = fits["clock_tree"]["layers"]
    shared = [layer for layer in tree if tree[layer]["length"] > 1000 and layer in signal]
    if not shared:
        fail("no layer carries both tree and signal wire")
    tree_ratio = sum(tree[layer]["c"] * tree[layer]["length"] for layer in shared) / \
        sum(signal[layer]["c"] * tree[layer]["length"] for layer in shared)
    lines = [
        f"# Generated by scripts/wire_rc.py from the routed layout and extraction of run {args.run}; do not edit.",
        f"# Signal layers {args.signal_layers} are fitted over the signal nets, trunk layers {args.trunk_layers} over the",
        f"# clock tree's nets between tree cells. Resistance is divided by {scales['r']:.3f} and capacitance by "
        f"{scales['c']:.3f},",
    ] if layer_range(args.trunk_layers) else [
        f"# Generated by scripts/wire_rc.py from the routed layout and extraction of run {args.run}; do not edit.",
        f"# Layers {args.signal_layers} are fitted over the signal nets; the clock tree shares them, so no layer takes",
        f"# the tree's own values. Resistance is divided by {scales['r']:.3f} and capacitance by {scales['c']:.3f},",
    ]
    lines.append("# the global-route estimate over the extraction on the same signal nets.")
    for layer in layer_range(args.signal_layers) + layer_range(args.trunk_layers):
        trunk = layer in layer_range(args.trunk_layers)
        if trunk and layer in tree and tree[layer]["length"] > 3000:
            r, c, reason = tree[layer]["r"], tree[layer]["c"], "tree nets"
        elif trunk:
            r, c = signal[layer]["r"], signal[layer]["c"] * tree_ratio
            reason = f"signal fit, capacitance times {tree_ratio:.3f} (tree over signal)"
        else:
            r, c, reason = signal[layer]["r"], signal[layer]["c"], "signal nets"
        lines.append(f"# {layer}: {reason}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {r / scales['r'] / 1e3:.5e} "
                     f"-capacitance {c / scales['c']:.5e}")
    lines.append("# placement estimates: length-weighted means over the signal layers and over the clock's layers, per um")
    lines.append("# of routed wire and not divided by the global router's ratio, since placement measures Steiner trees")
    clock_lengths = {"trunk": fits["clock_tree"]["total_length"], "leaf": fits["clock_leaf"]["total_length"]}
    for kind in ("signal", "clock"):
        r_sum = c_sum = length_sum = 0.0
        if kind == "signal":
            parts = [(signal, layer_range(args.signal_layers), 1.0)]
        else:
            leaf = fits["clock_leaf"]["layers"]
            trunk_layers = layer_range(args.trunk_layers)
            if trunk_layers:
                trunk_part = ({layer: {"length": 1.0, "r": signal[layer]["r"],
                                       "c": tree[layer]["c"] if layer in tree and tree[layer]["length"] > 3000
                                       else signal[layer]["c"] * tree_ratio} for layer in trunk_layers},
                              trunk_layers, clock_lengths["trunk"] / len(trunk_layers))
            else:
                trunk_part = (tree, [layer for layer in tree if tree[layer]["length"] > 1000], clock_lengths["trunk"])
            parts = [(leaf, layer_range(args.signal_layers), clock_lengths["leaf"]), trunk_part]
        for values, layers, weight in parts:
            layer_length = sum(values[layer]["length"] for layer in layers if layer in values)
            for layer in layers:
                if layer not in values:
                    continue
                share = weight * values[layer]["length"] / layer_length if kind == "clock" else values[layer]["length"]
                r_sum += share * values[layer]["r"]
                c_sum += share * values[layer]["c"]
                length_sum += share
        lines.append(f"set_wire_rc -{kind} -resistance {r_sum / length_sum / 1e3:.5e} "
                     f"-capacitance {c_sum / length_sum:.5e}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
