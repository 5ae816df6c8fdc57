#!/usr/bin/env python3
"""Print one field of design.json for make: files, inc or defines."""
import json
import pathlib
import sys

field = sys.argv[1]
design = pathlib.Path("design.json")
if not design.exists():
    if field == "files":
        print(" ".join(sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))))
    sys.exit(0)
value = json.loads(design.read_text()).get(field) or []
if isinstance(value, dict):
    value = [f"{key}={item}" for key, item in value.items()]
print(" ".join(str(item) for item in value))
