#!/usr/bin/env python3
"""Fit per-layer wire and per-cut via values to an extraction of a routed layout.

Each net's total capacitance and total resistance in the SPEF files are fitted
by least squares against its routed length on each layer and its vias on each
cut layer, as the DEF gives them, and once more against its whole length. Signal
nets, clock nets on the default rule and clock nets on a non-default rule are
fitted apart, and all clock nets together.
"""

import argparse
import re
import sys

import numpy

MINIMUM_SHARE = 0.02

CLASSES = {
    "signal": ("signal",),
    "clock": ("clock",),
    "clock_ndr": ("clock_ndr",),
    "clock_all": ("clock", "clock_ndr"),
}


def fail(message):
    sys.exit(f"wire_rc_fit.py: {message}")


def plain(name):
    return name.replace("\\", "")


# technology LEF: layer kinds, and the cuts of each fixed via

def read_lef(path):
    kinds = {}
    vias = {}
    with open(path) as file:
        tokens = re.sub(r"#.*", "", file.read()).split()
    keys = [token.upper() for token in tokens]
    index = 0
    while index < len(tokens):
        word = keys[index]
        if word == "LAYER" and index + 3 < len(tokens) and keys[index + 2] == "TYPE":
            kinds[tokens[index + 1]] = keys[index + 3].rstrip(";")
            index += 4
            continue
        if word == "VIA" and index + 1 < len(tokens) and tokens[index + 1] != ";":
            name = tokens[index + 1]
            index += 2
            layer = None
            layers = []
            cuts = 0
            while index < len(tokens) and not (keys[index] == "END" and tokens[index + 1] == name):
                if keys[index] == "LAYER":
                    layer = tokens[index + 1]
                    layers.append(layer)
                elif keys[index] == "RECT" and kinds.get(layer) == "CUT":
                    cuts += 1
                index += 1
            vias[name] = via_entry(name, layers, kinds, cuts)
            index += 2
            continue
        index += 1
    if not vias:
        fail(f"no VIA definitions in {path}")
    return kinds, vias


def via_entry(name, layers, kinds, cuts):
    cut = [layer for layer in layers if kinds.get(layer) == "CUT"]
    metal = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    if len(cut) < 1 or len(set(metal)) != 2 or cuts < 1:
        fail(f"via {name} has layers {layers}, not two metals and a cut")
    return {"cut": cut[0], "metals": list(dict.fromkeys(metal)), "cuts": cuts}


# routed wiring of every net in the DEF

def read_def(path, kinds, vias):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS DISTANCE in {path}")
    scale = float(units.group(1))

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    at = words.index("ROWCOL")
                    rows, columns = int(words[at + 1]), int(words[at + 2])
                vias[name] = via_entry(name, layers, kinds, rows * columns)
            else:
                layers = [words[at + 1] for at, word in enumerate(words) if word == "RECT"]
                cuts = sum(1 for layer in layers if kinds.get(layer) == "CUT")
                vias[name] = via_entry(name, layers, kinds, cuts)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed net statement: {' '.join(words[:8])}")
        nets[plain(words[1])] = read_net(words, scale, kinds, vias)
    return nets


def read_net(words, scale, kinds, vias):
    net = {"use": "SIGNAL", "rule": None, "length": {}, "vias": {}}
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, last = words[index + 2], None
                index += 3
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        elif word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            if last is not None:
                length = abs(x - last[0]) + abs(y - last[1])
                if length > 0 and kinds.get(layer) != "ROUTING":
                    fail(f"wire on {layer}, which is not a routing layer")
                net["length"][layer] = net["length"].get(layer, 0.0) + length
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            last = (float(values[0]) / scale if values[0] != "*" else last[0],
                    float(values[1]) / scale if values[1] != "*" else last[1])
            index = end + 1
        elif word in vias:
            via = vias[word]
            # a multi-cut via counts as a fraction of one cut's resistance
            net["vias"][via["cut"]] = net["vias"].get(via["cut"], 0.0) + 1.0 / via["cuts"]
            if layer in via["metals"]:
                layer = via["metals"][1 - via["metals"].index(layer)]
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            fail(f"unparsed word {word!r} in net {words[1]}")
    return net


# total capacitance (pF) and total resistance (kohm) of every net in a SPEF

UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path):
    capacitance_unit = resistance_unit = None
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line[:1] == "*":
                word, _, rest = line.partition(" ")
                word = word.strip()
                if word == "*D_NET":
                    words = rest.split()
                    net = plain(names.get(words[0], words[0]))
                    totals[net] = [float(words[1]) * capacitance_unit, 0.0]
                    section = "net"
                elif word == "*RES":
                    section = "resistors"
                elif word in ("*CONN", "*CAP"):
                    section = "net"
                elif word == "*END":
                    net, section = None, None
                elif word == "*NAME_MAP":
                    section = "names"
                elif word == "*PORTS":
                    section = "ports"
                elif word == "*C_UNIT":
                    words = rest.split()
                    capacitance_unit = float(words[0]) * UNIT_SCALE[words[1].upper()]
                elif word == "*R_UNIT":
                    words = rest.split()
                    resistance_unit = float(words[0]) * UNIT_SCALE[words[1].upper()]
                elif section == "names" and word[1:].isdigit():
                    names[word] = rest.strip()
            elif section == "resistors":
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * resistance_unit
                elif words:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
    if capacitance_unit is None or resistance_unit is None:
        fail(f"no *C_UNIT or *R_UNIT in {path}")
    if not totals:
        fail(f"no *D_NET in {path}")
    return totals


# least squares per class

def class_of(net):
    if net["use"] == "CLOCK":
        return "clock_ndr" if net["rule"] else "clock"
    return "signal"


def fit(nets, totals, layers, cuts, minimum_length):
    results = {}
    for kind, members in CLASSES.items():
        chosen = [name for name, net in nets.items()
                  if class_of(net) in members and name in totals
                  and sum(net["length"].values()) >= minimum_length]
        if not chosen:
            continue
        lengths = numpy.array([[nets[name]["length"].get(layer, 0.0) for layer in layers] for name in chosen])
        counts = numpy.array([[nets[name]["vias"].get(cut, 0.0) for cut in cuts] for name in chosen])
        capacitance = numpy.array([totals[name][0] for name in chosen])
        resistance = numpy.array([totals[name][1] for name in chosen])
        used_layers = [column for column in range(len(layers)) if lengths[:, column].sum() > 0]
        used_cuts = [column for column in range(len(cuts)) if counts[:, column].sum() > 0]

        # capacitance against lengths alone, since the estimates have no via capacitance
        matrix = lengths[:, used_layers]
        solution = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
        per_layer_capacitance = dict(zip([layers[column] for column in used_layers], solution))
        capacitance_error = relative_error(matrix @ solution, capacitance)

        matrix = numpy.hstack([lengths[:, used_layers], counts[:, used_cuts]])
        solution = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
        per_layer_resistance = dict(zip([layers[column] for column in used_layers], solution[:len(used_layers)]))
        per_cut_resistance = dict(zip([cuts[column] for column in used_cuts], solution[len(used_layers):]))
        resistance_error = relative_error(matrix @ solution, resistance)

        # one value per length for the whole net, vias included, as the
        # placement estimates take it
        total_length = lengths.sum()
        net_length = lengths.sum(axis=1)
        results[kind] = {
            "nets": len(chosen),
            "length": total_length,
            "share": {layer: lengths[:, column].sum() / total_length for column, layer in enumerate(layers)},
            "vias_per_um": counts.sum() / total_length,
            "layer_capacitance": per_layer_capacitance,
            "layer_resistance": per_layer_resistance,
            "cut_resistance": per_cut_resistance,
            "wire_capacitance": (net_length * capacitance).sum() / (net_length ** 2).sum(),
            "wire_resistance": (net_length * resistance).sum() / (net_length ** 2).sum(),
            # weighted by capacitance squared, so that the wire's own delay
            # (resistance times capacitance) is fitted
            "delay_resistance": (capacitance ** 2 * net_length * resistance).sum()
            / (capacitance ** 2 * net_length ** 2).sum(),
            "capacitance_error": capacitance_error,
            "resistance_error": resistance_error,
        }
    return results


def relative_error(predicted, actual):
    keep = actual > 0
    error = numpy.abs(predicted[keep] - actual[keep]) / actual[keep]
    return numpy.percentile(error, 50), numpy.percentile(error, 90)


# table

def write_table(path, arguments, results, layers, cuts):
    lines = [
        f"# generated by flow/wire_rc_fit.py from {arguments.def_file}",
        "# and " + ", ".join(arguments.spef) + "; do not edit",
        f"# nets of {arguments.minimum_length:g} um and more; resistance in kohm, capacitance in pF, per um or per cut",
        f"# share: of the routed length; layers under {MINIMUM_SHARE:.0%} of it are fitted but not given",
        "# wire: one value per um for the whole net, vias included; wire_delay: the same weighted by",
        "# capacitance squared",
        "# error: median and 90th percentile of |fit - extraction| / extraction over the nets",
        "",
        f"{'label':<8} {'class':<10} {'item':<10} {'resistance':>12} {'capacitance':>12} {'share':>7}",
    ]
    for label, by_class in results.items():
        for kind, result in by_class.items():
            for layer in layers:
                if layer not in result["layer_resistance"]:
                    continue
                if result["share"][layer] < MINIMUM_SHARE:
                    lines.append(f"{label:<8} {kind:<10} {layer:<10} {'-':>12} {'-':>12} "
                                 f"{result['share'][layer]:7.3f}")
                else:
                    lines.append(f"{label:<8} {kind:<10} {layer:<10} {result['layer_resistance'][layer]:12.4e} "
                                 f"{result['layer_capacitance'][layer]:12.4e} {result['share'][layer]:7.3f}")
            for cut in cuts:
                if cut in result["cut_resistance"]:
                    lines.append(f"{label:<8} {kind:<10} {cut:<10} {result['cut_resistance'][cut]:12.4e} "
                                 f"{'':>12} {'':>7}")
            lines.append(f"{label:<8} {kind:<10} {'wire':<10} {result['wire_resistance']:12.4e} "
                         f"{result['wire_capacitance']:12.4e} {1.0:7.3f}")
            lines.append(f"{label:<8} {kind:<10} {'wire_delay':<10} {result['delay_resistance']:12.4e} "
                         f"{result['wire_capacitance']:12.4e} {1.0:7.3f}")
            lines.append(f"# {label} {kind}: {result['nets']} nets, {result['length'] / 1000:.1f} mm, "
                         f"{result['vias_per_um']:.3f} vias per um, error of capacitance "
                         f"{100 * result['capacitance_error'][0]:.1f}% / {100 * result['capacitance_error'][1]:.1f}%, "
                         f"of resistance {100 * result['resistance_error'][0]:.1f}% / "
                         f"{100 * result['resistance_error'][1]:.1f}%")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, action="append", metavar="LABEL=FILE",
                        help="extraction of that layout, once for each corner")
    parser.add_argument("--minimum-length", type=float, default=20.0, help="shortest net fitted, in um")
    parser.add_argument("--output", required=True, help="table to write")
    arguments = parser.parse_args()

    kinds, vias = read_lef(arguments.lef)
    nets = read_def(arguments.def_file, kinds, vias)
    layers = [layer for layer, kind in kinds.items() if kind == "ROUTING"]
    cuts = [layer for layer, kind in kinds.items() if kind == "CUT"]

    results = {}
    for entry in arguments.spef:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"--spef wants LABEL=FILE, got {entry}")
        totals = read_spef(path)
        missing = [name for name, net in nets.items() if net["length"] and name not in totals]
        if missing:
            fail(f"{len(missing)} routed nets of the layout are not in {path}, such as {missing[0]}")
        results[label] = fit(nets, totals, layers, cuts, arguments.minimum_length)
        fitted = sum(results[label][kind]["nets"] for kind in ("signal", "clock_all") if kind in results[label])
        print(f"{label}: fitted {fitted} nets of {path}")

    write_table(arguments.output, arguments, results, layers, cuts)


if __name__ == "__main__":
    main()
