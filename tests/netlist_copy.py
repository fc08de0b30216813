#!/usr/bin/env python3
"""Edited copies of a flat netlist, for the equivalence job and for damaged test inputs."""

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def drop_output(text, port):
    """Turn an output port into an inner wire, so that nothing compares it."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise SystemExit("netlist_copy: no module header")
    ports = header.group(1)
    trimmed = re.sub(r",\s*%s\b" % re.escape(port), "", ports, count=1)
    if trimmed == ports:
        trimmed = re.sub(r"\b%s\b\s*,?" % re.escape(port), "", ports, count=1)
    if trimmed == ports:
        raise SystemExit(f"netlist_copy: {port} is not in the port list")
    text = text[:header.start(1)] + trimmed + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"netlist_copy: no output declaration of {port}")
    return text


def drop_pinless(text):
    """Remove instances without connections, such as tap and fill cells."""
    text, count = re.subn(r"^\s*\S+\s+(\\\S+\s|\S+)\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    print(f"netlist_copy: {count} instances without connections removed")
    return text


def move_input(text, source, target):
    """Connect the first pin on net source to net target instead."""
    pattern = re.compile(r"(\.\w+\s*\(\s*)%s(\s*\))" % re.escape(source))
    text, count = pattern.subn(r"\g<1>%s\2" % target, text, count=1)
    if count != 1:
        raise SystemExit(f"netlist_copy: no pin on {source}")
    return text


def move_pin(text, prefix, pin, other):
    """Connect one pin of the first instance named prefix... to the net on that pin of other."""
    statements = {}
    for statement in re.finditer(r"[^;]*;", text):
        words = statement.group(0).split(None, 2)
        if len(words) != 3:
            continue
        name = plain(words[1])
        if name == other or (name.startswith(prefix) and "first" not in statements):
            statements["other" if name == other else "first"] = (name, statement)
    if len(statements) != 2:
        raise SystemExit(f"netlist_copy: no instance {prefix}... or {other}")
    net = dict(PIN.findall(statements["other"][1].group(0))).get(pin)
    if net is None:
        raise SystemExit(f"netlist_copy: {other} has no {pin}")
    name, target = statements["first"]
    edited, count = re.subn(r"(\.%s\s*\()\s*(\\\S+\s|[^(){}\s]+)\s*\)" % pin,
                            lambda found: found.group(1) + net.strip() + " )",
                            target.group(0), count=1)
    if count != 1:
        raise SystemExit(f"netlist_copy: {name} has no {pin}")
    print(f"netlist_copy: {name} {pin} on {plain(net)}")
    return text[:target.start()] + edited + text[target.end():]


def bypass(text, order, chain, position):
    """Take one flop off its chain by feeding the next flop from the same scan input."""
    flops = []
    current = None
    with open(order) as handle:
        for line in handle:
            found = re.match(r"chain (\d+) ", line)
            if found:
                current = int(found.group(1))
            elif line.startswith("  ") and current == chain:
                flops.append(plain(line))
    if position + 1 >= len(flops):
        raise SystemExit(f"netlist_copy: chain {chain} has no flop after position {position}")
    removed, following = flops[position], flops[position + 1]

    statements = {}
    for statement in re.finditer(r"[^;]*;", text):
        words = statement.group(0).split(None, 2)
        if len(words) == 3 and plain(words[1]) in (removed, following):
            statements[plain(words[1])] = statement
    if len(statements) != 2:
        raise SystemExit(f"netlist_copy: {removed} or {following} not found")

    scan_input = dict(PIN.findall(statements[removed].group(0))).get("SI")
    if scan_input is None:
        raise SystemExit(f"netlist_copy: {removed} has no SI")
    target = statements[following]
    edited, count = re.subn(r"(\.SI\s*\()\s*(\\\S+\s|[^(){}\s]+)\s*\)",
                            lambda found: found.group(1) + scan_input.strip() + " )",
                            target.group(0), count=1)
    if count != 1:
        raise SystemExit(f"netlist_copy: {following} has no SI")
    print(f"netlist_copy: chain {chain} skips {removed}")
    return text[:target.start()] + edited + text[target.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-pinless", action="store_true")
    parser.add_argument("--move-input", nargs=2, metavar=("NET", "OTHER"))
    parser.add_argument("--bypass", nargs=3, metavar=("ORDER", "CHAIN", "POSITION"))
    parser.add_argument("--move-pin", nargs=3, metavar=("PREFIX", "PIN", "OTHER"))
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    for port in arguments.drop_output:
        text = drop_output(text, port)
    if arguments.drop_pinless:
        text = drop_pinless(text)
    if arguments.move_input:
        text = move_input(text, *arguments.move_input)
    if arguments.move_pin:
        text = move_pin(text, *arguments.move_pin)
    if arguments.bypass:
        order, chain, position = arguments.bypass
        text = bypass(text, order, int(chain), int(position))
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
