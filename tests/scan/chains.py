#!/usr/bin/env python3
import re
import sys

CHAINS = 24
LENGTH_SPREAD = 0.02
SYNC_FIRST_STAGES = (re.compile(r"/meta[^/]*_reg$"), re.compile(r"/stage1_reg$"))

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+)$")
ELEMENT = re.compile(r"^  (flop|lockup) (\S+) (\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


class ParseError(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            element = ELEMENT.match(line)
            if header:
                index, port_in, port_out, flops = (int(field) for field in header.groups())
                chains.append({"index": index, "in": port_in, "out": port_out,
                               "flops": flops, "elements": [], "line": number})
            elif element and chains:
                chains[-1]["elements"].append((element.group(1), element.group(2), element.group(3)))
            elif line.strip():
                raise ParseError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise ParseError(f"{path}: no chains")
    return chains


PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;")
OUTPUTS = ("Y", "Q", "QN")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells, pins and output drivers of a flat netlist."""
    cells = {}
    pins = {}
    drivers = {}
    aliases = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cell, name = match.group(1), plain(match.group(2))
                cells[name] = cell
                pins[name] = {}
            elif name is None:
                alias = ASSIGN.match(line)
                if alias:
                    aliases[plain(alias.group(1))] = plain(alias.group(2))
                continue
            for pin, net in PIN.findall(line):
                net = plain(net)
                pins[name][pin] = net
                if pin in OUTPUTS:
                    drivers[net] = name
            if line.rstrip().endswith(");"):
                name = None
    if not cells:
        raise ParseError(f"{path}: no cells found")
    return cells, pins, drivers, aliases


def source(net, cells, pins, drivers):
    """The net that feeds NET through buffers, and the inverters on the way."""
    inverters = 0
    for _ in range(64):
        driver = drivers.get(net)
        cell = cells.get(driver, "")
        if cell.startswith(("BUF", "HB")):
            net = pins[driver].get("A")
        elif cell.startswith("INV"):
            net = pins[driver].get("A")
            inverters += 1
        else:
            break
    return net, inverters


# CHAIN CHECK
def check(chain_path, netlist_path):
    chains = read_chains(chain_path)
    cells, pins, drivers, aliases = read_netlist(netlist_path)
    failures = []

    if len(chains) != CHAINS:
        failures.append(f"{len(chains)} chains, not {CHAINS}")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        failures.append(f"chain numbers are not 0 to {len(chains) - 1}")

    on_chain = {}
    for chain in chains:
        name = f"chain {chain['index']}"
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        if chain["in"] != chain["index"] or chain["out"] != chain["index"]:
            failures.append(f"{name} runs from scan_in[{chain['in']}] to scan_out[{chain['out']}]")
        if len(flops) != chain["flops"]:
            failures.append(f"{name} lists {len(flops)} flops but its header says {chain['flops']}")
        if not flops:
            failures.append(f"{name} is empty")
            continue
        if chain["elements"][0][0] != "flop":
            failures.append(f"{name} starts on a lockup latch")

        previous = None
        for kind, instance, clock in chain["elements"]:
            cell = cells.get(instance)
            if cell is None:
                failures.append(f"{name} element {instance} is not in the netlist")
            elif kind == "flop" and not cell.startswith("SDF"):
                failures.append(f"{name} flop {instance} is a {cell}, not a scan flop")
            elif kind == "lockup" and not cell.startswith("DLL"):
                failures.append(f"{name} lockup {instance} is a {cell}, not a DLL latch")
            if kind == "flop":
                if instance in on_chain:
                    failures.append(f"{name} repeats {instance} of chain {on_chain[instance]}")
                on_chain[instance] = chain["index"]
                if previous and previous[0] == "flop" and previous[2] != clock:
                    failures.append(f"{name} passes from {previous[2]} at {previous[1]} to {clock} "
                                    f"at {instance} with no lockup latch")
            elif previous is None or previous[0] != "flop" or previous[2] != clock:
                failures.append(f"{name} lockup {instance} does not follow a flop of its own clock")
            previous = (kind, instance, clock)

        # Stitching as listed, through buffers and inverter pairs only
        expected = f"scan_in[{chain['in']}]"
        for position, (kind, instance, clock) in enumerate(chain["elements"]):
            if instance not in pins:
                break
            net, inverters = source(pins[instance].get("SI" if kind == "flop" else "D"), cells, pins, drivers)
            if net != expected or inverters % 2:
                failures.append(f"{name} element {position} {instance} takes its scan input from {net} "
                                f"through {inverters} inverters, not from {expected}")
                break
            expected = pins[instance].get("QN" if kind == "flop" else "Q")
        else:
            port = f"scan_out[{chain['out']}]"
            net, inverters = source(aliases.get(port, port), cells, pins, drivers)
            if net != expected or inverters % 2:
                failures.append(f"{port} is driven from {net} through {inverters} inverters, not from {expected}")

        last = flops[-1][1]
        if any(pattern.search(last) for pattern in SYNC_FIRST_STAGES):
            failures.append(f"{name} ends on the synchronizer first stage {last}")

    lengths = [chain["flops"] for chain in chains]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"chains: {len(chains)}, flops {sum(lengths)}, lengths {min(lengths)} to {max(lengths)} "
              f"({100 * spread:.2f}% spread)")
        if spread > LENGTH_SPREAD:
            failures.append(f"lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.2f}%, "
                            f"over {100 * LENGTH_SPREAD:.0f}%")

    # Flops outside the TAP that no chain holds. Latches and clock gates are not flops.
    missing = sorted(name for name, cell in cells.items()
                     if re.match(r"(SDF|DFF)", cell) and not name.startswith("u_tap/") and name not in on_chain)
    for name in missing[:20]:
        failures.append(f"flop {name} ({cells[name]}) is on no chain")
    if len(missing) > 20:
        failures.append(f"{len(missing) - 20} more flops are on no chain")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK-SCAN PASS" if not failures else f"CHECK-SCAN FAIL: {len(failures)} findings")
    return 0 if not failures else 1


# TESTBENCH PARAMETERS
# Every flop is an SDFHx1 with QN only and inverts. The lockup latch does not invert and
# adds no shift cycle, because it is open in the low phase of its clock.
def params(chain_path):
    chains = read_chains(chain_path)
    if len(chains) != CHAINS:
        raise ParseError(f"{chain_path}: {len(chains)} chains, not {CHAINS}")
    chains.sort(key=lambda chain: chain["index"])
    lengths = [sum(1 for element in chain["elements"] if element[0] == "flop") for chain in chains]
    print("localparam int CHAIN_LENGTH [24] = '{" + ", ".join(str(length) for length in lengths) + "};")
    print("localparam bit CHAIN_INVERTS [24] = '{" + ", ".join(str(length % 2) for length in lengths) + "};")
    print(f"localparam int LONGEST_CHAIN = {max(lengths)};")
    return 0


# CHAIN TABLE
# The reStructuredText table of doc/test.rst, one row per chain.
def table(chain_path):
    chains = sorted(read_chains(chain_path), key=lambda chain: chain["index"])
    print(".. list-table:: Scan chains")
    print("   :header-rows: 1")
    print()
    for heading in ("chain", "flops", "clocks in shift order", "lockup latch", "scan_out against scan_in"):
        print(f"   {'*' if heading == 'chain' else ' '} - {heading}")
    for chain in chains:
        clocks = []
        lockups = []
        flops = 0
        for kind, instance, clock in chain["elements"]:
            if kind == "lockup":
                lockups.append(f"``{instance}``")
            else:
                flops += 1
                if not clocks or clocks[-1][0] != clock:
                    clocks.append([clock, 0])
                clocks[-1][1] += 1
        print(f"   * - {chain['index']}")
        print(f"     - {flops:,}")
        print(f"     - {', '.join(f'{clock} ({count:,})' for clock, count in clocks)}")
        print(f"     - {', '.join(lockups) if lockups else 'none'}")
        print(f"     - {'inverted' if flops % 2 else 'equal'}, {flops:,} cycles later")
    return 0


if __name__ == "__main__":
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "check":
            sys.exit(check(sys.argv[2], sys.argv[3]))
        if len(sys.argv) == 3 and sys.argv[1] == "params":
            sys.exit(params(sys.argv[2]))
        if len(sys.argv) == 3 and sys.argv[1] == "table":
            sys.exit(table(sys.argv[2]))
        print("usage: chains.py check CHAINS NETLIST | params CHAINS | table CHAINS")
        sys.exit(2)
    except (OSError, ParseError) as error:
        print(f"CHECK-SCAN FAIL: {error}" if sys.argv[1:2] == ["check"] else f"chains: {error}")
        sys.exit(1)
