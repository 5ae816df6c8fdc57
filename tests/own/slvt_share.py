#!/usr/bin/env python3
"""Share of SLVT standard cells in a flat ASAP7 netlist or DEF, against the specification's limit."""

import argparse
import re
import sys
from collections import Counter

LIMIT = 0.32

FLAVOURS = ("SL", "L", "R")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
MACRO = re.compile(r"^fakeram7_")

# Physical-only cells carry no logic, so counting them would only dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "initial",
    "always", "generate", "endgenerate", "genvar", "integer", "real", "time", "function", "task",
}


class ParseError(Exception):
    pass


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    if "module" not in text:
        raise ParseError("no module found")

    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = instance.match(statement)
        if not match:
            raise ParseError(f"unparsed statement: {' '.join(words)[:100]}")
        masters.append(match.group(1))
    return masters


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"unparsed component: {' '.join(words)[:100]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ParseError(f"COMPONENTS declares {declared} entries, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()

    try:
        with open(arguments.design, encoding="utf-8", errors="replace") as stream:
            text = stream.read()
        if arguments.design.endswith(".def") or re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M):
            masters = def_masters(text)
        else:
            masters = verilog_masters(text)
    except (OSError, ParseError) as error:
        print(f"SLVT_SHARE FAIL: {arguments.design}: {error}")
        return 1

    flavours = Counter()
    excluded = Counter()
    unknown = Counter()
    for master in masters:
        if MACRO.match(master):
            excluded["macro"] += 1
        elif PHYSICAL.match(master):
            excluded["physical"] += 1
        elif CELL.match(master):
            flavours[CELL.match(master).group(1)] += 1
        else:
            unknown[master] += 1

    total = sum(flavours.values())
    print(f"{arguments.design}: {len(masters)} instances")
    print(f"  excluded: {excluded['macro']} macros, {excluded['physical']} physical-only cells")
    for flavour, name in zip(FLAVOURS, ("SLVT", "LVT", "RVT")):
        share = flavours[flavour] / total if total else 0.0
        print(f"  {name:5s} {flavours[flavour]:7d}  {100 * share:6.2f}%")

    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
        print(f"SLVT_SHARE FAIL: {sum(unknown.values())} instances of masters that are not ASAP7 cells: {listed}")
        return 1
    if total == 0:
        print("SLVT_SHARE FAIL: no standard cells found")
        return 1

    share = flavours["SL"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"SLVT_SHARE {verdict}: {100 * share:.2f}% SLVT ({flavours['SL']} of {total} standard cells), "
          f"limit {100 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
