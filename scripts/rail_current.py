#!/usr/bin/env python3
"""Largest currents on the M1 and M2 rails of a sign-off IR run, against a bound"""

import argparse
import csv
import os
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def fail(message):
    print("ERROR rail_current: %s" % message)
    sys.exit(2)


def rail_pieces(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty file %s" % path)
    with open(path, newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail("%s is truncated: its last line has no newline" % path)
    rows = csv.reader(text.splitlines())
    if next(rows) != HEADER:
        fail("%s does not have the header of a current file" % path)
    pieces = []
    for number, row in enumerate(rows, 2):
        if len(row) != len(HEADER):
            fail("%s line %d has %d fields" % (path, number, len(row)))
        try:
            current = float(row[6])
            ends = [float(value) for value in (row[1], row[2], row[4], row[5])]
        except ValueError:
            fail("%s line %d does not parse" % (path, number))
        if row[0] == row[3] and row[0] in ("M1", "M2"):
            pieces.append((current, row[0], ends))
    if not pieces:
        fail("%s has no M1 or M2 rail piece" % path)
    return pieces


# Instance locations from the DEF's COMPONENTS, for the cells beside the worst pieces
def components(path):
    if not os.path.isfile(path):
        fail("missing DEF %s" % path)
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if "(" in words:
                    at = words.index("(")
                    cells.append((words[1], words[2], float(words[at + 1]) / 1000, float(words[at + 2]) / 1000))
    if not cells:
        fail("no placed component in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the IR check's folder, with NET.current.csv")
    parser.add_argument("def_file", metavar="def", help="routed DEF")
    parser.add_argument("--bound", type=float, required=True, help="largest rail piece current in uA")
    parser.add_argument("--show", type=int, default=3)
    arguments = parser.parse_args()

    cells = components(arguments.def_file)
    over = 0
    for net in ("VDD", "VSS"):
        pieces = sorted(rail_pieces(os.path.join(arguments.ir, "%s.current.csv" % net)), reverse=True)
        for current, layer, (x0, y0, x1, y1) in pieces[:arguments.show]:
            near = sorted(cells, key=lambda cell: (cell[2] - x0) ** 2 + (cell[3] - y0) ** 2)[:3]
            print("%s %s %.1f uA at (%.2f, %.2f), beside %s" % (
                net, layer, current * 1e6, x0, y0, ", ".join("%s %s" % (name, master) for name, master, _, _ in near)))
        count = sum(1 for current, _, _ in pieces if current * 1e6 > arguments.bound)
        print("%s: %d of %d rail pieces above %.1f uA" % (net, count, len(pieces), arguments.bound))
        over += count
    if over:
        print("FAIL  %d rail pieces carry more than %.1f uA" % (over, arguments.bound))
        sys.exit(1)
    print("PASS  no rail piece carries more than %.1f uA" % arguments.bound)


if __name__ == "__main__":
    main()
