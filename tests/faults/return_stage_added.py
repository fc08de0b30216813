#!/usr/bin/env python3
"""Three extra registers between one macro's read data and its capture register."""

import re

import fault

MACRO = r"south\[8\].u_pair.u_east.u_macro"
BIT = "rd_out[17]"
STAGES = 3


def damage(text):
    nets_start = text.index("\nNETS ")
    pin = f"( {MACRO} {BIT} )"
    at = text.find(pin, nets_start)
    if at < 0:
        raise SystemExit(f"fault: {MACRO} {BIT} drives no net")
    names = [f"fault_return_stage_{stage}" for stage in range(STAGES)]
    text = text[:at] + f"( {names[-1]} QN )" + text[at + len(pin):]

    # new flops at the macro's corner
    text = fault.add_components(text, MACRO, "SDFHx1_ASAP7_75t_L", names)

    # macro pin to the first flop, flop to flop, and every flop on the clock port's net
    nets = [f"\n    - fault_return_in ( {MACRO} {BIT} ) ( {names[0]} D ) + USE SIGNAL ;"]
    for before, after in zip(names, names[1:]):
        nets.append(f"\n    - {before}_QN ( {before} QN ) ( {after} D ) + USE SIGNAL ;")
    text = fault.add_nets(text, nets)
    clock = re.compile(r"^(\s*- clk \( PIN clk \))", re.M).search(text, text.index("\nNETS "))
    if not clock:
        raise SystemExit("fault: no net clk on the clock port")
    clocks = "".join(f" ( {name} CLK )" for name in names)
    return text[:clock.end()] + clocks + text[clock.end():]


fault.main("return_stage_added", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/bank_groups.tcl"],
           {"DEF": "{file}"},
           "way 1 group 3 takes 11 cycles")
