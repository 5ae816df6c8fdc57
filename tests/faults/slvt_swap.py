#!/usr/bin/env python3
"""Deliberate test bug for the faults check: LVT cells become their SLVT twins in a DEF, edited in place.

Logic cells are swapped in the order of the COMPONENTS section until 33% of them are SLVT, one point over
the specification's limit. Run it only in the copy that the faults check makes.
"""

import re
import sys

TARGET = 0.33
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    path = sys.argv[1]
    with open(path, encoding="utf-8") as stream:
        lines = stream.read().split("\n")

    # Component lines: "- NAME MASTER ..."
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*COMPONENTS\s+\d+\s*;", line)), None)
    if start is None:
        print(f"slvt_swap: no COMPONENTS section in {path}")
        return 1
    entries = []
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if len(words) >= 3 and words[0] == "-":
            entries.append((index, words[2]))
    logic = [(index, master) for index, master in entries if CELL.match(master) and not PHYSICAL.match(master)]
    slvt = sum(1 for _, master in logic if master.endswith("_SL"))
    wanted = int(TARGET * len(logic)) + 1 - slvt

    swapped = 0
    for index, master in logic:
        if swapped >= wanted:
            break
        if master.endswith("_ASAP7_75t_L"):
            lines[index] = lines[index].replace(f" {master} ", f" {master[:-1]}SL ", 1)
            swapped += 1
    if swapped < wanted:
        print(f"slvt_swap: only {swapped} LVT cells of {wanted} needed in {path}")
        return 1

    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines))
    print(f"slvt_swap: {swapped} LVT cells made SLVT, {slvt + swapped} SLVT of {len(logic)} logic cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
