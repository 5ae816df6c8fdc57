#!/usr/bin/env python3
"""Writes the ECO's design description: design.json with the RTL, bench and model taken from the
patched copies in the ECO's folder, the bench reading that folder's cases, and clk at the grade's
period. Usage: eco/nonfinite/eco_design.py DESIGN_JSON PERIOD_PS ECO_DIR OUT_JSON"""
import json
import os
import sys


def moved(path, folder, eco_dir):
    if not path.startswith(folder + "/"):
        sys.exit(f"eco_design: {path} is not under {folder}/")
    copy = f"{eco_dir}/{path}"
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing")
    return copy


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_design.py DESIGN_JSON PERIOD_PS ECO_DIR OUT_JSON")
    source, period_ps, eco_dir, out = sys.argv[1:]
    if not period_ps.isdigit() or int(period_ps) == 0:
        sys.exit(f"eco_design: period {period_ps!r} is not a whole number of ps")
    eco_dir = eco_dir.rstrip("/")
    with open(source) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, "rtl", eco_dir) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, "tb", eco_dir) for path in bench["files"]]
    cases = f"{eco_dir}/cases"
    if not os.path.isdir(cases):
        sys.exit(f"eco_design: {cases} is missing")
    bench["data"] = [cases]
    bench["defines"] = [f"CASES_DIR={cases}"]
    design["model"] = moved(design["model"], "model", eco_dir)

    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk":
        sys.exit(f"eco_design: the first clock of {source} is not clk")
    clocks[0]["period_ns"] = int(period_ps) / 1000.0
    clocks[0]["target_ns"] = int(period_ps) / 1000.0

    with open(out + ".new", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(out + ".new", out)
    print(f"eco_design: {out} from {eco_dir}, clk at {int(period_ps) / 1000.0:g} ns")


if __name__ == "__main__":
    main()
