#!/usr/bin/env python3
"""Ratio of extracted to estimated wire resistance and capacitance, per net.

usage: layer_rc_ratio.py ROUTED.def EXTRACTED.spef SET_RC.tcl [--min-length UM]

For each net with at least --min-length um of routed wire in the DEF, the
estimate is the routed length on each layer times that layer's resistance
and capacitance per um in SET_RC.tcl (the platform's set_layer_rc lines);
the extraction is the sum of the net's *RES values and its *D_NET total
capacitance in the SPEF. The script prints the medians over those nets,
overall and by the layer that carries most of each net's wire: how far the
flow's wire model (the platform's values) reads a routed design's wires
short of the sign-off extraction.

It stops with an error on a file it cannot read, a SET_RC.tcl without a
resistance or capacitance for a routed layer, a SPEF without the units it
expects, or no net to compare.
"""
import argparse
import collections
import re
import statistics
import sys


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def layer_values(path):
    """Resistance (ohm/um) and capacitance (fF/um) by layer from set_layer_rc lines."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            # kohm/um and fF/um, the libraries' units; resistance in ohm here
            values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    if not values:
        sys.exit(f"error: no set_layer_rc -layer lines in {path}")
    return values


def routed_lengths(path):
    """Routed length in um on each layer, by net, from a DEF's NETS section."""
    lengths = collections.defaultdict(collections.Counter)
    dbu = None
    in_nets = False
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            continue
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d+)\s+(.*)", text)
        if match and net:
            points = POINT.findall(match.group(2))
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[net][match.group(1)] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    if dbu is None or not in_nets:
        sys.exit(f"error: {path} has no UNITS DISTANCE MICRONS or no NETS section")
    return {net: {layer: value / dbu for layer, value in layers.items()} for net, layers in lengths.items()}


def extracted(path):
    """Total resistance (ohm) and capacitance (fF) by net from a SPEF."""
    names = {}
    resistance = collections.Counter()
    capacitance = {}
    units = {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("*C_UNIT", "*R_UNIT"):
            units[words[0]] = (float(words[1]), words[2])
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
            continue
        if section == "map":
            if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
                continue
            section = None
        if words[0] == "*D_NET":
            net = names.get(words[1], words[1])
            capacitance[net] = float(words[2])
            section = "net"
        elif words[0] == "*RES":
            section = "res"
        elif words[0] in ("*CAP", "*CONN"):
            section = "net"
        elif words[0] == "*END":
            section = None
            net = None
        elif section == "res" and net and len(words) == 4:
            resistance[net] += float(words[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        sys.exit(f"error: {path} does not give capacitance in 1 PF and resistance in 1 OHM: {units}")
    return resistance, {net: value * 1000.0 for net, value in capacitance.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("set_rc")
    parser.add_argument("--min-length", type=float, default=30.0)
    args = parser.parse_args()
    values = layer_values(args.set_rc)
    lengths = routed_lengths(args.def_file)
    resistance, capacitance = extracted(args.spef)
    rows = []
    for net, layers in lengths.items():
        key = net if net in capacitance else net.replace("\\", "")
        if key not in capacitance or sum(layers.values()) < args.min_length:
            continue
        missing = [layer for layer in layers if layer not in values]
        if missing:
            sys.exit(f"error: no layer values for {missing} (net {net})")
        r_est = sum(values[layer][0] * length for layer, length in layers.items())
        c_est = sum(values[layer][1] * length for layer, length in layers.items())
        if r_est <= 0 or c_est <= 0:
            continue
        main_layer = max(layers, key=layers.get)
        rows.append((resistance[key] / r_est, capacitance[key] / c_est, main_layer))
    if not rows:
        sys.exit("error: no net of the DEF found in the SPEF with enough wire")
    print(f"nets compared: {len(rows)} (at least {args.min_length:g} um of routed wire)")
    print(f"resistance, extracted over estimated: median {statistics.median(r[0] for r in rows):.3f}")
    print(f"capacitance, extracted over estimated: median {statistics.median(r[1] for r in rows):.3f}")
    by_layer = collections.defaultdict(list)
    for row in rows:
        by_layer[row[2]].append(row)
    for layer in sorted(by_layer):
        group = by_layer[layer]
        print(f"  mostly {layer}: {len(group)} nets, resistance {statistics.median(r[0] for r in group):.3f}, "
              f"capacitance {statistics.median(r[1] for r in group):.3f}")


if __name__ == "__main__":
    main()
