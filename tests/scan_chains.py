#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced against the chain order file."""

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)\s*\)")
CHAIN = re.compile(r"chain (\d+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]")

# Cells that a scan path may pass between two flops, and whether they invert
PASSING = {"BUF": False, "HB": False, "INV": True, "CKINV": True}


def plain(name):
    """Name without Verilog or database escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the loads of each net."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    instances = {}
    loads = {}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or not words[2].lstrip().startswith("("):
            continue
        cell, name, body = words
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        name = plain(name)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def read_order(path):
    """Chains as a list of (chain, length, flop names)."""
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            found = CHAIN.match(line)
            if found:
                chain, length, scan_in, scan_out = map(int, found.groups())
                if scan_in != chain or scan_out != chain:
                    raise SystemExit(f"{path}: chain {chain} names other ports: {line.strip()}")
                chains.append((chain, length, []))
            elif line.startswith("  ") and chains:
                chains[-1][2].append(plain(line))
            else:
                raise SystemExit(f"{path}: line not understood: {line.rstrip()}")
    return chains


def passing_kind(cell):
    for prefix, inverts in PASSING.items():
        if cell.startswith(prefix):
            return inverts
    return None


def reach(net, target, instances, loads, depth=8):
    """Inversion parity from net to target through buffers and inverters, or None."""
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(depth + 1):
        following = []
        for current, parity in frontier:
            if current == target:
                return parity
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                inverts = passing_kind(cell)
                if inverts is None or pin != "A" or "Y" not in pins:
                    continue
                output = pins["Y"]
                if output not in seen:
                    seen.add(output)
                    following.append((output, parity ^ inverts))
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("table")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    instances, loads = read_netlist(arguments.netlist)
    chains = read_order(arguments.order)
    problems = []
    if [chain for chain, _, _ in chains] != list(range(arguments.chains)):
        problems.append(f"order file lists chains {[chain for chain, _, _ in chains]}")

    rows = []
    placed = set()
    for chain, length, flops in chains:
        if len(flops) != length:
            problems.append(f"chain {chain}: header says {length} flops, {len(flops)} listed")
        net = f"scan_in[{chain}]"
        parity = 0
        broken = False
        for position, flop in enumerate(flops):
            if flop in placed:
                problems.append(f"chain {chain}: {flop} is on a chain already")
            placed.add(flop)
            if flop not in instances or not instances[flop][0].startswith("SDFH"):
                problems.append(f"chain {chain}: {flop} is no scan flop of the netlist")
                broken = True
                break
            pins = instances[flop][1]
            step = reach(net, pins.get("SI"), instances, loads)
            if step is None:
                problems.append(f"chain {chain}: flop {position} ({flop}) SI is not reached "
                                f"from {net}")
                broken = True
                break
            # Every SDFH stores its scan input and drives it inverted on QN.
            parity ^= step ^ 1
            net = pins["QN"]
        if broken:
            continue
        step = reach(net, f"scan_out[{chain}]", instances, loads)
        if step is None:
            problems.append(f"chain {chain}: scan_out[{chain}] is not reached from the last flop")
            continue
        rows.append((chain, length, parity ^ step))

    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    if not problems and flops - placed:
        problems.append(f"{len(flops - placed)} scan flops are on no chain, "
                        f"such as {sorted(flops - placed)[0]}")

    for problem in problems[:20]:
        print(f"scan_chains: {problem}", file=sys.stderr)
    if problems:
        print(f"scan_chains: FAIL, {len(problems)} problems", file=sys.stderr)
        return 1

    with open(arguments.table, "w") as table:
        table.write(f"// chain length inversion, traced from {arguments.netlist}\n")
        for row in rows:
            table.write("%d %d %d\n" % row)
    lengths = [length for _, length, _ in rows]
    inverted = sum(inversion for _, _, inversion in rows)
    print(f"scan_chains: {len(rows)} chains, {sum(lengths)} flops, lengths {min(lengths)} to "
          f"{max(lengths)}, {inverted} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
