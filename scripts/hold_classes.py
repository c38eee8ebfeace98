#!/usr/bin/env python3
"""Count hold buffers by the stage that added them and by path class, from hold_classes.tcl's reports."""

import collections
import statistics
import sys


def read(path):
    buffers = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            skew = fields[2].split("=", 1)[1]
            buffers[fields[0]] = (fields[1], float(skew) if skew else None)
    return buffers


def main():
    output = sys.argv[1]
    stages = [arg.split("=", 1) for arg in sys.argv[2:]]
    seen = set()
    lines = ["# Hold buffers by stage and path class, written by scripts/hold_classes.py", ""]
    classes = set()
    counts = {}
    skews = collections.defaultdict(list)
    for stage, path in stages:
        buffers = read(path)
        new = {name: value for name, value in buffers.items() if name not in seen}
        seen.update(buffers)
        counts[stage] = collections.Counter(value[0] for value in new.values())
        classes.update(counts[stage])
        for value in new.values():
            if value[1] is not None:
                skews[value[0]].append(value[1])
    order = sorted(classes)
    lines.append(f"{'class':34s} " + " ".join(f"{stage:>8s}" for stage, _ in stages))
    for name in order:
        lines.append(f"{name:34s} " + " ".join(f"{counts[stage][name]:8d}" for stage, _ in stages))
    lines.append(f"{'total':34s} " + " ".join(f"{sum(counts[stage].values()):8d}" for stage, _ in stages))
    lines.append("")
    lines.append("clock skew of the worst hold path through each buffer (capture less launch, fast corner, ps):")
    for name in order:
        values = sorted(skews[name])
        if values:
            lines.append(f"  {name:32s} {len(values):5d} paths, median {statistics.median(values):6.1f}, "
                         f"over 20 ps {sum(1 for v in values if v > 20):5d}, 0 or less {sum(1 for v in values if v <= 0):5d}")
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
