#!/usr/bin/env python3
import re
import sys

sys.path.insert(0, sys.path[0] + "/../scan")
from chains import ParseError, read_netlist

# Follows an unknown net of the netlist back through the cells whose inputs are unknown at the
# given time, and names the flops at which the unknown starts: flops that have not held a known
# value since time 0. The dump ends with every net unknown, so the time must lie before its end.


def read_vcd(path, until):
    names = {}
    values = {}
    changes = {}
    time = 0
    scope = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                code, name = fields[3], fields[4]
                if name.startswith("\\"):
                    name = name[1:]
                if len(fields) > 6 and fields[5].startswith("["):
                    name += fields[5]
                names.setdefault(code, []).append(name)
            elif line.startswith("#"):
                time = int(line[1:])
                if time > until:
                    break
            elif line and line[0] in "01xzXZ" and len(line) > 1:
                code = line[1:]
                for name in names.get(code, []):
                    values[name] = line[0].lower()
                    changes.setdefault(name, []).append((time, line[0].lower()))
            elif line.startswith("b"):
                bits, code = line[1:].split()
                for name in names.get(code, []):
                    base = re.sub(r"\[.*", "", name)
                    match = re.search(r"\[(\d+):(\d+)\]", name)
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        bits = bits.rjust(high - low + 1, "0" if bits[0] in "01" else bits[0])
                        for offset, bit in enumerate(reversed(bits)):
                            values[f"{base}[{low + offset}]"] = bit.lower()
                            changes.setdefault(f"{base}[{low + offset}]", []).append((time, bit.lower()))
                    else:
                        values[name] = bits[-1].lower()
    return values, changes


def main(netlist_path, vcd_path, net, until):
    cells, pins, drivers, aliases = read_netlist(netlist_path)
    values, changes = read_vcd(vcd_path, until)
    print(f"trace_unknown: {len(values)} nets at {until} ps, {net} = {values.get(net, '?')}")
    roots = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        current = aliases.get(current, current)
        if current in seen or values.get(current, "x") not in "xz":
            continue
        seen.add(current)
        driver = drivers.get(current)
        if driver is None:
            roots[current] = ("port", {})
            continue
        cell = cells[driver]
        inputs = {pin: node for pin, node in pins[driver].items() if pin not in ("Y", "Q", "QN")}
        if cell.startswith(("SDF", "DFF")):
            history = changes.get(current, [])
            if not any(value in "01" for _, value in history):
                roots[driver] = (cell, inputs)
                continue
        stack.extend(node for node in inputs.values() if values.get(node, "x") in "xz")
    print(f"trace_unknown: {len(seen)} unknown nets in the cone")
    for name, (cell, inputs) in sorted(roots.items())[:40]:
        state = {pin: values.get(node, "?") for pin, node in inputs.items()}
        print(f"root {name} {cell} inputs {state}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: trace_unknown.py NETLIST VCD NET TIME_PS")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])))
    except (OSError, ParseError) as error:
        print(f"trace_unknown: {error}")
        sys.exit(1)
