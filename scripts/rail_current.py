#!/usr/bin/env python3
"""Largest currents on the M1 and M2 rails of a sign-off IR run, against a bound"""

import argparse
import os
import sys

from ir_grid import Def, InputError, read_currents


def fail(message):
    print("ERROR rail_current: %s" % message)
    sys.exit(2)


def rail_pieces(path):
    pieces = [(amperes, first[0], (first[1], first[2], second[1], second[2]))
              for first, second, amperes in read_currents(path)
              if first[0] == second[0] and first[0] in ("M1", "M2")]
    if not pieces:
        raise InputError("%s has no M1 or M2 rail piece" % path)
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the IR check's folder, with NET.current.csv")
    parser.add_argument("def_file", metavar="def", help="routed DEF")
    parser.add_argument("--bound", type=float, required=True, help="largest rail piece current in uA")
    parser.add_argument("--show", type=int, default=3)
    arguments = parser.parse_args()

    try:
        design = Def(arguments.def_file)
        if not design.placements:
            raise InputError("no placed component in %s" % arguments.def_file)
        rails = {net: sorted(rail_pieces(os.path.join(arguments.ir, "%s.current.csv" % net)), reverse=True)
                 for net in ("VDD", "VSS")}
    except InputError as error:
        fail(error)

    # Locations in nm, as the current files give them
    cells = [(name, design.masters[name], x, y) for name, (x, y, _) in design.placements.items()]
    over = 0
    for net, pieces in rails.items():
        for current, layer, (x0, y0, x1, y1) in pieces[:arguments.show]:
            near = sorted(cells, key=lambda cell: (cell[2] - x0) ** 2 + (cell[3] - y0) ** 2)[:3]
            print("%s %s %.1f uA at (%.2f, %.2f), beside %s" % (
                net, layer, current * 1e6, x0 / 1000, y0 / 1000,
                ", ".join("%s %s" % (name, master) for name, master, _, _ in near)))
        count = sum(1 for current, _, _ in pieces if current * 1e6 > arguments.bound)
        print("%s: %d of %d rail pieces above %.1f uA" % (net, count, len(pieces), arguments.bound))
        over += count
    if over:
        print("FAIL  %d rail pieces carry more than %.1f uA" % (over, arguments.bound))
        sys.exit(1)
    print("PASS  no rail piece carries more than %.1f uA" % arguments.bound)


if __name__ == "__main__":
    main()
