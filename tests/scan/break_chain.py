#!/usr/bin/env python3
import re
import sys

from chains import ParseError, read_chains

# The middle flop of the broken chain takes its scan input from the net that feeds the middle
# flop of the next chain, so the broken chain loses its first half and the other keeps working.
BROKEN = 7
DONOR = 8

INSTANCE = re.compile(r"^\s*[A-Za-z][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def middle_flop(chains, index):
    chain = next(chain for chain in chains if chain["index"] == index)
    flops = [element[1] for element in chain["elements"] if element[0] == "flop"]
    return flops[len(flops) // 2]


def instances(lines):
    name = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            name = match.group(1).lstrip("\\")
        yield number, name, line
        if line.rstrip().endswith(");"):
            name = None


def main(netlist_path, chain_path, output_path):
    chains = read_chains(chain_path)
    target = middle_flop(chains, BROKEN)
    donor = middle_flop(chains, DONOR)
    with open(netlist_path) as handle:
        lines = handle.readlines()

    donor_net = None
    target_line = None
    for number, name, line in instances(lines):
        found = SCAN_INPUT.search(line)
        if found and name == donor:
            donor_net = found.group(1)
        if found and name == target:
            target_line = number
    if donor_net is None or target_line is None:
        raise ParseError(f"scan input of {target if target_line is None else donor} not found in {netlist_path}")

    old_net = SCAN_INPUT.search(lines[target_line]).group(1)
    lines[target_line] = SCAN_INPUT.sub(f".SI({donor_net})", lines[target_line])
    with open(output_path, "w") as handle:
        handle.writelines(lines)
    print(f"break_chain: chain {BROKEN} flop {target} SI moved from {old_net.strip()} to {donor_net.strip()}, "
          f"the scan input of chain {DONOR} flop {donor}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: break_chain.py NETLIST CHAINS OUTPUT")
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ParseError) as error:
        print(f"break_chain: {error}")
        sys.exit(1)
