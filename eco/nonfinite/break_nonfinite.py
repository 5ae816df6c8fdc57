#!/usr/bin/env python3
"""Deliberate test bug for the faults check: a STATUS write no longer clears bit 6 (nonfinite), edited into a copy of the patched spmv_apb.sv.

Bits 1 to 5 still clear, so only the tests of bit 6 can see it. Run it only on a copy of the patched RTL.
"""

import sys

CLEAR = "assign status_clear = s_apb_pwdata[6:1] & {6{write_status}};"
BROKEN = "assign status_clear = {1'b0, s_apb_pwdata[5:1]} & {6{write_status}};"


def main():
    if len(sys.argv) != 2:
        print("usage: break_nonfinite.py PATCHED_SPMV_APB_SV")
        return 1
    path = sys.argv[1]
    with open(path, encoding="utf-8") as stream:
        text = stream.read()

    count = text.count(CLEAR)
    if count != 1:
        print(f"break_nonfinite: the clear of STATUS bits 6 to 1 found {count} times in {path}")
        return 1
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text.replace(CLEAR, BROKEN))
    print(f"break_nonfinite: {path} no longer clears STATUS bit 6")
    return 0


if __name__ == "__main__":
    sys.exit(main())
