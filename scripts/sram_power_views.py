#!/usr/bin/env python3
"""Copy an SRAM's Liberty view without its power groups."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: sram_power_views.py KIT_LIB OUTPUT_LIB")
        sys.exit(2)
    source, target = sys.argv[1:]
    with open(source) as lib:
        text = lib.read()

    # Drop each internal_power group with its nested tables
    kept = []
    removed = 0
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(text):
                print(f"sram_power_views: FAIL (unbalanced group in {source})")
                sys.exit(1)
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    text = "".join(kept)

    # Zero the leakage
    text, leakages = re.subn(r"(?m)^(\s*)cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;", r"\1cell_leakage_power : 0;", text)
    if removed == 0 or leakages != 1 or "internal_power" in text or "leakage_power(" in text:
        print(f"sram_power_views: FAIL ({source}: {removed} internal power groups, {leakages} leakage figures)")
        sys.exit(1)
    with open(target, "w") as lib:
        lib.write(f"/* {source} without its power groups, written by scripts/sram_power_views.py */\n")
        lib.write(text)
    print(f"sram_power_views: {target}, {removed} internal power groups removed, leakage zeroed")


if __name__ == "__main__":
    main()
