#!/usr/bin/env python3
"""Scan chain 5 cut in its middle, at the SI pin of one flop."""

import re

import fault


def damage(text):
    with open(fault.SCAN_ORDER, encoding="utf-8") as handle:
        order = handle.read()
    chain = re.search(r"^chain 5 length (\d+) .*?\n((?:  \S+\n)+)", order, re.M)
    flops = chain.group(2).split()
    flop = flops[len(flops) // 2]
    start = text.index("\nNETS ")
    pin = re.compile(rf"\( {re.escape(flop)} SI \) ?")
    match = pin.search(text, start)
    if not match:
        raise SystemExit(f"fault: no net reaches the SI pin of {flop}")
    return text[:match.start()] + text[match.end():]


fault.main("chain_cut", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/check_floorplan.tcl"],
           {"DEF": "{file}", "SCAN_ORDER": fault.SCAN_ORDER},
           "FAIL  16 scan chains traced")
