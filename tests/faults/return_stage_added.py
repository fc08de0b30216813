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
    start, end = fault.statement(text, "COMPONENTS", MACRO)
    place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text[start:end])
    flops = "".join(f"\n    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {place.group(1)} {place.group(2)} ) N ;"
                    for name in names)
    text = text[:end] + flops + text[end:]
    text = fault.bump_count(text, "COMPONENTS", STAGES)

    # macro pin to the first flop, flop to flop, and every flop on the clock port's net
    nets = f"\n    - fault_return_in ( {MACRO} {BIT} ) ( {names[0]} D ) + USE SIGNAL ;"
    for before, after in zip(names, names[1:]):
        nets += f"\n    - {before}_QN ( {before} QN ) ( {after} D ) + USE SIGNAL ;"
    header = re.compile(r"^NETS \d+ ;", re.M).search(text)
    text = text[:header.end()] + nets + text[header.end():]
    text = fault.bump_count(text, "NETS", STAGES)
    clock = re.compile(r"^(\s*- clk \( PIN clk \))", re.M).search(text, header.end())
    if not clock:
        raise SystemExit("fault: no net clk on the clock port")
    clocks = "".join(f" ( {name} CLK )" for name in names)
    return text[:clock.end()] + clocks + text[clock.end():]


fault.main("return_stage_added", fault.PLACED_DEF, damage,
           fault.LAYOUT_CHECK + ["scripts/bank_groups.tcl"],
           {"DEF": "{file}"},
           "way 1 group 3 takes 11 cycles")
