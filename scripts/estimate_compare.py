#!/usr/bin/env python3
"""Compare placement and global-route estimates with extraction, from estimate_compare.tcl's files."""

import math
import statistics
import sys


def fail(message):
    print(f"estimate_compare: FAIL ({message})")
    sys.exit(1)


def read_nets(path):
    nets = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 6:
                values = [float(value) for value in fields[3:]]
                nets[fields[0]] = (fields[2], *values)
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_slack(path):
    slack = {}
    with open(path) as file:
        for line in file:
            endpoint, value = line.split()
            if value != "nan":
                slack[endpoint] = float(value)
    if not slack:
        fail(f"no endpoints in {path}")
    return slack


def summary(values):
    values = sorted(value for value in values if value == value)
    return (f"mean {statistics.mean(values):6.1f}  median {statistics.median(values):6.1f}  "
            f"min {values[0]:6.1f}  max {values[-1]:6.1f}")


def main():
    stem, report = sys.argv[1:3]
    routed = read_nets(stem + ".spef.nets")
    placed = read_nets(stem + ".placement.nets")
    global_route = read_nets(stem + ".global_route.nets")
    lines = ["# Estimates against extraction, written by scripts/estimate_compare.py", ""]

    # Worst endpoints
    routed_slack = read_slack(stem + ".spef.slack")
    lines.append(f"worst {len(routed_slack)} setup endpoints at SS, extracted slack less estimated, ps:")
    for name, estimate in (("placement", read_slack(stem + ".placement.slack")),
                           ("global route", read_slack(stem + ".global_route.slack"))):
        shared = [endpoint for endpoint in routed_slack if endpoint in estimate]
        lines.append(f"  {name:13s} {summary([routed_slack[e] - estimate[e] for e in shared])}")
    lines.append("")

    # Nets
    shared = [net for net in routed if net in placed and net in global_route]
    lines.append(f"{len(shared)} nets, wire delay extracted less estimated, ps:")
    lines.append(f"  placement     {summary([routed[n][3] - placed[n][3] for n in shared])}")
    lines.append(f"  global route  {summary([routed[n][3] - global_route[n][3] for n in shared])}")
    lines.append("")
    lines.append("nets whose extracted load slew exceeds 200 ps at SS: load slew and wire delay, ps")
    lines.append(f"  {'net':14s} {'driver':22s} {'slew place':>10s} {'grt':>6s} {'routed':>6s}  "
                 f"{'wire place':>10s} {'grt':>6s} {'routed':>6s}")
    slow = sorted((net for net in shared if routed[net][2] > 200), key=lambda net: -routed[net][2])
    for net in slow:
        lines.append(f"  {net:14s} {routed[net][0]:22s} {placed[net][2]:10.1f} {global_route[net][2]:6.1f} "
                     f"{routed[net][2]:6.1f}  {placed[net][3]:10.1f} {global_route[net][3]:6.1f} {routed[net][3]:6.1f}")
    if not slow:
        lines.append("  none")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("estimate_compare: done")


if __name__ == "__main__":
    main()
