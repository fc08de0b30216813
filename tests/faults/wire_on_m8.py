#!/usr/bin/env python3
"""A signal net given a wire on M8, beside a legal wire on M4 of another net."""

import re

import fault


def route(text, net, wire):
    start = text.index("\nNETS ")
    match = re.compile(rf"^(\s*- {re.escape(net)} .*?)( ;)$", re.M).search(text, start)
    if not match:
        raise SystemExit(f"fault: no net {net}")
    return text[:match.start(2)] + f"\n      + ROUTED {wire}" + text[match.start(2):]


def damage(text):
    text = route(text, "req_data[6]", "M4 ( 1000 88000 ) ( 9000 * ) VIA45 NEW M5 ( 9000 88000 ) ( * 90000 )")
    return route(text, "req_data[7]", "M7 ( 1000 90000 ) ( 5000 * ) VIA78 NEW M8 ( 5000 90000 ) ( * 95000 )")


fault.main("wire_on_m8", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/check_floorplan.tcl"],
           {"DEF": "{file}", "SCAN_ORDER": fault.SCAN_ORDER},
           "FAIL  no signal wire on M8 or M9")
