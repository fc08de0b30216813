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


def instance_statements(text, wanted):
    """The statements of the instances whose names wanted() accepts, by name."""
    statements = {}
    for statement in re.finditer(r"[^;]*;", text):
        words = statement.group(0).split(None, 2)
        if len(words) == 3 and wanted(plain(words[1])):
            statements[plain(words[1])] = statement
    return statements


def pin_net(statement, name, pin):
    """The net on one pin of an instance statement."""
    net = dict(PIN.findall(statement.group(0))).get(pin)
    if net is None:
        raise SystemExit(f"netlist_copy: {name} has no {pin}")
    return net


def connect_pin(text, statement, name, pin, net):
    """Connect one pin of an instance statement to net instead."""
    edited, count = re.subn(r"(\.%s\s*\()\s*(\\\S+\s|[^(){}\s]+)\s*\)" % pin,
                            lambda found: found.group(1) + net.strip() + " )",
                            statement.group(0), count=1)
    if count != 1:
        raise SystemExit(f"netlist_copy: {name} has no {pin}")
    return text[:statement.start()] + edited + text[statement.end():]


def move_pin(text, prefix, pin, other):
    """Connect one pin of the first instance named prefix... to the net on that pin of other."""
    statements = instance_statements(text, lambda name: name == other or name.startswith(prefix))
    starts = sorted((statement.start(), name) for name, statement in statements.items()
                    if name != other)
    if other not in statements or not starts:
        raise SystemExit(f"netlist_copy: no instance {prefix}... or {other}")
    name = starts[0][1]
    net = pin_net(statements[other], other, pin)
    text = connect_pin(text, statements[name], name, pin, net)
    print(f"netlist_copy: {name} {pin} on {plain(net)}")
    return text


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

    statements = instance_statements(text, lambda name: name in (removed, following))
    if len(statements) != 2:
        raise SystemExit(f"netlist_copy: {removed} or {following} not found")

    scan_input = pin_net(statements[removed], removed, "SI")
    text = connect_pin(text, statements[following], following, "SI", scan_input)
    print(f"netlist_copy: chain {chain} skips {removed}")
    return text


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
