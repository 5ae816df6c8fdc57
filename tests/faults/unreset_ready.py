#!/usr/bin/env python3
"""Deliberate test bug for the faults check: the s_mat_tready flop loses its reset, edited into the netlist in place.

Its D input takes its own QN, so the flop only toggles the unknown that it starts with. Run it only in the
copy that the faults check makes.
"""

import re
import sys

FLOP = r"\u_mat_in.ready$_SDFF_PP0_"


def main():
    path = sys.argv[1]
    with open(path, encoding="utf-8") as stream:
        text = stream.read()

    instance = re.compile(r"(SDFH\w+\s+" + re.escape(FLOP) + r"\s*\()(.*?)(\);)", re.S)
    found = instance.findall(text)
    if len(found) != 1:
        print(f"unreset_ready: {FLOP} found {len(found)} times in {path}")
        return 1
    pins = found[0][1]
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data:
        print(f"unreset_ready: {FLOP} has no QN or D connection")
        return 1

    # Feedback from QN
    rewired = pins.replace(data.group(0), f".D({output.group(1).strip()})")
    text = instance.sub(lambda match: match.group(1) + rewired + match.group(3), text)
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)
    print(f"unreset_ready: {FLOP} D from {data.group(1).strip()} to its own QN {output.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
