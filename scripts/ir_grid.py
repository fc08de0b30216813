"""Readers of the IR check's files, the routed DEF's supply grid and the LEF"""
import bisect
import collections
import os
import re

# Sheet resistance (ohm per square) and cut resistance (ohm) of sign-off's IR check
SHEET = {'M1': 1.268, 'M2': 0.832, 'M3': 0.654, 'M4': 0.487, 'M5': 0.463, 'M6': 0.38, 'M7': 0.401,
         'M8': 0.401, 'M9': 0.401}
CUT = {'V1': 17.2, 'V2': 17.2, 'V3': 17.2, 'V4': 11.8, 'V5': 11.8, 'V6': 8.2, 'V7': 8.2, 'V8': 6.3}
VOLTAGE_HEADER = ['instance', 'terminal', 'layer', 'x', 'y', 'voltage']
CURRENT_HEADER = ['node0 layer', 'node0 x', 'node0 y', 'node1 layer', 'node1 x', 'node1 y',
                  'current']


class InputError(Exception):
    pass


def level(layer):
    return int(layer[1:])


def cut_between(lower, upper):
    return 'V%d' % level(lower)


# CSV files of the IR check

def read_lines(path):
    if not os.path.isfile(path):
        raise InputError('missing file %s' % path)
    with open(path, 'rb') as handle:
        data = handle.read()
    if not data.strip():
        raise InputError('empty file %s' % path)
    if not data.endswith(b'\n'):
        raise InputError('%s is truncated: its last line has no newline' % path)
    try:
        text = data.decode()
    except UnicodeDecodeError as error:
        raise InputError('%s is not text: %s' % (path, error))
    return text.split('\n')[:-1]


def header_names(line):
    # The check writes "X location"; a bare "X" is taken too.
    names = line.rstrip('\r').split(',')
    return [re.sub(r' location$', '', name.strip().lower()) for name in names]


def check_header(path, line, expected):
    names = header_names(line)
    if names != expected:
        raise InputError("%s has the header '%s', not the columns %s"
                         % (path, line.strip(), ','.join(expected)))


def rows_of(path, lines, width):
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip('\r').split(',')
        if len(fields) != width:
            where = 'its last line' if number == len(lines) else 'line %d' % number
            raise InputError('%s is truncated or damaged: %s has %d fields, the header %d'
                             % (path, where, len(fields), width))
        yield number, fields


def to_nm(text):
    return int(round(float(text) * 1000))


def read_voltages(path):
    """(instance, layer, x nm, y nm, volts) per pin"""
    lines = read_lines(path)
    check_header(path, lines[0], VOLTAGE_HEADER)
    pins = []
    for number, fields in rows_of(path, lines, 6):
        try:
            pins.append((fields[0], fields[2], to_nm(fields[3]), to_nm(fields[4]),
                         float(fields[5])))
        except ValueError:
            raise InputError('%s line %d does not parse: %s'
                             % (path, number, lines[number - 1].strip()))
    if not pins:
        raise InputError('%s has no rows' % path)
    return pins


def read_currents(path):
    """((layer, x, y), (layer, x, y), amperes) per segment or via, in nm"""
    lines = read_lines(path)
    check_header(path, lines[0], CURRENT_HEADER)
    segments = []
    for number, fields in rows_of(path, lines, 7):
        try:
            first = (fields[0], to_nm(fields[1]), to_nm(fields[2]))
            second = (fields[3], to_nm(fields[4]), to_nm(fields[5]))
            amperes = abs(float(fields[6]))
        except ValueError:
            raise InputError('%s line %d does not parse: %s'
                             % (path, number, lines[number - 1].strip()))
        if first[0] not in SHEET or second[0] not in SHEET:
            raise InputError('%s line %d names a layer outside M1 to M9: %s'
                             % (path, number, lines[number - 1].strip()))
        segments.append((first, second, amperes))
    if not segments:
        raise InputError('%s has no rows' % path)
    return segments


def read_power(path):
    """Total power in watts per instance, from power/instances.tsv"""
    lines = read_lines(path)
    names = lines[0].rstrip('\r').split('\t')
    if 'instance' not in names or 'total_w' not in names:
        raise InputError('%s has no instance and total_w columns in its header' % path)
    name_column, power_column = names.index('instance'), names.index('total_w')
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip('\r').split('\t')
        if len(fields) != len(names):
            raise InputError('%s is truncated or damaged: line %d has %d fields, the header %d'
                             % (path, number, len(fields), len(names)))
        try:
            power[fields[name_column]] = float(fields[power_column])
        except ValueError:
            raise InputError('%s line %d does not parse: %s' % (path, number, line.strip()))
    if not power:
        raise InputError('%s has no rows' % path)
    return power


# LEF: cut classes, layer widths and macro supply pins

class Lef:
    def __init__(self):
        self.cut_classes = collections.defaultdict(list)  # cut layer: (short, long, cuts) in nm
        self.widths = {}
        self.macros = {}  # master: (width, height, {net: [(layer, x0, y0, x1, y1)]})

    def read(self, path):
        if not os.path.isfile(path):
            raise InputError('missing file %s' % path)
        layer = macro = pin = port_layer = None
        size = (0, 0)
        pins = {}
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'LAYER' and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == 'CUTCLASS' and layer:
                found = re.search(r'WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?', line)
                if found:
                    sides = sorted((to_nm(found.group(1)), to_nm(found.group(2))))
                    self.cut_classes[layer].append((sides[0], sides[1], int(found.group(3) or 1)))
            elif words[0] == 'WIDTH' and layer and macro is None and len(words) >= 2:
                self.widths.setdefault(layer, to_nm(words[1]))
            elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == 'MACRO':
                macro, pins = words[1], {}
            elif words[0] == 'SIZE' and macro:
                size = (to_nm(words[1]), to_nm(words[3]))
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'LAYER' and pin:
                port_layer = words[1]
            elif words[0] == 'RECT' and pin in ('VDD', 'VSS') and port_layer:
                x0, y0, x1, y1 = (to_nm(value) for value in words[1:5])
                pins.setdefault(pin, []).append((port_layer, x0, y0, x1, y1))
            elif words[0] == 'END' and len(words) == 2 and macro:
                if words[1] == pin:
                    pin = port_layer = None
                elif words[1] == macro:
                    self.macros[macro] = (size[0], size[1], pins)
                    macro = None

    def cuts(self, layer, width, height):
        short, long = sorted((width, height))
        for class_short, class_long, cuts in self.cut_classes.get(layer, []):
            if abs(class_short - short) <= 1 and abs(class_long - long) <= 1:
                return cuts
        return 1


# DEF: components, supply wires and vias

def place(orient, width, height, x0, y0, x1, y1):
    """A rectangle of a master in the placed instance's frame, relative to its origin"""
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == 'N':
            corners.append((x, y))
        elif orient == 'S':
            corners.append((width - x, height - y))
        elif orient == 'FN':
            corners.append((width - x, y))
        elif orient == 'FS':
            corners.append((x, height - y))
        elif orient == 'W':
            corners.append((height - y, x))
        elif orient == 'E':
            corners.append((y, width - x))
        elif orient == 'FW':
            corners.append((y, x))
        else:
            corners.append((height - y, width - x))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


class Def:
    def __init__(self, path, nets=('VDD', 'VSS')):
        if not os.path.isfile(path):
            raise InputError('missing file %s' % path)
        self.path = path
        self.die = None
        self.masters = {}
        self.placements = {}
        self.via_defs = {}  # name: (lower, cut layer, upper, [cut rects relative to origin])
        self.wires = {net: [] for net in nets}  # (layer, x0, y0, x1, y1, shape)
        self.vias = {net: [] for net in nets}  # (name, x, y)
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'DIEAREA':
                    numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ('VIAS', 'COMPONENTS', 'SPECIALNETS') and section is None:
                    section = words[0]
                elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                    if statement:
                        self.statement(section, statement)
                    section, statement = None, []
                elif section:
                    if words[0] == '-' and statement:
                        self.statement(section, statement)
                        statement = []
                    statement.extend(words)
                    if section != 'SPECIALNETS' and words[-1] == ';':
                        self.statement(section, statement)
                        statement = []
        if self.die is None:
            raise InputError('%s has no DIEAREA' % path)
        for net in nets:
            if not self.wires[net]:
                raise InputError('%s has no special wires of %s' % (path, net))

    def statement(self, section, words):
        if not words or words[0] != '-':
            return
        if section == 'COMPONENTS':
            self.masters[words[1]] = words[2]
            for index, word in enumerate(words):
                if word in ('PLACED', 'FIXED'):
                    self.placements[words[1]] = (int(words[index + 2]), int(words[index + 3]),
                                                 words[index + 5])
        elif section == 'VIAS':
            self.via_definition(words)
        elif section == 'SPECIALNETS' and words[1] in self.wires:
            self.special_net(words[1], words[2:])

    def via_definition(self, words):
        name = words[1]
        text = ' '.join(words)
        found = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
        if found:
            lower, cut, upper = found.groups()
            cut_x, cut_y = numbers(r'CUTSIZE (\d+) (\d+)', text)
            space_x, space_y = numbers(r'CUTSPACING (\d+) (\d+)', text)
            rows, columns = numbers(r'ROWCOL (\d+) (\d+)', text)
            origin = re.search(r'ORIGIN (-?\d+) (-?\d+)', text)
            origin_x, origin_y = (int(value) for value in origin.groups()) if origin else (0, 0)
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x0 = origin_x - span_x // 2 + column * (cut_x + space_x)
                    y0 = origin_y - span_y // 2 + row * (cut_y + space_y)
                    cuts.append((x0, y0, x0 + cut_x, y0 + cut_y))
            self.via_defs[name] = (lower, cut, upper, cuts)
            return
        rects = re.findall(r'RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
        layers = sorted({layer for layer, *_ in rects if layer.startswith('M')}, key=level)
        cut_layers = [layer for layer, *_ in rects if layer.startswith('V')]
        if len(layers) == 2 and cut_layers:
            cuts = [tuple(int(value) for value in rect[1:]) for rect in rects
                    if rect[0].startswith('V')]
            self.via_defs[name] = (layers[0], cut_layers[0], layers[1], cuts)

    def special_net(self, net, words):
        layer = None
        width = 0
        shape = ''
        points = []

        def flush():
            if layer and len(points) >= 2:
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    half = width // 2
                    if ay == by:
                        rect = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                    else:
                        rect = (ax - half, min(ay, by), ax + half, max(ay, by))
                    self.wires[net].append((layer,) + rect + (shape,))

        index = 0
        while index < len(words) and words[index] not in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
            index += 1
        while index < len(words):
            word = words[index]
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD'):
                flush()
                points = []
                layer, width = words[index + 1], int(words[index + 2])
                index += 3
                continue
            if word == '+' and index + 1 < len(words) and words[index + 1] == 'SHAPE':
                shape = words[index + 2]
                index += 3
                continue
            if word == '(':
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0, 0)
                point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                points.append(point)
                index += 4 if words[index + 3] == ')' else 5
                continue
            if word in self.via_defs:
                self.vias[net].append((word, points[-1][0], points[-1][1]))
                points = points[:-1]
            index += 1
        flush()

    def followpin_span(self):
        ys = [(wire[2] + wire[4]) // 2 for net in self.wires for wire in self.wires[net]
              if wire[5] == 'FOLLOWPIN']
        if not ys:
            raise InputError('%s has no followpin rails' % self.path)
        return min(ys), max(ys)

    def stripes(self, net, layer):
        """Centre lines of the rail's straps on a layer"""
        found = set()
        for wire in self.wires[net]:
            if wire[0] == layer and wire[5] == 'STRIPE':
                width, height = wire[3] - wire[1], wire[4] - wire[2]
                centre = (wire[1] + wire[3]) // 2 if height > width else (wire[2] + wire[4]) // 2
                found.add((centre, min(width, height)))
        return sorted(found)


def numbers(pattern, text):
    found = re.search(pattern, text)
    if not found:
        raise InputError('a via definition has no %s: %s' % (pattern.split()[0], text))
    return [int(value) for value in found.groups()]


# Spatial index of rectangles, bucketed by BUCKET nm

BUCKET = 5000


class Index:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, rect, item):
        x0, y0, x1, y1 = rect
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets[(bx, by)].append((rect, item))

    def containing(self, x, y, slack=1):
        for rect, item in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            if rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack:
                yield rect, item


def floor_node(nodes, value):
    """Index of the last sorted value not above VALUE, or the first"""
    return max(bisect.bisect_right(nodes, value) - 1, 0)
