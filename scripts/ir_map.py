#!/usr/bin/env python3
"""Static IR drop of a sign-off run: picture, worst points and the split of the worst path"""
import argparse
import collections
import heapq
import math
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_grid import (CUT, SHEET, Def, Index, InputError, Lef, cut_between, floor_node, level, place,
                     read_currents, read_power, read_voltages)

RAILS = ('VDD', 'VSS')
SCALE_TOP = 21.0
MARK = 16.8
PARTS = [('M1/M2 rails', ('M1', 'V1', 'M2')),
         ('via stack M2 to M5', ('V2', 'M3', 'V3', 'M4', 'V4')),
         ('M5 straps', ('M5',)), ('V5 vias', ('V5',)), ('M6 straps', ('M6',)), ('V6 vias', ('V6',)),
         ('M7 straps', ('M7',)), ('V7 vias', ('V7',)), ('M8 straps', ('M8',)), ('V8 vias', ('V8',)),
         ('M9 straps', ('M9',))]


def um(nm):
    return nm / 1000.0


# Supply shapes of one rail, per layer

def rail_shapes(design, lef, net):
    shapes = collections.defaultdict(Index)
    for layer, x0, y0, x1, y1, _ in design.wires[net]:
        shapes[layer].add((x0, y0, x1, y1), None)
    for instance, (x, y, orient) in design.placements.items():
        master = lef.macros.get(design.masters[instance])
        if not master:
            continue
        width, height, pins = master
        for layer, x0, y0, x1, y1 in pins.get(net, []):
            rx0, ry0, rx1, ry1 = place(orient, width, height, x0, y0, x1, y1)
            shapes[layer].add((x + rx0, y + ry0, x + rx1, y + ry1), None)
    return shapes


def wire_resistance(shapes, lef, layer, a, b, stats):
    """Sheet resistance times length over width. As in the IR check, a segment with any step in x
    runs in x across the shape's height, diagonals included."""
    dx, dy = abs(a[1] - b[1]), abs(a[2] - b[2])
    middle_x, middle_y = (a[1] + b[1]) // 2, (a[2] + b[2]) // 2
    best = None
    for rect, _ in shapes[layer].containing(middle_x, middle_y):
        inside = all(rect[0] - 1 <= x <= rect[2] + 1 and rect[1] - 1 <= y <= rect[3] + 1
                     for x, y in ((a[1], a[2]), (b[1], b[2])))
        if inside:
            width = rect[3] - rect[1] if dx else rect[2] - rect[0]
            if best is None or width < best:
                best = width
    if best is None:
        stats['wires on no shape, at the layer width'] += 1
        best = lef.widths.get(layer, 0)
        if not best:
            return None
    return SHEET[layer] * (dx if dx else dy) / best


# Via arrays: the check ties each cut to the node at or below it (in x, then y) on each layer, so an
# array under several nodes becomes several connections of fewer cuts.

def floor_2d(nodes, columns, x, y):
    column = columns[floor_node(columns, x)]
    ys = nodes[column]
    return (column, ys[floor_node(ys, y)])


def via_splits(design, lef, net, via_segments, top_layer, stats):
    """Resistance of every via connection, by its place in VIA_SEGMENTS"""
    index = collections.defaultdict(Index)
    arrays = []
    for name, x, y in design.vias[net]:
        lower, cut, upper, cuts = design.via_defs[name]
        placed = [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in cuts]
        box = (min(c[0] for c in placed) - 400, min(c[1] for c in placed) - 400,
               max(c[2] for c in placed) + 400, max(c[3] for c in placed) + 400)
        index[(lower, upper)].add(box, len(arrays))
        arrays.append((lower, cut, upper, placed, (x, y)))

    members = collections.defaultdict(list)
    for number, (a, b, amperes) in enumerate(via_segments):
        found = None
        for box, array in index[(a[0], b[0])].containing(a[1], a[2]):
            if box[0] <= b[1] <= box[2] and box[1] <= b[2] <= box[3]:
                x, y = arrays[array][4]
                distance = abs(x - a[1]) + abs(y - a[2]) + abs(x - b[1]) + abs(y - b[2])
                if found is None or distance < found[0]:
                    found = (distance, array)
        if found is None:
            stats['vias on no DEF via, at one cut'] += 1
            members[None].append(number)
        else:
            members[found[1]].append(number)

    resistance = {}
    for array, numbers in members.items():
        if array is None:
            for number in numbers:
                a, b, _ = via_segments[number]
                resistance[number] = CUT[cut_between(a[0], b[0])]
            continue
        lower, cut, upper, placed, _ = arrays[array]
        lower_nodes, upper_nodes = collections.defaultdict(list), collections.defaultdict(list)
        for number in numbers:
            a, b, _ = via_segments[number]
            lower_nodes[a[1]].append(a[2])
            upper_nodes[b[1]].append(b[2])
        for nodes in (lower_nodes, upper_nodes):
            for column in nodes:
                nodes[column] = sorted(set(nodes[column]))
        lower_columns, upper_columns = sorted(lower_nodes), sorted(upper_nodes)
        weight = lef.cuts(cut, placed[0][2] - placed[0][0], placed[0][3] - placed[0][1])
        pairs = collections.Counter()
        below = collections.Counter()
        for x0, y0, x1, y1 in placed:
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            low = floor_2d(lower_nodes, lower_columns, x, y)
            pairs[(low, floor_2d(upper_nodes, upper_columns, x, y))] += weight
            below[low] += weight
        if len(numbers) > 1:
            stats['split via arrays'] += 1

        # Every node of the top layer is a source, so the cuts under a lower node all share its
        # drop, whichever top node the check gave each cut to.
        if upper == top_layer:
            through = collections.Counter()
            for number in numbers:
                a, b, amperes = via_segments[number]
                through[(a[1], a[2])] += amperes
            for number in numbers:
                a, b, amperes = via_segments[number]
                cuts = below[(a[1], a[2])]
                if amperes > 0 and cuts:
                    resistance[number] = CUT[cut] * through[(a[1], a[2])] / cuts / amperes
                else:
                    resistance[number] = CUT[cut] / max(cuts, 1)
            continue

        for number in numbers:
            a, b, _ = via_segments[number]
            cuts = pairs.get(((a[1], a[2]), (b[1], b[2])), 0)
            if not cuts:
                stats['via connections with no cut by the split'] += 1
                cuts = max(sum(pairs.values()) / len(numbers), 1)
            resistance[number] = CUT[cut] / cuts
    return resistance


# Grid of one rail, and each node's drop

class Grid:
    def __init__(self, design, lef, net, segments):
        self.stats = collections.Counter()
        self.ids = {}
        self.nodes = []
        self.edges = collections.defaultdict(list)
        self.top = 'M%d' % max(max(level(a[0]), level(b[0])) for a, b, _ in segments)
        shapes = rail_shapes(design, lef, net)
        vias = []
        for a, b, amperes in segments:
            if a[0] == b[0]:
                ohms = wire_resistance(shapes, lef, a[0], a, b, self.stats)
                if ohms is None:
                    raise InputError('%s segment on %s at (%.3f, %.3f) lies on no shape of the DEF'
                                     % (net, a[0], um(a[1]), um(a[2])))
                self.link(a, b, amperes * ohms, a[0])
            else:
                if level(a[0]) > level(b[0]):
                    a, b = b, a
                if level(b[0]) != level(a[0]) + 1:
                    raise InputError('%s connection from %s to %s skips a layer'
                                     % (net, a[0], b[0]))
                vias.append((a, b, amperes))
        resistance = via_splits(design, lef, net, vias, self.top, self.stats)
        for number, (a, b, amperes) in enumerate(vias):
            self.link(a, b, amperes * resistance[number], cut_between(a[0], b[0]))
        self.solve()

    def node(self, key):
        number = self.ids.get(key)
        if number is None:
            number = self.ids[key] = len(self.nodes)
            self.nodes.append(key)
        return number

    def link(self, a, b, volts, part):
        first, second = self.node(a), self.node(b)
        self.edges[first].append((second, volts, part))
        self.edges[second].append((first, volts, part))

    def solve(self):
        # Dijkstra from every top node, with each segment's current times resistance as its length
        self.drop = [None] * len(self.nodes)
        self.previous = [None] * len(self.nodes)
        queue = [(0.0, number, -1, '') for number, key in enumerate(self.nodes)
                 if key[0] == self.top]
        heapq.heapify(queue)
        while queue:
            volts, number, previous, part = heapq.heappop(queue)
            if self.drop[number] is not None:
                continue
            self.drop[number] = volts
            self.previous[number] = (previous, part)
            for other, step, other_part in self.edges[number]:
                if self.drop[other] is None:
                    heapq.heappush(queue, (volts + step, other, number, other_part))
        self.unreached = sum(1 for volts in self.drop if volts is None)
        self.by_row = collections.defaultdict(list)
        self.columns = collections.defaultdict(list)
        for number, (layer, x, y) in enumerate(self.nodes):
            if self.drop[number] is None:
                continue
            if layer == 'M1':
                self.by_row[y].append(x)
            else:
                self.columns[(layer, x)].append(number)
        for row in self.by_row.values():
            row.sort()

    def cell_node(self, x, y):
        """The M1 node that a cell's pin hangs on, at or west of it on its rail"""
        row = self.by_row.get(y)
        if not row:
            return None
        return self.ids[('M1', row[floor_node(row, x)], y)]

    def path(self, number):
        steps = []
        while True:
            previous, part = self.previous[number]
            if previous < 0:
                return steps, number
            steps.append((part, self.drop[number] - self.drop[previous]))
            number = previous


# Pins of the voltage file

def outline(master, orient):
    return (master[0], master[1]) if orient in ('N', 'S', 'FN', 'FS') else (master[1], master[0])


class Rail:
    def __init__(self, net, pins, supply):
        self.net = net
        self.pins = []
        for instance, layer, x, y, volts in pins:
            drop = (supply - volts) if net == 'VDD' else volts
            self.pins.append((drop * 1000, instance, x, y))
        self.pins.sort(reverse=True)


def macro_nodes(grid, design, lef, instance, x, y):
    """Grid nodes on the macro's own supply pins at the pin's x, which the check ties its pin to"""
    master = lef.macros.get(design.masters.get(instance, ''))
    if not master or instance not in design.placements:
        return []
    origin_x, origin_y, orient = design.placements[instance]
    width, height = outline(master, orient)
    layers = {pin[0] for pins in master[2].values() for pin in pins}
    return [number for layer in layers for number in grid.columns.get((layer, x), [])
            if origin_x <= x <= origin_x + width
            and origin_y <= grid.nodes[number][2] <= origin_y + height]


def model_drop(grid, design, lef, pin):
    _, instance, x, y = pin
    if design.masters.get(instance, '') in lef.macros:
        numbers = macro_nodes(grid, design, lef, instance, x, y)
        if not numbers:
            return None
        return 1000 * sum(grid.drop[number] for number in numbers) / len(numbers)
    number = grid.cell_node(x, y)
    if number is None or grid.drop[number] is None:
        return None
    return 1000 * grid.drop[number]


# Report

def where(x, y, spine, stripes):
    if spine[0] <= y <= spine[1]:
        text = 'in the spine rows'
    else:
        text = 'in the macro field'
    west = stripes[0][0] - stripes[0][1] // 2
    east = stripes[-1][0] + stripes[-1][1] // 2
    if x > east:
        text += ', east of the outermost M9 stripe (x %.2f um)' % um(east)
    elif x < west:
        text += ', west of the outermost M9 stripe (x %.2f um)' % um(west)
    return text


def rail_report(net, rail, grid, design, lef, power, supply, spine, lines):
    stripes = design.stripes(net, 'M9')
    if not stripes:
        raise InputError('%s has no M9 stripes of %s' % (design.path, net))
    worst = rail.pins[0]
    drop, instance, x, y = worst
    master = design.masters.get(instance)
    inside = design.die[0] <= x <= design.die[2] and design.die[1] <= y <= design.die[3]
    if master is None or not inside:
        raise InputError('the worst %s drop (%.2f mV, %s) cannot be located in %s'
                         % (net, drop, instance, design.path))

    lines.append('%s, against %.2f V' % (net, supply if net == 'VDD' else 0.0))
    lines.append('  Worst drop %.2f mV (%.2f%% of the supply) at (%.2f, %.2f) um, %s, %s'
                 % (drop, drop / 10 / supply, um(x), um(y), instance, master))
    lines.append('  It lies %s.' % where(x, y, spine, stripes))

    lines.append('  Worst instances:')
    for drop_mv, name, pin_x, pin_y in rail.pins[:10]:
        lines.append('    %7.2f mV  (%7.2f, %7.2f)  %-28s %s'
                     % (drop_mv, um(pin_x), um(pin_y), design.masters.get(name, '?'), name))

    field = [pin for pin in rail.pins if lef.macros.get(design.masters.get(pin[1], ''))
             or not spine[0] <= pin[3] <= spine[1]]
    if field:
        drop_mv, name, pin_x, pin_y = field[0]
        lines.append('  Worst macro-field node: %.2f mV at (%.2f, %.2f) um, %s, %s'
                     % (drop_mv, um(pin_x), um(pin_y), name, design.masters.get(name, '?')))
    else:
        lines.append('  Worst macro-field node: none in the voltage file')

    bins = {}
    for drop_mv, name, pin_x, pin_y in rail.pins:
        if spine[0] <= pin_y <= spine[1]:
            column = pin_x // 20000
            if column not in bins:
                bins[column] = (drop_mv, name, pin_x)
    lines.append('  Worst drop along the spine, per 20 um of x:')
    for column in sorted(bins):
        drop_mv, name, pin_x = bins[column]
        lines.append('    x %3d to %3d  %6.2f mV  at x %7.2f  %s'
                     % (20 * column, 20 * column + 20, drop_mv, um(pin_x), name))

    # The power file names instances without the DEF's escapes.
    near = [(power.get(name.replace('\\', '')), name, pin_x, pin_y, drop_mv)
            for drop_mv, name, pin_x, pin_y in rail.pins
            if math.hypot(pin_x - x, pin_y - y) <= 5000]
    near.sort(key=lambda item: -(item[0] or 0))
    total = sum(item[0] or 0 for item in near)
    unknown = sum(1 for item in near if item[0] is None)
    lines.append('  Cells within 5 um of the worst point: %d, %.3f mW together%s'
                 % (len(near), total * 1000, ', %d without power' % unknown if unknown else ''))
    for watts, name, pin_x, pin_y, drop_mv in near[:25]:
        lines.append('    %8s  %6.2f mV  %-28s %s'
                     % ('%.1f uW' % (watts * 1e6) if watts is not None else 'no power', drop_mv,
                        design.masters.get(name, '?'), name))
    if len(near) > 25:
        rest = sum(item[0] or 0 for item in near[25:])
        lines.append('    and %d more cells with %.1f uW together' % (len(near) - 25, rest * 1e6))

    # Split of the worst path
    if master in lef.macros:
        numbers = macro_nodes(grid, design, lef, instance, x, y)
        number = max(numbers, key=lambda item: grid.drop[item]) if numbers else None
    else:
        number = grid.cell_node(x, y)
    if number is None or grid.drop[number] is None:
        raise InputError('the worst %s pin (%s at %.3f, %.3f) matches no node of the current file'
                         % (net, instance, um(x), um(y)))
    steps, source = grid.path(number)
    by_part = collections.Counter()
    for part, volts in steps:
        by_part[part] += volts * 1000
    model = 1000 * grid.drop[number]
    node = grid.nodes[number]
    end = grid.nodes[source]
    lines.append('  Worst path, from the %s node at (%.3f, %.3f) to %s at (%.3f, %.3f), %d steps:'
                 % (node[0], um(node[1]), um(node[2]), end[0], um(end[1]), um(end[2]), len(steps)))
    for label, members in PARTS:
        share = sum(by_part[member] for member in members)
        detail = '  '.join('%s %.2f' % (member, by_part[member]) for member in members
                           if len(members) > 1)
        percent = 100 * share / model if model else 0
        lines.append(('    %-20s %6.2f mV  %5.1f%%  %s' % (label, share, percent, detail)).rstrip())
    lines.append('    %-20s %6.2f mV' % ('sum', model))

    errors = []
    for pin in rail.pins[:100]:
        value = model_drop(grid, design, lef, pin)
        if value is not None:
            errors.append(value - pin[0])
    largest = max(errors, key=abs) if errors else float('nan')
    mean = sum(abs(error) for error in errors) / len(errors) if errors else float('nan')
    verdict = 'the split can be trusted' if abs(largest) <= 0.01 * rail.pins[0][0] else \
        'LARGE: the split is an estimate only'
    at_worst = model_drop(grid, design, lef, worst)
    lines.append('  Model against the voltage file: worst pin %.2f mV against %.2f mV (%+.3f mV); '
                 '%d of the 100 worst pins matched, error max %+.3f mV, mean %.3f mV; %s'
                 % (at_worst, drop, at_worst - drop, len(errors), largest, mean, verdict))
    macro_errors = []
    for pin in field:
        if design.masters.get(pin[1], '') in lef.macros:
            value = model_drop(grid, design, lef, pin)
            if value is not None:
                macro_errors.append(value - pin[0])
    if macro_errors:
        largest = max(macro_errors, key=abs)
        mean = sum(abs(error) for error in macro_errors) / len(macro_errors)
        lines.append('  Macro pins, as the mean of their strap nodes: %d matched, '
                     'error max %+.3f mV, mean %.3f mV' % (len(macro_errors), largest, mean))
    notes = ', '.join('%s %d' % (key, value) for key, value in sorted(grid.stats.items()))
    lines.append('  Grid: %d nodes, %d not reached from %s; %s'
                 % (len(grid.nodes), grid.unreached, grid.top, notes))
    lines.append('')
    return worst


# Picture

# 5 by 7 glyphs, each a character and its rows from the top
GLYPHS = """
0 01110 10001 10011 10101 11001 10001 01110   1 00100 01100 00100 00100 00100 00100 01110
2 01110 10001 00001 00010 00100 01000 11111   3 11110 00001 00001 01110 00001 00001 11110
4 00010 00110 01010 10010 11111 00010 00010   5 11111 10000 11110 00001 00001 10001 01110
6 00110 01000 10000 11110 10001 10001 01110   7 11111 00001 00010 00100 01000 01000 01000
8 01110 10001 10001 01110 10001 10001 01110   9 01110 10001 10001 01111 00001 00010 01100
. 00000 00000 00000 00000 00000 01100 01100   , 00000 00000 00000 00000 01100 00100 01000
( 00010 00100 01000 01000 01000 00100 00010   ) 01000 00100 00010 00010 00010 00100 01000
- 00000 00000 00000 11111 00000 00000 00000   % 11001 11010 00010 00100 01000 01011 10011
: 00000 01100 01100 00000 01100 01100 00000   = 00000 00000 11111 00000 11111 00000 00000
_ 00000 00000 00000 00000 00000 00000 11111   / 00001 00010 00010 00100 01000 01000 10000
A 01110 10001 10001 11111 10001 10001 10001   B 11110 10001 10001 11110 10001 10001 11110
C 01110 10001 10000 10000 10000 10001 01110   D 11110 10001 10001 10001 10001 10001 11110
E 11111 10000 10000 11110 10000 10000 11111   F 11111 10000 10000 11110 10000 10000 10000
G 01110 10001 10000 10111 10001 10001 01111   H 10001 10001 10001 11111 10001 10001 10001
I 01110 00100 00100 00100 00100 00100 01110   J 00111 00010 00010 00010 00010 10010 01100
K 10001 10010 10100 11000 10100 10010 10001   L 10000 10000 10000 10000 10000 10000 11111
M 10001 11011 10101 10101 10001 10001 10001   N 10001 11001 10101 10011 10001 10001 10001
O 01110 10001 10001 10001 10001 10001 01110   P 11110 10001 10001 11110 10000 10000 10000
R 11110 10001 10001 11110 10100 10010 10001   S 01111 10000 10000 01110 00001 00001 11110
T 11111 00100 00100 00100 00100 00100 00100   U 10001 10001 10001 10001 10001 10001 01110
V 10001 10001 10001 10001 10001 01010 00100   W 10001 10001 10001 10101 10101 10101 01010
X 10001 10001 01010 00100 01010 10001 10001   Y 10001 10001 01010 00100 00100 00100 00100
Z 11111 00001 00010 00100 01000 10000 11111   a 00000 00000 01110 00001 01111 10001 01111
b 10000 10000 10110 11001 10001 10001 11110   c 00000 00000 01110 10000 10000 10001 01110
d 00001 00001 01101 10011 10001 10001 01111   e 00000 00000 01110 10001 11111 10000 01110
f 00110 01001 01000 11100 01000 01000 01000   g 00000 01111 10001 10001 01111 00001 01110
h 10000 10000 10110 11001 10001 10001 10001   i 00100 00000 01100 00100 00100 00100 01110
j 00010 00000 00110 00010 00010 10010 01100   k 10000 10000 10010 10100 11000 10100 10010
l 01100 00100 00100 00100 00100 00100 01110   m 00000 00000 11010 10101 10101 10001 10001
n 00000 00000 10110 11001 10001 10001 10001   o 00000 00000 01110 10001 10001 10001 01110
p 00000 00000 11110 10001 11110 10000 10000   q 00000 00000 01101 10011 01111 00001 00001
r 00000 00000 10110 11001 10000 10000 10000   s 00000 00000 01110 10000 01110 00001 11110
t 01000 01000 11100 01000 01000 01001 00110   u 00000 00000 10001 10001 10001 10011 01101
v 00000 00000 10001 10001 10001 01010 00100   w 00000 00000 10001 10001 10101 10101 01010
x 00000 00000 10001 01010 00100 01010 10001   y 00000 00000 10001 10001 01111 00001 01110
z 00000 00000 11111 00010 00100 01000 11111
"""
FONT = {glyph[0]: glyph[2:].split() for line in GLYPHS.splitlines() for glyph in line.split('   ')
        if glyph}
STOPS = [(0.0, (48, 18, 59)), (0.2, (65, 105, 222)), (0.4, (30, 185, 210)), (0.6, (90, 220, 90)),
         (0.8, (250, 200, 40)), (1.0, (200, 30, 20))]


def colour(millivolts):
    share = min(max(millivolts / SCALE_TOP, 0.0), 1.0)
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(round(p + (q - p) * t)) for p, q in zip(first, second))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height, fill):
        self.width, self.height = width, height
        self.pixels = [bytearray(bytes(fill) * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(x0, 0), min(x1, self.width)
        for y in range(max(y0, 0), min(y1, self.height)):
            self.pixels[y][3 * x0:3 * x1] = bytes(rgb) * max(x1 - x0, 0)

    def text(self, x, y, words, rgb, size=2):
        for character in words:
            for row, bits in enumerate(FONT.get(character, [])):
                for column, bit in enumerate(bits):
                    if bit == '1':
                        self.box(x + column * size, y + row * size, x + (column + 1) * size,
                                 y + (row + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        raw = b''.join(b'\x00' + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            check = struct.pack('>I', zlib.crc32(kind + data))
            return struct.pack('>I', len(data)) + kind + data + check
        with open(path, 'wb') as png:
            png.write(b'\x89PNG\r\n\x1a\n')
            header = struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)
            png.write(chunk(b'IHDR', header))
            png.write(chunk(b'IDAT', zlib.compress(raw, 9)))
            png.write(chunk(b'IEND', b''))


def draw(path, design, lef, rails, worst, title):
    scale = 3
    columns = design.die[2] // 1000 + 1
    rows = design.die[3] // 1000 + 1
    margin, heading, gap = 20, 40, 24
    panel = rows * scale
    legend_top = margin + 2 * (heading + panel) + gap + 10
    canvas = Canvas(columns * scale + 2 * margin + 20, legend_top + 80, (255, 255, 255))
    canvas.text(margin, 6, title, (0, 0, 0))
    macros = []
    for instance, (x, y, orient) in design.placements.items():
        master = lef.macros.get(design.masters[instance])
        if master:
            width, height = outline(master, orient)
            macros.append((x, y, x + width, y + height))

    for number, net in enumerate(RAILS):
        top = margin + 10 + number * (heading + panel + gap) + heading
        left = margin
        drop_mv, instance, worst_x, worst_y = worst[net]
        canvas.text(left, top - heading + 8, '%s drop, worst %.2f mV at (%.1f, %.1f)'
                    % (net, drop_mv, um(worst_x), um(worst_y)), (0, 0, 0))
        canvas.box(left, top, left + columns * scale, top + panel, (30, 30, 34))
        for x0, y0, x1, y1 in macros:
            canvas.box(left + x0 * scale // 1000, top + panel - y1 * scale // 1000,
                       left + x1 * scale // 1000, top + panel - y0 * scale // 1000, (70, 70, 76))

        # Worst drop per square micron, and macro pins as 3 um squares
        cells = {}
        for drop, name, x, y in rails[net].pins:
            spread = 1 if design.masters.get(name, '') in lef.macros else 0
            for bx in range(x // 1000 - spread, x // 1000 + spread + 1):
                for by in range(y // 1000 - spread, y // 1000 + spread + 1):
                    if cells.get((bx, by), -1) < drop:
                        cells[(bx, by)] = drop
        for (bx, by), drop in cells.items():
            canvas.box(left + bx * scale, top + panel - (by + 1) * scale,
                       left + (bx + 1) * scale, top + panel - by * scale, colour(drop))

        # Edge of the region at or above the mark, in white
        for (bx, by), drop in cells.items():
            if drop < MARK:
                continue
            for nx, ny in ((bx + 1, by), (bx - 1, by), (bx, by + 1), (bx, by - 1)):
                if cells.get((nx, ny), MARK) < MARK:
                    px, py = left + bx * scale, top + panel - (by + 1) * scale
                    if nx != bx:
                        edge = px + (scale - 1 if nx > bx else 0)
                        canvas.box(edge, py, edge + 1, py + scale, (255, 255, 255))
                    else:
                        edge = py + (0 if ny > by else scale - 1)
                        canvas.box(px, edge, px + scale, edge + 1, (255, 255, 255))

        # M9 stripes of the rail, as ticks above the panel
        for centre, width in design.stripes(net, 'M9'):
            canvas.box(left + (centre - width // 2) * scale // 1000, top - 6,
                       left + (centre + width // 2) * scale // 1000 + 1, top - 1, (120, 120, 120))

        px, py = left + worst_x * scale // 1000, top + panel - worst_y * scale // 1000
        for radius in (14, 15):
            for step in range(360):
                angle = math.radians(step)
                canvas.dot(int(px + radius * math.cos(angle)), int(py + radius * math.sin(angle)),
                           (255, 0, 255))
        canvas.box(px - 26, py, px - 16, py + 1, (255, 0, 255))
        canvas.box(px + 17, py, px + 27, py + 1, (255, 0, 255))
        canvas.box(px, py - 26, px + 1, py - 16, (255, 0, 255))
        canvas.box(px, py + 17, px + 1, py + 27, (255, 0, 255))

    # Colour scale, 0 to 21 mV, with the mark
    bar_left, bar_width = margin, columns * scale // 2
    for offset in range(bar_width):
        canvas.box(bar_left + offset, legend_top, bar_left + offset + 1, legend_top + 20,
                   colour(SCALE_TOP * offset / (bar_width - 1)))
    for value in (0, 7, 14, MARK, SCALE_TOP):
        x = bar_left + int(value / SCALE_TOP * (bar_width - 1))
        canvas.box(x, legend_top + 20, x + 1, legend_top + 26, (0, 0, 0))
        label = '%g' % value
        canvas.text(x - len(label) * 6, legend_top + 30, label, (0, 0, 0))
    x = bar_left + int(MARK / SCALE_TOP * (bar_width - 1))
    canvas.box(x, legend_top - 4, x + 2, legend_top + 24, (255, 255, 255))
    canvas.box(x - 1, legend_top - 4, x, legend_top + 24, (0, 0, 0))
    canvas.box(x + 2, legend_top - 4, x + 3, legend_top + 24, (0, 0, 0))
    label_left = bar_left + bar_width + 20
    label = 'mV drop, white line at %g mV, worst pin circled' % MARK
    canvas.text(label_left, legend_top + 4, label, (0, 0, 0))
    canvas.text(label_left, legend_top + 30, 'ticks: M9 stripes of the rail', (0, 0, 0))
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('signoff', help='sign-off folder, with ir/ and power/')
    parser.add_argument('def_file', metavar='def', help='routed DEF')
    parser.add_argument('--supply', type=float, default=0.70)
    parser.add_argument('--lef', action='append', default=[],
                        help='tech LEF and macro LEF, for cut classes and pins')
    parser.add_argument('--report', help='text report')
    parser.add_argument('--image', help='PNG picture of both rails')
    arguments = parser.parse_args()
    try:
        run(arguments)
    except InputError as error:
        print('ERROR ir_map: %s' % error)
        sys.exit(1)


def run(arguments):
    ir = os.path.join(arguments.signoff, 'ir')
    pins = {net: read_voltages(os.path.join(ir, net + '.voltage.csv')) for net in RAILS}
    segments = {net: read_currents(os.path.join(ir, net + '.current.csv')) for net in RAILS}
    power = read_power(os.path.join(arguments.signoff, 'power', 'instances.tsv'))
    lef = Lef()
    for path in arguments.lef:
        lef.read(path)
    design = Def(arguments.def_file)
    spine = design.followpin_span()

    lines = ['Static IR drop of %s, routed DEF %s' % (arguments.signoff, arguments.def_file),
             'Spine rows y %.2f to %.2f um; drop against %.2f V on VDD and 0 V on VSS'
             % (um(spine[0]), um(spine[1]), arguments.supply), '']
    rails, worst = {}, {}
    for net in RAILS:
        rails[net] = Rail(net, pins[net], arguments.supply)
        grid = Grid(design, lef, net, segments[net])
        worst[net] = rail_report(net, rails[net], grid, design, lef, power, arguments.supply, spine,
                                 lines)
    text = '\n'.join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write(text + '\n')
    if arguments.image:
        draw(arguments.image, design, lef, rails, worst, 'Static IR drop, %s, drawn by make ir-map' %
             os.path.basename(os.path.normpath(arguments.signoff)))


if __name__ == '__main__':
    main()
