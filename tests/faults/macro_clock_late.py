#!/usr/bin/env python3
"""Ten buffers between one macro's clock pin and its leaf of the clock tree."""

import os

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
    text = fault.add_components(text, MACRO, "BUFx2_ASAP7_75t_L", names)

    # buffer to buffer, the last one to the macro
    nets = [f"\n    - {before}_Y ( {before} Y ) ( {after} A ) + USE CLOCK ;"
            for before, after in zip(names, names[1:])]
    nets.append(f"\n    - {names[-1]}_Y ( {names[-1]} Y ) {pin} + USE CLOCK ;")
    return fault.add_nets(text, nets)


fault.main("macro_clock_late", ROUTED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/clock_report.tcl"],
           {"DEF": "{file}", "CORNER": "SS"},
           f"{MACRO} is clocked")
