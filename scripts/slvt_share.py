#!/usr/bin/env python3
"""Share of SLVT cells in a Cedar-EMT netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")

# Fill, decap and tap cells carry no logic and exist only in a layout. Leaving them out gives a
# netlist and its layout the same figure.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class Unreadable(Exception):
    pass


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+\S+\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        masters[match.group(1)] += 1
    if sum(masters.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared}, the section holds {sum(masters.values())}")
    return masters


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam"}


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        cells = Counter()
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in KEYWORDS:
                continue
            instance = re.match(rf"({NAME})\s*(?:#\s*\(.*?\)\s*)?{NAME}\s*(?:\[[^\]]*\]\s*)?\(", statement, re.S)
            if not instance:
                raise Unreadable(f"unparsed statement in module {name}: {statement[:80]}")
            cells[instance.group(1)] += 1
        modules[name] = cells
    if not modules:
        raise Unreadable("no module")

    # Hierarchy, counted down from the one module that nothing instantiates
    used = {child for cells in modules.values() for child in cells if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{len(tops)} top modules: {' '.join(tops[:5])}")

    def flatten(name, depth=0):
        if depth > 64:
            raise Unreadable(f"module {name} instantiates itself")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(cell, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return flatten(tops[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--max", type=float, default=25.0, help="highest share in percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.design, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        if re.search(r"^COMPONENTS\s", text, re.M):
            masters = def_masters(text)
        else:
            masters = verilog_masters(text)
    except (OSError, Unreadable) as error:
        print(f"ERROR slvt_share: {arguments.design}: {error}")
        return 2

    flavours = Counter()
    others = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if not match:
            others[master] += count
        elif not PHYSICAL.match(master):
            flavours[FLAVOURS[match.group(2)]] += count
    cells = sum(flavours.values())
    if cells == 0:
        print(f"ERROR slvt_share: {arguments.design} holds no standard cells")
        return 2

    share = 100.0 * flavours["SLVT"] / cells
    print(f"Design {arguments.design}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour]:
            print(f"  {flavour:5} {flavours[flavour]:8,} cells  {100.0 * flavours[flavour] / cells:5.1f}%")
    for master, count in sorted(others.items()):
        print(f"  not counted: {count} x {master}")
    verdict = "PASS" if share <= arguments.max else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% of {cells:,} standard cells, at most {arguments.max:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
