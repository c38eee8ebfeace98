#!/usr/bin/env python3
"""Wire R and C of a routed layout per layer and per micron of bounding box."""

import argparse
import collections
import re
import statistics
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"wire_rc: FAIL ({message})")
    sys.exit(1)


def routed_lengths(path):
    """Length per layer and via count of each net in a DEF's NETS section."""
    lengths = {}
    dbu = None
    in_nets = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = collections.Counter()
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
            if not match or net is None:
                continue
            layer = match.group(1)
            tokens = match.group(2).split("+ ")[0].replace(";", " ").split()
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                    index = end + 1
                elif token in ("RECT", "VIRTUAL"):
                    break
                else:
                    lengths[net]["via"] += 1
                    index += 1
    if dbu is None or not lengths:
        fail(f"no routed nets in {path}")
    return lengths


def extracted(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net in a SPEF."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                nets[net] = [float(total) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
    if not nets:
        fail(f"no nets in {path}")
    return nets


def quantiles(values):
    values = sorted(values)
    return values[len(values) // 10], statistics.median(values), values[9 * len(values) // 10]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--via-ohms", type=float, default=15.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    nets = extracted(args.spef)
    boxes = {}
    with open(args.boxes) as box_file:
        for line in box_file:
            name, pins, box = line.split()
            boxes[name] = (int(pins), float(box))
    lines = ["# Wire R and C of the routed layout, written by scripts/wire_rc.py",
             f"# DEF {args.def_file}", f"# SPEF {args.spef}", ""]

    # Per layer, over nets routed nine tenths on one layer, less their vias
    single = {layer: ([], []) for layer in LAYERS}
    rows, caps, resistances = [], [], []
    for net, counter in lengths.items():
        if net not in nets:
            continue
        total = sum(value for key, value in counter.items() if key != "via")
        if total >= 10:
            rows.append([counter.get(layer, 0.0) for layer in LAYERS] + [counter.get("via", 0)])
            caps.append(nets[net][0])
            resistances.append(nets[net][1])
        if total < 15:
            continue
        for layer in LAYERS:
            if counter.get(layer, 0.0) > 0.9 * total:
                wire = max(nets[net][1] - counter.get("via", 0) * args.via_ohms, 0.0)
                single[layer][0].append(wire / total)
                single[layer][1].append(nets[net][0] / total)
    fit_c = numpy.linalg.lstsq(numpy.array(rows), numpy.array(caps), rcond=None)[0]
    fit_r = numpy.linalg.lstsq(numpy.array(rows), numpy.array(resistances), rcond=None)[0]
    lines.append(f"layer  nets  R_median_ohm_per_um (vias at {args.via_ohms:g} ohm)  C_median_fF_per_um  R_fit  C_fit")
    for index, layer in enumerate(LAYERS):
        r_values, c_values = single[layer]
        if r_values:
            lines.append(f"{layer}  {len(r_values):5d}  {statistics.median(r_values):8.1f}  "
                         f"{statistics.median(c_values):8.3f}  {fit_r[index]:8.2f}  {fit_c[index]:8.4f}")
        else:
            lines.append(f"{layer}      0         -         -  {fit_r[index]:8.2f}  {fit_c[index]:8.4f}")
    lines.append(f"via fit: {fit_r[-1]:.1f} ohm per cut")
    lines.append("")

    # Per micron of bounding box, nets of up to five pins
    lines.append("box_um   nets  routed/box(p10,p50,p90)  R_per_box_um(p50,p90)  C_per_box_um(p50,p90)  rc_ps_per_um2(p90)")
    for low, high in ((10, 30), (30, 60), (60, 100), (100, 1000), (60, 1000)):
        selected = []
        for net, (pins, box) in boxes.items():
            if pins <= 5 and low <= box < high and net in lengths and net in nets:
                total = sum(value for key, value in lengths[net].items() if key != "via")
                selected.append((total / box, nets[net][1] / box, nets[net][0] / box,
                                 nets[net][1] * nets[net][0] / box / box / 1000.0))
        if len(selected) < 10:
            fail(f"only {len(selected)} nets with boxes of {low} to {high} um")
        detour = quantiles([item[0] for item in selected])
        resistance = quantiles([item[1] for item in selected])
        capacitance = quantiles([item[2] for item in selected])
        product = quantiles([item[3] for item in selected])
        lines.append(f"{low:4d}-{high:<4d} {len(selected):5d}  {detour[0]:.2f} {detour[1]:.2f} {detour[2]:.2f}  "
                     f"{resistance[1]:.1f} {resistance[2]:.1f}  {capacitance[1]:.3f} {capacitance[2]:.3f}  {product[2]:.4f}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("wire_rc: done")


if __name__ == "__main__":
    main()
