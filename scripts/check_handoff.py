#!/usr/bin/env python3
"""Checks the hand-off views of Cedar-EMT against the netlist and the routed DEF."""

import csv
import re
import sys
from pathlib import Path

DESIGN = "cedar_emt"
CORNERS = ("SS", "TT", "FF")
EDGES = ("west", "north", "east", "south")


class Unreadable(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Netlist
def netlist_ports(path):
    ports = {}
    declared = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;")
    with open(path) as netlist:
        header = ""
        for line in netlist:
            header += line
            if ";" in line:
                break
        match = re.search(rf"\bmodule\s+{DESIGN}\s*\(([^)]*)\)\s*;", header)
        if not match:
            raise Unreadable(f"{path}: no module {DESIGN} header")
        names = [name.strip() for name in match.group(1).split(",") if name.strip()]
        seen = set()
        for line in netlist:
            if not line.strip():
                continue
            found = declared.match(line)
            if not found:
                break
            direction, msb, lsb, name = found.groups()
            msb, lsb = (None, None) if msb is None else (int(msb), int(lsb))
            for bit in bits(name, msb, lsb):
                ports[bit] = direction
            seen.add(name)
    missing = [name for name in names if name not in seen]
    if missing:
        raise Unreadable(f"{path}: ports without a declaration: {', '.join(missing)}")
    return ports


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


def point(tokens, position, previous, where):
    """A point ( x y [ext] ), where * repeats the previous coordinate, and the position after it."""
    try:
        end = tokens.index(")", position, position + 5)
    except ValueError:
        end = None
    if end is None or tokens[position] != "(":
        raise Unreadable(f"{where}: no point at {' '.join(tokens[position:position + 4])}")
    values = tokens[position + 1:end]
    if len(values) not in (2, 3) or ("*" in values[:2] and previous is None):
        raise Unreadable(f"{where}: can't read the point {' '.join(tokens[position:end + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y, int(values[2]) if len(values) == 3 else 0), end + 1


def via_shapes(tokens, where):
    """Layer boxes of a via from the VIAS section, around the via's origin."""
    shapes = []
    fields = {}
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            raise Unreadable(f"{where}: unexpected {tokens[position]}")
        key = tokens[position + 1]
        if key == "RECT":
            layer = tokens[position + 2]
            (x0, y0, _), position = point(tokens, position + 3, None, where)
            (x1, y1, _), position = point(tokens, position, None, where)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        fields[key] = tokens[position + 2:end]
        position = end
    if not fields:
        return shapes
    known = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN")
    if "VIARULE" not in fields or any(key not in known for key in fields):
        raise Unreadable(f"{where}: via with {', '.join(sorted(fields))}")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    bottom, cut, top = fields["LAYERS"]
    enclosure = [int(value) for value in fields["ENCLOSURE"]]
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offset = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, *enclosure[:2], *offset[:2]), (cut, 0, 0, 0, 0),
                                                    (top, *enclosure[2:], *offset[2:])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y))
    return shapes


def wiring(tokens, position, vias, shapes, where):
    """Wires and vias of one ROUTED, FIXED, COVER or SHIELD part of a special net, up to its end."""
    while True:
        layer, width = tokens[position], int(tokens[position + 1])
        position += 2
        while tokens[position:position + 1] == ["+"] and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
            position += 3
        previous = None
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                current, position = point(tokens, position, previous, where)
                if previous is not None:
                    (x0, y0, extend0), (x1, y1, extend1) = sorted((previous, current))
                    if x0 == x1:
                        shapes.append((layer, x0 - width / 2, y0 - extend0, x0 + width / 2, y1 + extend1))
                    elif y0 == y1:
                        shapes.append((layer, x0 - extend0, y0 - width / 2, x1 + extend1, y0 + width / 2))
                    else:
                        raise Unreadable(f"{where}: diagonal wire on {layer}")
                previous = current
            elif word == "MASK":
                position += 2
            elif word in vias and previous is not None:
                if tokens[position + 1:position + 2] and tokens[position + 1] in ORIENTATIONS:
                    raise Unreadable(f"{where}: turned via {word}")
                shapes += [(via_layer, previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)
                           for via_layer, x0, y0, x1, y1 in vias[word]]
                position += 1
            else:
                raise Unreadable(f"{where}: unexpected {word} in the wiring on {layer}")
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


def special_net(tokens, vias, where):
    shapes = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            position += 1
            continue
        key = tokens[position + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            position = wiring(tokens, position + 2, vias, shapes, where)
        elif key == "SHIELD":
            position = wiring(tokens, position + 3, vias, shapes, where)
        elif key in ("RECT", "POLYGON"):
            layer = tokens[position + 2]
            position += 3
            if tokens[position:position + 2] == ["+", "MASK"]:
                position += 3
            points = []
            while tokens[position:position + 1] == ["("]:
                found, position = point(tokens, position, points[-1] if points else None, where)
                points.append(found)
            if len(points) < 2:
                raise Unreadable(f"{where}: {key} on {layer} with {len(points)} points")
            shapes.append((layer, min(x for x, _, _ in points), min(y for _, y, _ in points),
                           max(x for x, _, _ in points), max(y for _, y, _ in points)))
        elif key == "VIA":
            raise Unreadable(f"{where}: VIA statement in a special net")
        else:
            position += 2
    return shapes


def pin_shapes(tokens, where):
    """Pin shapes in die coordinates, port by port."""
    shapes = []
    pending = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            position += 1
            continue
        key = tokens[position + 1]
        if key in ("LAYER", "POLYGON"):
            layer = tokens[position + 2]
            position += 3
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            points = []
            while tokens[position:position + 1] == ["("]:
                found, position = point(tokens, position, None, where)
                points.append(found[:2])
            if len(points) < 2 or (key == "LAYER" and len(points) != 2):
                raise Unreadable(f"{where}: {key} on {layer} with {len(points)} points")
            pending.append((layer, points))
        elif key in ("PLACED", "FIXED", "COVER"):
            (x, y, _), position = point(tokens, position + 2, None, where)
            turn = ORIENTATIONS.get(tokens[position]) if position < len(tokens) else None
            if turn is None:
                raise Unreadable(f"{where}: pin placement without an orientation")
            for layer, points in pending:
                moved = [turn(*corner) for corner in points]
                shapes.append((layer, min(a for a, _ in moved) + x, min(b for _, b in moved) + y,
                               max(a for a, _ in moved) + x, max(b for _, b in moved) + y))
            pending = []
            position += 1
        elif key == "VIA":
            raise Unreadable(f"{where}: via in a pin")
        elif key == "PORT":
            if pending:
                raise Unreadable(f"{where}: pin port without a placement")
            position += 2
        else:
            position += 2
    if pending:
        raise Unreadable(f"{where}: pin shapes without a placement")
    return shapes


def read_def(path):
    """Die size in microns, the count of pin and special-net shapes, and those of them outside the die."""
    units = die = None
    vias = {}
    sections = set()
    section = None
    statement = []
    count = 0
    outside = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path} line {number}"
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                                     line)
                    if not found:
                        raise Unreadable(f"{where}: can't read the DIEAREA")
                    die = tuple(int(value) for value in found.groups())
                elif words[0] in ("VIAS", "PINS", "SPECIALNETS"):
                    if die is None or units is None:
                        raise Unreadable(f"{where}: {words[0]} before UNITS and DIEAREA")
                    section = words[0]
                    sections.add(section)
                elif words[0] == "NETS" and "SPECIALNETS" in sections:
                    break
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unreadable(f"{where}: {section} ends inside a statement")
                section = None
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if statement[:1] != ["-"] or len(statement) < 2:
                    raise Unreadable(f"{where}: can't read the {section} statement {' '.join(statement[:4])}")
                if section == "VIAS":
                    vias[statement[1]] = via_shapes(statement, where)
                else:
                    owner = f"{'pin' if section == 'PINS' else 'special net'} {statement[1]}"
                    found = pin_shapes(statement, where) if section == "PINS" else special_net(statement, vias, where)
                    count += len(found)
                    outside += [(owner, *shape) for shape in found
                                if shape[1] < die[0] or shape[2] < die[1] or shape[3] > die[2] or shape[4] > die[3]]
                statement = []
    if die is None or units is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if section is not None or "PINS" not in sections or "SPECIALNETS" not in sections:
        raise Unreadable(f"{path}: no complete PINS and SPECIALNETS sections")
    outside = [(owner, layer, *(value / units for value in corners)) for owner, layer, *corners in outside]
    return ((die[2] - die[0]) / units, (die[3] - die[1]) / units), count, outside


# LEF
def read_lef(path):
    macro = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            where = f"{path} line {number}"
            if macro is None:
                if key == "MACRO":
                    if words[1] != DESIGN:
                        raise Unreadable(f"{where}: macro {words[1]}, not {DESIGN}")
                    macro = {"size": None, "origin": (0.0, 0.0)}
                elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    raise Unreadable(f"{where}: unexpected {key}")
                continue
            if pin is not None:
                if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pins[pin["name"]] = pin
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None:
                        raise Unreadable(f"{where}: RECT before LAYER")
                    pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
                elif key in ("PORT", "END", "SHAPE") or key.startswith("ANTENNA"):
                    pass
                else:
                    raise Unreadable(f"{where}: unexpected {key} in pin {pin['name']}")
                continue
            if in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None:
                        raise Unreadable(f"{where}: RECT before LAYER")
                    obstructions.append((layer, *(float(value) for value in words[1:5])))
                else:
                    raise Unreadable(f"{where}: unexpected {key} in OBS")
                continue
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                pass
            elif key == "END" and words[1:] == [DESIGN]:
                break
            else:
                raise Unreadable(f"{where}: unexpected {key}")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO {DESIGN} with a SIZE")
    return macro["size"], macro["origin"], pins, obstructions


# Liberty
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise Unreadable(f"{path}: can't read {text[position:position + 40]!r}")
        if not found.group().isspace():
            tokens.append(found.group())
        position = found.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def closing(tokens, token, position, path):
    try:
        return tokens.index(token, position)
    except ValueError:
        raise Unreadable(f"{path}: cut short, no {token!r} after {tokens[position]!r}") from None


def parse_group(tokens, position, path):
    """Statements up to the closing brace, as (name, arguments, body) with body None for attributes."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = closing(tokens, ";", position, path)
            statements.append((name, [unquote(token) for token in tokens[position + 2:end]], None))
            position = end + 1
        elif following == "(":
            end = closing(tokens, ")", position, path)
            arguments = [unquote(token) for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                body, position = parse_group(tokens, end + 2, path)
                if position >= len(tokens):
                    raise Unreadable(f"{path}: group {name} is not closed")
                statements.append((name, arguments, body))
                position += 1
            elif end + 1 < len(tokens) and tokens[end + 1] == ";":
                statements.append((name, arguments, None))
                position = end + 2
            else:
                raise Unreadable(f"{path}: {name}(...) is followed by {tokens[end + 1:end + 2]}")
        else:
            raise Unreadable(f"{path}: can't read the statement at {name!r} {following!r}")
    return statements, position


def groups(statements, kind):
    return [(arguments, body) for name, arguments, body in statements if name == kind and body is not None]


def attribute(body, key):
    for name, arguments, inner in body:
        if name == key and inner is None:
            return " ".join(arguments)
    return None


def table(body):
    for name, arguments, inner in body:
        if name == "values" and inner is None:
            return [float(value) for row in arguments for value in row.split(",")]
    return []


def read_liberty(path):
    tokens = liberty_tokens(path)
    if tokens[:1] != ["library"]:
        raise Unreadable(f"{path}: no library group")
    statements, position = parse_group(tokens, 0, path)
    if position != len(tokens) or len(statements) != 1:
        raise Unreadable(f"{path}: text after the library group")
    library = statements[0][2]
    cells = [body for arguments, body in groups(library, "cell") if arguments == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no single cell {DESIGN}")
    cell = cells[0]
    pins = {}
    for arguments, body in groups(cell, "pin"):
        pins[arguments[0]] = body
    for _, bus in groups(cell, "bus"):
        for arguments, body in groups(bus, "pin"):
            pins[arguments[0]] = body
    return library, cell, pins


def arcs(pin, kind, related="clk"):
    """First table points of the pin's arcs of one timing type, by early or late group."""
    found = []
    for _, body in groups(pin, "timing"):
        if attribute(body, "timing_type") != kind or attribute(body, "related_pin") not in (related, None):
            continue
        group = "early" if attribute(body, "sdf_cond") is not None else "late"
        for name, _, inner in body:
            if inner is not None and name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values = table(inner)
                if not values:
                    raise Unreadable(f"{kind} arc without values")
                found.append((group, name, values[0]))
    return found


def clock_tree(cell_pins):
    delays = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        points = [value for _, _, value in arcs(cell_pins["clk"], kind, related=None)]
        if not points:
            raise Unreadable(f"clk has no {kind}")
        delays[kind] = points
    return min(delays["min_clock_tree_path"]), max(delays["max_clock_tree_path"])


def compare(what, found, expected, failures):
    if found == expected:
        return
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    text = []
    if missing:
        text.append(f"missing {', '.join(missing[:8])}" + (" ..." if len(missing) > 8 else ""))
    if extra:
        text.append(f"not in the netlist {', '.join(extra[:8])}" + (" ..." if len(extra) > 8 else ""))
    if turned:
        text.append(f"other direction {', '.join(turned[:8])}")
    failures.append(f"{what} pins differ from the netlist: {'; '.join(text)}")


def same_views(views, reference, failures):
    """An ECO keeps the outline and the pins, so its abstract and pin order equal the start's."""
    for name in (f"{DESIGN}.lef", "pin_order.csv"):
        ours = [line for line in (views / name).read_text().splitlines() if not line.startswith("#")]
        theirs = [line for line in (reference / name).read_text().splitlines() if not line.startswith("#")]
        if not theirs:
            raise Unreadable(f"{reference / name} is empty")
        if ours == theirs:
            print(f"handoff-check: {name} equals that of {reference}")
            continue
        first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        failures.append(f"{name} differs from that of {reference}, first at line {first + 1}")


def main():
    arguments = sys.argv[1:]
    reference = None
    if len(arguments) == 4 and arguments[2] == "--same-as":
        reference = Path(arguments[3])
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit("usage: check_handoff.py VIEWS_FOLDER ROUTED_DEF [--same-as START_VIEWS_FOLDER]")
    views, routed = Path(arguments[0]), Path(arguments[1])
    failures = []

    # Every view present
    names = [f"{DESIGN}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef", ".sdc")]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS] + ["pin_order.csv"]
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
    if failures:
        return failures
    with open(views / f"{DESIGN}.gds", "rb") as gds:
        if gds.read(4) != b"\x00\x06\x00\x02":
            failures.append(f"{DESIGN}.gds does not start with a GDSII header")
    with open(views / f"{DESIGN}.spef") as spef:
        head = spef.read(4096)
    if not head.lstrip().startswith("*SPEF") or f'*DESIGN "{DESIGN}"' not in head:
        failures.append(f"{DESIGN}.spef has no SPEF header for {DESIGN}")
    if "create_clock" not in (views / f"{DESIGN}.sdc").read_text():
        failures.append(f"{DESIGN}.sdc creates no clock")

    ports = netlist_ports(views / f"{DESIGN}.v")
    print(f"handoff-check: netlist has {len(ports)} signal ports")

    # Abstract
    (width, height), def_count, def_outside = read_def(routed)
    size, origin, lef_pins, obstructions = read_lef(views / f"{DESIGN}.lef")
    print(f"handoff-check: LEF SIZE {size[0]:g} BY {size[1]:g}, DEF die {width:g} by {height:g} um")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        failures.append(f"LEF SIZE {size[0]:g} BY {size[1]:g} differs from the die {width:g} by {height:g}")
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare("LEF", signals, ports, failures)
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"LEF has no {use.lower()} pin {name}")
        elif not pin["shapes"] or {shape[0] for shape in pin["shapes"]} != {"M9"}:
            failures.append(f"LEF pin {name} is not on M9 alone")
        else:
            print(f"handoff-check: {name} has {len(pin['shapes'])} shapes on M9")
    if not obstructions:
        failures.append("LEF has no obstructions")
    if reference is not None:
        same_views(views, reference, failures)

    # Every shape inside the outline
    def beyond(shape):
        _, x0, y0, x1, y1 = shape
        return (x0 + origin[0] < -0.0005 or y0 + origin[1] < -0.0005
                or x1 + origin[0] > size[0] + 0.0005 or y1 + origin[1] > size[1] + 0.0005)

    def outside(what, owners, where):
        names = list(owners)
        owner, layer, x0, y0, x1, y1 = owners[names[0]][0]
        failures.append(f"{what} {', '.join(names[:8])}{' ...' if len(names) > 8 else ''} reach outside the {where},"
                        f" first {owner + ' ' if owner else ''}on {layer} at ({x0:g} {y0:g}) ({x1:g} {y1:g})")

    lef_outside = {}
    for name, pin in sorted(lef_pins.items()):
        for shape in pin["shapes"]:
            if beyond(shape):
                lef_outside.setdefault(name, []).append((name, *shape))
    if lef_outside:
        outside("LEF pins", lef_outside, "outline")
    obstructions_outside = {}
    for shape in obstructions:
        if beyond(shape):
            obstructions_outside.setdefault(shape[0], []).append(("", *shape))
    if obstructions_outside:
        outside("LEF obstructions on", obstructions_outside, "outline")
    def_owners = {}
    for shape in def_outside:
        def_owners.setdefault(shape[0], []).append(shape)
    if def_owners:
        outside("DEF shapes of", def_owners, "die")
    lef_count = sum(len(pin["shapes"]) for pin in lef_pins.values()) + len(obstructions)
    lef_out = sum(len(shapes) for shapes in [*lef_outside.values(), *obstructions_outside.values()])
    print(f"handoff-check: {lef_count - lef_out} of {lef_count} LEF pin shapes and obstructions inside the outline,"
          f" {def_count - len(def_outside)} of {def_count} DEF pin and special net shapes inside the die")

    # Pin order, against the abstract
    with open(views / "pin_order.csv", newline="") as listing:
        rows = list(csv.reader(listing))
    if not rows or rows[0] != ["port", "edge", "layer", "x_um", "y_um"]:
        failures.append("pin_order.csv has no header line")
    else:
        order = {}
        previous = None
        for row in rows[1:]:
            if len(row) != 5 or row[1] not in EDGES:
                raise Unreadable(f"pin_order.csv: can't read {row}")
            name, edge, layer, x, y = row[0], row[1], row[2], float(row[3]), float(row[4])
            along = y if edge in ("west", "east") else x
            if previous and previous[0] == edge and along < previous[1]:
                failures.append(f"pin_order.csv: {name} is out of order along the {edge} edge")
            if previous and previous[0] != edge and edge in order.values():
                failures.append(f"pin_order.csv: the {edge} edge is split")
            previous = (edge, along)
            if name in order:
                failures.append(f"pin_order.csv: {name} is listed twice")
            order[name] = edge
            shapes = lef_pins.get(name, {}).get("shapes", [])
            if not any(shape[0] == layer and abs((shape[1] + shape[3]) / 2 - x) < 0.0006
                       and abs((shape[2] + shape[4]) / 2 - y) < 0.0006 for shape in shapes):
                failures.append(f"pin_order.csv: {name} at ({x}, {y}) on {layer} is not a pin of the LEF")
        compare("pin_order.csv", {name: ports.get(name) for name in order}, ports, failures)
        print(f"handoff-check: pin order lists {len(order)} ports on "
              + ", ".join(f"{edge} {list(order.values()).count(edge)}" for edge in EDGES))

    # Timing models
    figures = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        library, cell, pins = read_liberty(path)
        compare(f"{path.name}", {name: attribute(body, "direction") for name, body in pins.items()}, ports, failures)
        outputs = [name for name in ports if name.startswith("res_data[")]
        inputs = [name for name in ports if name.startswith("req_data[")]
        clock_to_output = {}
        for name in outputs:
            points = arcs(pins[name], "rising_edge") if name in pins else []
            if not points:
                raise Unreadable(f"{path.name}: {name} has no clock-to-output arc from clk")
            clock_to_output[name] = {(group, kind): value for group, kind, value in points}
        setups = [value for name in inputs if name in pins for _, _, value in arcs(pins[name], "setup_rising")]
        holds = [value for name in inputs if name in pins for _, _, value in arcs(pins[name], "hold_rising")]
        if len(setups) < len(inputs) or len(holds) < len(inputs):
            raise Unreadable(f"{path.name}: req_data lacks setup or hold arcs")
        early = [value for arcs_of_bit in clock_to_output.values() for (group, _), value in arcs_of_bit.items() if group == "early"]
        late = [value for arcs_of_bit in clock_to_output.values() for (group, _), value in arcs_of_bit.items() if group == "late"]
        figures[corner] = {
            "arcs": clock_to_output,
            "line": (min(early or late), max(late or early), max(setups), max(holds), *clock_tree(pins)),
            "voltage": attribute(library, "nom_voltage"),
        }

    print("handoff-check: first table points in ps (clock slew 0, least load)")
    print(f"  {'corner':6} {'volts':>5} {'res_data clk-to-out':>21} {'req_data setup':>14} {'req_data hold':>13} {'clock tree':>15}")
    for corner in CORNERS:
        fastest, slowest, setup, hold, tree_min, tree_max = figures[corner]["line"]
        print(f"  {corner:6} {figures[corner]['voltage']:>5} {fastest:>10.1f} to {slowest:>6.1f} {setup:>14.1f} {hold:>13.1f}"
              f" {tree_min:>6.1f} to {tree_max:>5.1f}")

    # Fast view faster than the slow one, arc by arc
    slow, fast = figures["SS"]["arcs"], figures["FF"]["arcs"]
    slower = [name for name in slow
              if set(fast[name]) != set(slow[name]) or any(fast[name][key] >= slow[name][key] for key in slow[name])]
    if slower:
        failures.append(f"clock-to-output of {len(slower)} res_data bits is not smaller at FF than at SS"
                        f" (first {slower[0]}: {sorted(fast[slower[0]].values())} at FF against"
                        f" {sorted(slow[slower[0]].values())} at SS)")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        failures = [f"can't check: {error}"]
    for failure in failures:
        print(f"handoff-check: {failure}")
    print("handoff-check: FAIL" if failures else "handoff-check: PASS")
    sys.exit(1 if failures else 0)
