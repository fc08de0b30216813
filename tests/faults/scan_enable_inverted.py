#!/usr/bin/env python3
"""One flop of chain 5 takes scan_en through a single inverter."""

import re

import fault


def damage(text):
    with open(fault.SCAN_ORDER, encoding="utf-8") as handle:
        order = handle.read()
    chain = re.search(r"^chain 5 length (\d+) .*?\n((?:  \S+\n)+)", order, re.M)
    flop = chain.group(2).split()[0]
    start = text.index("\nNETS ")
    pin = re.compile(rf"\( {re.escape(flop)} SE \)")
    match = pin.search(text, start)
    if not match:
        raise SystemExit(f"fault: no net reaches the SE pin of {flop}")
    text = text[:match.start()] + "( fault_scan_inverter A )" + text[match.end():]
    text = fault.add_components(text, flop, "INVx1_ASAP7_75t_L", ["fault_scan_inverter"])
    return fault.add_nets(text, [f"\n    - fault_scan_inverted ( fault_scan_inverter Y ) ( {flop} SE ) ;"])


fault.main("scan_enable_inverted", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/check_floorplan.tcl"],
           {"DEF": "{file}", "SCAN_ORDER": fault.SCAN_ORDER},
           "FAIL  scan_en reaches every SE")
