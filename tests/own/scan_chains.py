#!/usr/bin/env python3
"""Reads the flow's scan chain description, checks it against a stitched netlist, writes the bench's chain table."""

import re
import sys

CHAINS = 8
CLOCKS = ["clk"] * 7 + ["pclk"]
HEADER = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s+parity\s+([01])\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    current = None
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise ValueError(f"{path}:{number}: chain {index} listed twice")
                current = {"clock": header.group(2), "length": int(header.group(3)),
                           "parity": int(header.group(4)), "flops": []}
                chains[index] = current
            elif line.startswith((" ", "\t")) and current is not None and len(line.split()) == 1:
                current["flops"].append(plain(line.strip()))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
    return chains


def check(chains, netlist):
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")
    clocks = [chains[index]["clock"] for index in sorted(chains)]
    if sorted(clocks) != sorted(CLOCKS):
        problems.append(f"chain clocks {clocks}, seven clk and one pclk expected")
    for index, chain in sorted(chains.items()):
        if chain["length"] < 1 or chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index}: length {chain['length']} but {len(chain['flops'])} flops listed")

    with open(netlist, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    scan_flops = set()
    other_state = []
    for master, name in INSTANCE.findall(text):
        if master.startswith("SDF"):
            scan_flops.add(plain(name))
        elif master.startswith(("DFF", "DHL", "DLL")):
            other_state.append(f"{plain(name)} ({master})")
    if not scan_flops:
        problems.append(f"{netlist} has no scan flops")
    if other_state:
        problems.append(f"{len(other_state)} flops or latches are not scan flops: {', '.join(other_state[:5])}")

    # A port bit driven twice shows X in simulation but would still pass a structural trace of the database.
    for index in range(CHAINS):
        bit = rf"scan_out\s*\[\s*{index}\s*\]"
        drivers = len(re.findall(rf"\.(?:Y|QN|Q|GCLK|H|L|CON|SN)\s*\(\s*{bit}\s*\)", text))
        drivers += len(re.findall(rf"\bassign\s+{bit}\s*=", text))
        if drivers != 1:
            problems.append(f"scan_out[{index}] has {drivers} drivers in {netlist}")

    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    repeated = len(listed) - len(set(listed))
    missing = sorted(set(listed) - scan_flops)
    unchained = sorted(scan_flops - set(listed))
    if repeated:
        problems.append(f"{repeated} flops are listed twice")
    if missing:
        problems.append(f"{len(missing)} listed flops are not scan flops of the netlist: {', '.join(missing[:5])}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops of the netlist are on no chain: {', '.join(unchained[:5])}")
    return problems, len(scan_flops)


def main():
    if len(sys.argv) != 4:
        print("usage: scan_chains.py NETLIST CHAINS_FILE INCLUDE_OUT")
        return 2
    netlist, chains_file, include = sys.argv[1:]
    try:
        chains = read_chains(chains_file)
        problems, flops = check(chains, netlist)
    except (OSError, ValueError) as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        return 1
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print(f"SCAN_SHIFT FAIL: {len(problems)} problems in {netlist} or {chains_file}")
        return 1

    with open(include, "w", encoding="utf-8") as stream:
        for index, chain in sorted(chains.items()):
            stream.write(f"    chain_length[{index}] = {chain['length']};\n")
            stream.write(f"    chain_parity[{index}] = {chain['parity']};\n")
            stream.write(f"    chain_on_pclk[{index}] = {int(chain['clock'] == 'pclk')};\n")
    print(f"{flops} scan flops, all on the {CHAINS} chains of {chains_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
