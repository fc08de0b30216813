#!/usr/bin/env python3
"""Ten buffers between one macro's clock pin and its leaf of the clock tree."""

import os
import re

import fault

MACRO = r"north\[7\].u_pair.u_west.u_macro"
BUFFERS = 10
ROUTED_DEF = os.environ.get("ROUTED_DEF", f"{fault.RESULTS}/6_final.def")


def damage(text):
    nets_start = text.index("\nNETS ")
    pin = f"( {MACRO} clk )"
    at = text.find(pin, nets_start)
    if at < 0:
        raise SystemExit(f"fault: {MACRO} clk is on no net")
    names = [f"fault_clock_delay_{index}" for index in range(BUFFERS)]
    text = text[:at] + f"( {names[0]} A )" + text[at + len(pin):]

    # buffers at the macro's corner
    start, end = fault.statement(text, "COMPONENTS", MACRO)
    place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text[start:end])
    cells = "".join(f"\n    - {name} BUFx2_ASAP7_75t_L + PLACED ( {place.group(1)} {place.group(2)} ) N ;"
                    for name in names)
    text = text[:end] + cells + text[end:]
    text = fault.bump_count(text, "COMPONENTS", BUFFERS)

    # buffer to buffer, the last one to the macro
    nets = ""
    for before, after in zip(names, names[1:]):
        nets += f"\n    - {before}_Y ( {before} Y ) ( {after} A ) + USE CLOCK ;"
    nets += f"\n    - {names[-1]}_Y ( {names[-1]} Y ) {pin} + USE CLOCK ;"
    header = re.compile(r"^NETS \d+ ;", re.M).search(text)
    text = text[:header.end()] + nets + text[header.end():]
    return fault.bump_count(text, "NETS", BUFFERS)


fault.main("macro_clock_late", ROUTED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/clock_report.tcl"],
           {"DEF": "{file}", "CORNER": "SS"},
           f"{MACRO} is clocked")
