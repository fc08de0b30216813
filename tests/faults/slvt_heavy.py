#!/usr/bin/env python3
"""A netlist with 30% of its logic cells moved to SLVT."""

import re

import fault

CELL = re.compile(r"^(\s+)((?!DFF|SDF|ICG|TAPCELL)\w+)_ASAP7_75t_L(\s)", re.M)


def damage(text):
    cells = len(re.findall(r"^\s+\w+_ASAP7_75t_(?:L|SL|R)\s", text, re.M))
    return CELL.sub(r"\1\2_ASAP7_75t_SL\3", text, count=int(0.30 * cells))


fault.main("slvt_heavy", fault.NETLIST, damage,
           ["python3", "scripts/slvt_share.py", "{file}"], {},
           "FAIL  SLVT share")
