#!/usr/bin/env python3
"""One request pin moved from the west edge to the east edge."""

import re

import fault

PIN = "req_data[7]"


def damage(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    west, east = int(die.group(1)), int(die.group(3))
    start, end = fault.statement(text, "PINS", PIN)

    def mirror(match):
        return f"{match.group(1)} ( {east - (int(match.group(2)) - west)} {match.group(3)} )"

    pin = re.sub(r"(\+ (?:FIXED|PLACED)) \( (-?\d+) (-?\d+) \)", mirror, text[start:end])
    return text[:start] + pin + text[end:]


fault.main("pin_on_east_edge", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/check_floorplan.tcl"],
           {"DEF": "{file}", "SCAN_ORDER": fault.SCAN_ORDER},
           "FAIL  req_* on the west edge")
