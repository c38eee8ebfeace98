#!/usr/bin/env python3
# Power breakdown of the top

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INPUT_PIN = re.compile(r"[A-E]\d?|CI|CLK|SE|SI|ENA|SETN|RESETN")
REGISTER = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")
KINDS = [("sram", re.compile("fakeram")), ("partition", re.compile("cfe_port$")), ("register", REGISTER),
         ("gate", re.compile("ICG")), ("buffer", re.compile("(BUF|HB|INV|CKINV)"))]
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
SUBROWS = [("logic", None),
           ("hold buffers", re.compile(r"hold\d+")),
           ("repair buffers", re.compile(r"(place|wire|load_slew|fanout|rebuffer|max_length|clone|split)\d+")),
           ("port buffers", re.compile(r"(input|output)\d+|scan_out_\d+_buffer")),
           ("fill, decap and tap cells", None)]
TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\[\d+:\d+\])|(\d+'[bhd][0-9a-fxz_]+)|([().,{}]))",
                   re.I)
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ANONYMOUS = re.compile(r"_\d+_")
PAD = re.compile(r"clock_pad_\d+")
TOLERANCE_PCT = 0.5


class Failure(Exception):
    pass


def unit_of(name):
    match = re.match(r"(u_pool\.u_bank\d+|u_\w+)\.", name)
    return match.group(1) if match else None


# Break a tie between units to their common parent (the pool for its banks), or else to the top level
def majority(counts):
    best = [name for name, count in counts.items() if count == max(counts.values())]
    parents = {name.rpartition(".")[0] for name in best}
    if len(best) > 1:
        return parents.pop() if len(parents) == 1 and "" not in parents else "top level"
    return best[0] if best else "top level"


def read_instances(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for fields in reader:
            try:
                name, cell, *values = [fields[i] for i in index]
                values = [float(value) * 1e3 for value in values]
                if name in rows or not all(math.isfinite(value) for value in values):
                    raise ValueError
            except (IndexError, ValueError):
                raise Failure(f"{path} line {reader.line_num}: not understood: {' '.join(fields)}") from None
            rows[name] = (cell, *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_figures(path, limits):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    clocks = [key[7:-3] for key in figures if re.fullmatch(r"period_\w+_ns", key) and key != "period_ns"]
    with open(limits, "rb") as handle:
        sram_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not clocks or not sram_mw:
        raise Failure(f"no clock periods in {path} or no power.macro_mw in {limits}")
    return figures, clocks, sram_mw


def read_netlist(path):
    cells, pins, ports, line = {}, {}, {}, 1
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        here = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        tokens, position = [], 0
        while position < len(statement) and statement[position:].strip():
            match = TOKEN.match(statement, position)
            if not match:
                raise Failure(f"{path} line {here}: not understood: {statement[position:position + 60].strip()}")
            tokens.append((match.lastindex, match.group(match.lastindex)))
            position = match.end()
        values = [value for _, value in tokens]
        if not values or values[0] in ("module", "wire") or values == ["endmodule"]:
            continue
        if values[0] in ("input", "output"):
            bounds = sorted(map(int, re.findall(r"\d+", values[1]))) if tokens[1][0] == 3 else []
            for name in values[2 if bounds else 1::2]:
                bits = [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + 1)] if bounds else [name]
                ports.update((bit, values[0]) for bit in bits)
            continue
        try:
            cell, name, position, connections = values[0], values[1], 3, []
            while values[position] != ")":
                if values[position] != "." or values[position + 2] != "(" or values[2] != "(":
                    raise ValueError
                end = values.index(")", position + 3)
                connections += [(values[position + 1], net) for kind, net in tokens[position + 3:end] if kind < 3]
                position = end + 1 + (values[end + 1] == ",")
        except (IndexError, ValueError):
            raise Failure(f"{path} line {here}: not understood: {' '.join(values[:6])}") from None
        cells[name], pins[name] = cell, connections
    return cells, pins, ports


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            match = ACTIVITY.fullmatch(text.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            # The lines after the table are the loop that applies it in the power session.
            elif text.startswith("set "):
                raise Failure(f"{path} line {number}: not understood: {text.strip()}")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", default="build/h_scripts/reports/power_breakdown.txt")
    parser.add_argument("--signoff", default="build/signoff/cfe_top")
    parser.add_argument("--netlist")
    parser.add_argument("--instances")
    parser.add_argument("--limits", default="signoff/cfe_top.limits.toml")
    options = parser.parse_args()
    signoff = options.signoff
    netlist = options.netlist or next((path for path in (f"{signoff}/layout/final.v", "build/cfe_top/final.v")
                                       if os.path.isfile(path)), f"{signoff}/layout/final.v")

    # Read the sign-off's tables, figures and netlist
    instances = options.instances or f"{signoff}/power/instances.tsv"
    print(f"power_breakdown: reading {instances}")
    power = read_instances(instances)
    print(f"power_breakdown: reading {signoff}/report.json and {options.limits}")
    figures, clocks, sram_mw = read_figures(f"{signoff}/report.json", options.limits)
    print(f"power_breakdown: reading {netlist}")
    cells, pins, ports = read_netlist(netlist)
    print(f"power_breakdown: reading {signoff}/activity/activity.tcl")
    rates = read_activity(f"{signoff}/activity/activity.tcl")

    # Match the power table to the netlist
    for name, (cell, *_) in power.items():
        if not PHYSICAL.match(cell) and cells.get(name) != cell:
            raise Failure(f"{name} ({cell}) of {instances} is not in {netlist} as that cell")
    extra = [name for name in cells if name not in power]
    if extra:
        raise Failure(f"{len(extra)} instances of {netlist} have no power, first {extra[0]}")

    # Connect nets, with every partition pin as a load since no walk starts at a partition
    kinds = {name: next((kind for kind, pattern in KINDS if pattern.match(cell)), "logic")
             for name, cell in cells.items()}
    outputs, loads = collections.defaultdict(list), collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections:
            if kinds[name] == "partition" or (kinds[name] == "sram" and not pin.endswith("_out")):
                loads[net].append((name, pin))
            elif kinds[name] == "sram" or pin in OUTPUT_PINS:
                outputs[name].append(net)
            elif INPUT_PIN.fullmatch(pin):
                loads[net].append((name, pin))
            else:
                raise Failure(f"pin {pin} of {name} ({cells[name]}) has no known direction")

    # Trace each clock from its port through buffers and gates
    missing = [clock for clock in clocks if ports.get(clock) != "input"]
    if missing:
        raise Failure(f"clocks {', '.join(missing)} are not inputs of {netlist}")
    clock_cells, parent, root, order = set(), {}, {}, []
    for clock in clocks:
        stack = [(clock, clock)]
        while stack:
            net, driver = stack.pop()
            for load, pin in loads[net]:
                kind = kinds[load]
                if kind == "buffer" or (kind == "gate" and pin == "CLK"):
                    clock_cells.add(load)
                    order.append(load)
                    stack += [(out, load) for out in outputs[load]]
                elif not (kind in ("sram", "partition") or (kind == "register" and pin == "CLK")):
                    raise Failure(f"clock {clock} reaches pin {pin} of {load} ({cells[load]}), not a clock pin")
                parent[load], root[load] = driver, clock

    # Attribute unnamed logic and registers to the units that they feed
    def feeds(start):
        counts, seen, stack = collections.Counter(), {start}, [start]
        while stack:
            for net in outputs[stack.pop()]:
                counts["top level"] += ports.get(net) == "output"
                for load, _ in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if kinds[load] != "partition" and unit_of(load):
                        counts[unit_of(load)] += 1
                    elif load not in clock_cells and (kinds[load] in ("logic", "buffer") or ANONYMOUS.fullmatch(load)):
                        stack.append(load)
                    else:
                        counts["top level"] += 1
        return majority(counts)

    print("power_breakdown: walking the netlist")
    unit = {}
    for name, kind in kinds.items():
        if unit_of(name) or kind in ("sram", "partition", "gate") or name in clock_cells:
            unit[name] = unit_of(name) or "top level"
        else:
            unit[name] = feeds(name) if kind != "register" or ANONYMOUS.fullmatch(name) else "top level"

    # Attribute clock buffers to the units of their sinks
    # A leaf takes the majority of its sinks, and a load cell that of its driver. A buffer further up stays at
    # the top level unless every sink below it lies in one unit, as in a gate's own tree or a delay chain.
    cone = collections.defaultdict(collections.Counter)
    for name in parent:
        if name not in clock_cells:
            cone[parent[name]][unit[name]] += 1
    for name in reversed(order):
        cone[parent[name]].update(cone[name])
    for name in order:
        leaf = any(kinds[load] != "buffer" for net in outputs[name] for load, _ in loads[net])
        sinks = cone[name] if outputs[name] else cone[parent[name]]
        if kinds[name] == "buffer" and sinks and (leaf or len(sinks) == 1 or not outputs[name]):
            unit[name] = majority(sinks)

    # Sum groups and units
    def group(name, cell):
        if kinds.get(name) in ("sram", "partition"):
            return kinds[name]
        if name in clock_cells:
            return "clock gates" if kinds[name] == "gate" else "clock buffers and inverters"
        if REGISTER.match(cell):
            return "registers"
        if PHYSICAL.match(cell):
            return "fill, decap and tap cells"
        return next((label for label, pattern in SUBROWS if pattern and pattern.fullmatch(name)), "logic")

    groups, counts = collections.Counter(), collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, (cell, _, _, leakage, total) in power.items():
        label = group(name, cell)
        groups[label] += total
        counts[label] += 1
        if label not in ("sram", "partition"):
            groups["own"] += total
            groups["leakage"] += leakage
            column = {"registers": "registers", "clock gates": "clock", "clock buffers and inverters": "clock"}
            by_unit[unit.get(name, "top level")][column.get(label, "combinational")] += total
            by_unit[unit.get(name, "top level")]["buffers"] += total * (label in ("hold buffers", "repair buffers"))
    unknown = sorted({cells[name] for name in cells if kinds[name] == "sram"} - set(sram_mw))
    if unknown:
        raise Failure(f"{options.limits}: no power.macro_mw for {', '.join(unknown)}")
    srams = sum(sram_mw[cells[name]] for name in cells if kinds[name] == "sram")
    partitions = figures["macro_power_mw"] - srams - groups["sram"]
    own, expected = groups["own"], figures["power_mw"] - figures["macro_power_mw"]

    # Write the group table
    rows = [("clock network", figures["clock_power_mw"], groups["clock gates"] + groups["clock buffers and inverters"],
             None)]
    rows += [(f"  {label}", None, groups[label], counts[label]) for label in ("clock buffers and inverters",
                                                                              "clock gates")]
    rows += [("registers", figures["sequential_power_mw"], groups["registers"], counts["registers"]),
             ("combinational", figures["combinational_power_mw"], sum(groups[label] for label, _ in SUBROWS), None)]
    rows += [(f"  {label}", None, groups[label], counts[label]) for label, _ in SUBROWS]
    rows += [("SRAMs (specified power, estimate)", srams, None, counts["sram"]),
             ("  SRAM rows of the power table", None, groups["sram"], None),
             (f"partitions ({partitions / max(counts['partition'], 1):.3f} each)", partitions, None,
              counts["partition"]),
             ("total", figures["power_mw"], None, None),
             ("  leakage of the top's own cells", figures["leakage_power_mw"], groups["leakage"], None)]
    show = lambda value, width=10: f"{value:{width}.3f}" if value is not None else " " * width
    lines = [f"Power of cfe_top at TT in the workload, from {signoff} (mW)", "",
             f"{'group':36s} {'sign-off':>10s} {'cells':>10s} {'count':>7s}"]
    lines += [f"{label:36s} {show(figure)} {show(value)} {count if count is not None else '':>7}"
              for label, figure, value, count in rows]
    lines += ["", f"The power table sums to {sum(groups[label] for label in counts):.3f} mW, of which the top's own "
              f"cells take {own:.3f} mW", f"against power_mw - macro_power_mw = {expected:.3f} mW."]

    # Write the unit table
    lines += ["", f"{'unit':20s} {'registers':>10s} {'clock':>10s} {'combin.':>10s} {'(buffers)':>10s} "
              f"{'total':>10s} {'share':>7s}"]
    for name in sorted(by_unit, key=lambda key: (key == "top level", key)):
        row = by_unit[name]
        total = row["registers"] + row["clock"] + row["combinational"]
        lines.append(f"{name:20s} {show(row['registers'])} {show(row['clock'])} {show(row['combinational'])} "
                     f"{show(row['buffers'])} {show(total)} {100 * total / own:6.1f}%")
    lines += ["", "Buffers are the hold and repair buffers within the combinational power. The top level's clock is",
              "the tree above the leaves that serves more than one unit."]

    # Sum the balancing pads by their place in the tree
    # A pad behind a gate switches only while the gate is open, one ahead of a gate or of a leaf in every cycle.
    def place_of(name):
        node = parent.get(name)
        while node in clock_cells:
            if kinds[node] == "gate":
                return "behind a gate"
            node = parent.get(node)
        while True:
            nexts = [load for net in outputs[name] for load, _ in loads[net]]
            if len(nexts) == 1 and PAD.fullmatch(nexts[0]):
                name = nexts[0]
                continue
            return "ahead of a gate" if any(kinds[load] == "gate" for load in nexts) else "elsewhere"
    pads = collections.defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        if PAD.fullmatch(name):
            pads[place_of(name)][0] += 1
            pads[place_of(name)][1] += power[name][4]
    lines += ["", "Balancing pads (clock_pad_*) by their place in the tree; elsewhere is ahead of a leaf, an SRAM or a",
              "partition pin", "", f"{'place':20s} {'pads':>6s} {'mW':>10s}"]
    for label in ("ahead of a gate", "behind a gate", "elsewhere"):
        lines.append(f"{label:20s} {pads[label][0]:6d} {show(pads[label][1])}")

    # Write the register groups
    registers = collections.defaultdict(list)
    for name, kind in kinds.items():
        if kind == "register":
            key = f"{unit[name]}.(unnamed)" if ANONYMOUS.fullmatch(name) else re.sub(r"\[\d+\]", "[*]", name)
            registers[key].append(name)
    table = []
    for key, names in registers.items():
        clock_activity = toggles = 0.0
        for name in names:
            output = next((pin for pin, _ in pins[name] if pin in ("QN", "Q")), "QN")
            if name not in root or f"{name}.CLK" not in rates or f"{name}.{output}" not in rates:
                raise Failure(f"no clock or no activity for {name}")
            clock_activity += rates[f"{name}.CLK"] / rates[root[name]] / len(names)
            toggles += 2 * rates[f"{name}.{output}"] / rates[root[name]] / len(names)
        table.append((sum(power[name][4] for name in names), key, len(names), root[names[0]], clock_activity, toggles))
    lines += ["", "Register groups by power (top 40), with the clock's activity as a fraction of its port's toggles",
              "and the output's toggles per cycle of that clock", "",
              f"{'register group':52s} {'flops':>6s} {'mW':>8s} {'clock':>9s} {'activity':>9s} {'QN/cycle':>9s} gated"]
    for total, key, count, clock, clock_activity, toggles in sorted(table, reverse=True)[:40]:
        lines.append(f"{key[:52]:52s} {count:6d} {total:8.3f} {clock:>9s} {clock_activity:9.3f} {toggles:9.3f} "
                     f"{'yes' if clock_activity < 0.99 else 'no'}")

    # Reconcile with the sign-off
    difference = 100.0 * (own - expected) / expected
    verdict = f"{own:.3f} mW against {expected:.3f} mW, {difference:+.2f}%"
    lines += ["", f"Reconciled: {verdict} (limit {TOLERANCE_PCT}%)"]
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")
    print("\n".join(line.rstrip() for line in lines))
    if abs(difference) > TOLERANCE_PCT:
        raise Failure(f"the top's own cells sum to {verdict}, beyond {TOLERANCE_PCT}% of the sign-off's figures")
    print(f"power_breakdown: report in {options.report}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL ({failure})")
        sys.exit(1)
    except OSError as error:
        print(f"power_breakdown: FAIL ({error.filename}: {error.strerror})")
        sys.exit(1)
    except (json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: FAIL (not understood: {error})")
        sys.exit(1)
