#!/usr/bin/env python3
"""One north macro placed in R0 instead of R180."""

import re

import fault

MACRO = r"north\[3\].u_pair.u_west.u_macro"


def damage(text):
    start, end = fault.statement(text, "COMPONENTS", MACRO)
    line = re.sub(r"(\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) S\b", r"\1 N", text[start:end])
    return text[:start] + line + text[end:]


fault.main("macro_turned", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/check_floorplan.tcl"],
           {"DEF": "{file}", "SCAN_ORDER": fault.SCAN_ORDER},
           "FAIL  macro orientation")
