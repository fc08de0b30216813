#!/usr/bin/env python3
"""Routing tracks taken by the grid straps that release 1.3 adds, against the 1.2 global route"""
import argparse
import bisect
import collections
import math
import os
import re
import sys
from fractions import Fraction

SIGNAL_LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
SUPPLY_NETS = {'VDD', 'VSS'}
NEIGHBOURS = 2

Wire = collections.namedtuple('Wire', 'net layer x0 y0 x1 y1 width')


class InputError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError('missing %s file %s' % (what, path))
    with open(path) as handle:
        return handle.read()


# Technology LEF

def read_lef(path):
    text = re.sub(r'#[^\n]*', '', read_text(path, 'LEF'))
    text = re.sub(r'"[^"]*"', '', text)
    rules = {}
    for name, body in re.findall(r'^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b', text, re.S | re.M):
        rule = {'spacing': 0.0, 'table': []}
        for statement in body.split(';'):
            words = statement.split()
            if words[:1] == ['DIRECTION']:
                rule['vertical'] = words[1] == 'VERTICAL'
            elif words[:1] == ['WIDTH'] and len(words) == 2:
                rule['width'] = float(words[1])
            elif words[:1] == ['SPACING'] and len(words) == 2:
                rule['spacing'] = max(rule['spacing'], float(words[1]))
            elif words[:2] == ['SPACINGTABLE', 'PARALLELRUNLENGTH']:
                columns = words.index('WIDTH') - 2
                rows = words[words.index('WIDTH'):]
                step = columns + 2
                rule['table'] = [(float(rows[i + 1]), float(rows[i + 1 + columns]))
                                 for i in range(0, len(rows), step)]
        if 'vertical' in rule and 'width' in rule:
            rules[name] = rule
    for layer in SIGNAL_LAYERS:
        if layer not in rules:
            raise InputError('%s has no routing layer %s with a direction and width' % (path, layer))
    return rules


def keep_out(rule, width):
    """Distance in DEF units from a wire edge within which a minimum-width track centre is lost"""
    spacing = rule['spacing']
    for above, value in rule['table']:
        if width > round(above * 1000) or above == 0.0:
            spacing = max(spacing, value)
    return round(spacing * 1000) + round(rule['width'] * 1000) / 2


# DEF header and special wiring

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')


def path_wires(net, layer, width, rest, line):
    points = []
    for x, y, extension in POINT.findall(rest):
        x = int(x) if x != '*' else points[-1][0]
        y = int(y) if y != '*' else points[-1][1]
        points.append((x, y, int(extension) if extension else 0))
    if not points:
        raise InputError('special wire without points: %s' % line.strip())
    if len(points) == 1:
        return []
    wires = []
    half = width // 2
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        if ya == yb:
            low, high = (xa - ea, xb + eb) if xa <= xb else (xb - eb, xa + ea)
            wires.append(Wire(net, layer, low, ya - half, high, ya + width - half, width))
        elif xa == xb:
            low, high = (ya - ea, yb + eb) if ya <= yb else (yb - eb, ya + ea)
            wires.append(Wire(net, layer, xa - half, low, xa + width - half, high, width))
        else:
            raise InputError('diagonal special wire: %s' % line.strip())
    return wires


def read_def(path):
    if not os.path.isfile(path):
        raise InputError('missing DEF file %s' % path)
    die, tracks, lines, wires = None, collections.defaultdict(set), {'X': set(), 'Y': set()}, []
    net, special, ended = None, False, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not special:
                if words[:1] == ['DIEAREA']:
                    die = [int(word) for word in words if word.lstrip('-').isdigit()]
                elif words[:1] == ['TRACKS']:
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[words.index('LAYER') + 1:words.index(';')]:
                        tracks[layer, words[1]].update(range(start, start + count * step, step))
                elif words[:1] == ['GCELLGRID']:
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    lines[words[1]].update(range(start, start + count * step, step))
                elif words[:1] == ['SPECIALNETS']:
                    special = True
                continue
            if words[:2] == ['END', 'SPECIALNETS']:
                ended = True
                break
            if words[:1] == ['-']:
                net = words[1]
            match = re.search(r'(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\S+)\s+(\d+)(.*)', line)
            if match:
                wires += path_wires(net, match[1], int(match[2]), match[3], line)
            match = re.search(r'\+\s*(RECT|POLYGON)\s+(\S+)(.*)', line)
            if match and match[1] == 'POLYGON':
                raise InputError('%s: polygons in SPECIALNETS are not read: %s' % (path, line.strip()))
            if match:
                (x0, y0, _), (x1, y1, _) = POINT.findall(match[3])[:2]
                x0, x1 = sorted((int(x0), int(x1)))
                y0, y1 = sorted((int(y0), int(y1)))
                wires.append(Wire(net, match[2], x0, y0, x1, y1, min(x1 - x0, y1 - y0)))
    if die is None or len(die) < 4 or not lines['X'] or not lines['Y']:
        raise InputError('%s has no DIEAREA or GCELLGRID' % path)
    if not ended or not wires:
        raise InputError('%s has no complete SPECIALNETS section with wires' % path)
    for layer in SIGNAL_LAYERS:
        if not tracks[layer, 'X'] or not tracks[layer, 'Y']:
            raise InputError('%s has no TRACKS for %s' % (path, layer))
    x_bounds = sorted(lines['X'] | {die[0], die[2]})
    y_bounds = sorted(lines['Y'] | {die[1], die[3]})
    tracks = {key: sorted(value) for key, value in tracks.items()}
    return {'die': die[:4], 'tracks': tracks, 'bounds': (x_bounds, y_bounds), 'wires': wires}


# Gcell grid

class Grid:
    def __init__(self, design, rules):
        self.bounds = design['bounds']
        self.tracks = design['tracks']
        self.rules = rules

    def cell(self, axis, value):
        bounds = self.bounds[axis]
        return min(max(bisect.bisect_right(bounds, value) - 1, 0), len(bounds) - 2)

    def cells(self, axis, low, high):
        return range(self.cell(axis, low), self.cell(axis, high - 1) + 1)

    def span(self, axis, index):
        return self.bounds[axis][index], self.bounds[axis][index + 1]

    def layer_tracks(self, layer):
        return self.tracks[layer, 'X' if self.rules[layer]['vertical'] else 'Y']

    def across(self, layer):
        return 0 if self.rules[layer]['vertical'] else 1

    def window(self, wire):
        """Track centres the wire takes, and its extent along the tracks"""
        rule = self.rules[wire.layer]
        margin = keep_out(rule, wire.width)
        box = (wire.x0, wire.y0, wire.x1, wire.y1)
        axis = self.across(wire.layer)
        low, high = box[axis] - margin, box[axis + 2] + margin
        tracks = self.layer_tracks(wire.layer)
        taken = tracks[bisect.bisect_right(tracks, low):bisect.bisect_left(tracks, high)]
        return taken, (box[1 - axis], box[3 - axis])

    def key(self, axis, across, along):
        return (across, along) if axis == 0 else (along, across)


class Capacity:
    """Free tracks of each gcell after the special wires of one DEF, less the layer adjustment"""

    def __init__(self, grid, wires, adjustments):
        self.grid, self.adjustments, self.cache = grid, adjustments, {}
        self.blockers = collections.defaultdict(list)
        for wire in wires:
            if wire.layer not in SIGNAL_LAYERS:
                continue
            taken, (start, end) = grid.window(wire)
            if not taken:
                continue
            axis = grid.across(wire.layer)
            for across in grid.cells(axis, taken[0], taken[-1] + 1):
                for along in grid.cells(1 - axis, start, end):
                    self.blockers[wire.layer, grid.key(axis, across, along)].append((taken, start, end))

    def __call__(self, layer, cell):
        if (layer, cell) not in self.cache:
            axis = self.grid.across(layer)
            low, high = self.grid.span(axis, cell[axis])
            start, end = self.grid.span(1 - axis, cell[1 - axis])
            tracks = self.grid.layer_tracks(layer)
            free = set(tracks[bisect.bisect_left(tracks, low):bisect.bisect_left(tracks, high)])
            for taken, wire_start, wire_end in self.blockers.get((layer, cell), []):
                if wire_start < end and wire_end > start:
                    free.difference_update(taken)
            self.cache[layer, cell] = math.floor(len(free) * (1 - self.adjustments[layer]))
        return self.cache[layer, cell]


# Global route guides and overflow

def read_guides(path, grid, wanted):
    if not os.path.isfile(path):
        raise InputError('missing guide file %s' % path)
    usage = collections.Counter()
    covered, boxes, words = set(), 0, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    raise InputError('%s line %d is not a guide box: %s' % (path, number, line.strip()))
                boxes += 1
                layer = words[4]
                if layer not in wanted:
                    continue
                for i in grid.cells(0, x0, x1):
                    for j in grid.cells(1, y0, y1):
                        if (i, j) in wanted[layer]:
                            covered.add((layer, (i, j)))
            elif words == [')']:
                usage.update(covered)
                covered = set()
            elif len(words) > 1:
                raise InputError('%s line %d is not a guide line: %s' % (path, number, line.strip()))
    if boxes == 0 or words != [')']:
        raise InputError('%s holds no guide boxes or ends inside a net' % path)
    return usage


def read_overflow(path, grid):
    text = read_text(path, 'congestion report')
    boxes = re.findall(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)', text)
    if len(boxes) != text.count('violation type:') or (text.strip() and not boxes):
        raise InputError('%s: %d violations but %d bounding boxes'
                         % (path, text.count('violation type:'), len(boxes)))
    cells = set()
    for box in boxes:
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box)
        cells.update((i, j) for i in grid.cells(0, x0, x1) for j in grid.cells(1, y0, y1))
    return cells


# Strap report

def um(value):
    return '%.3f' % (value / 1000)


def neighbourhood(grid, wire):
    taken, (start, end) = grid.window(wire)
    axis = grid.across(wire.layer)
    box = (wire.x0, wire.y0, wire.x1, wire.y1)
    low = min(box[axis], taken[0]) if taken else box[axis]
    high = max(box[axis + 2], taken[-1] + 1) if taken else box[axis + 2]
    own = grid.cells(axis, low, high)
    count = len(grid.bounds[axis]) - 1
    around = range(max(own[0] - NEIGHBOURS, 0), min(own[-1] + NEIGHBOURS + 1, count))
    return taken, own, around, grid.cells(1 - axis, start, end), axis


def check_strap(grid, wire, before, after, usage, overflow):
    taken, own, around, rows, axis = neighbourhood(grid, wire)
    per_cell = max(sum(1 for track in taken if grid.span(axis, i)[0] <= track < grid.span(axis, i)[1])
                   for i in own)
    worst, touched, own_spare, peak = None, [], None, 0
    for along in rows:
        cells = [grid.key(axis, across, along) for across in around]
        spare = sum(after(wire.layer, cell) - usage[wire.layer, cell] for cell in cells)
        if worst is None or spare < worst[0]:
            worst = (spare, along, sum(before(wire.layer, cell) for cell in cells),
                     sum(after(wire.layer, cell) for cell in cells), sum(usage[wire.layer, cell] for cell in cells))
        touched += [cell for cell in cells if cell in overflow]
        for across in own:
            cell = grid.key(axis, across, along)
            peak = max(peak, usage[wire.layer, cell])
            left = after(wire.layer, cell) - usage[wire.layer, cell]
            own_spare = left if own_spare is None else min(own_spare, left)
    spare, along, capacity_before, capacity_after, used = worst
    place = '%s %s' % ('xy'[1 - axis], um(sum(grid.span(1 - axis, along)) / 2))
    where = ', '.join('(%s %s)' % (um(sum(grid.span(0, i)) / 2), um(sum(grid.span(1, j)) / 2))
                      for i, j in sorted(set(touched))) or 'none'
    line = ('%d gcells, %d tracks (up to %d in one gcell), 1.2 usage up to %d (own spare down to %d), '
            'spare left %d at %s (capacity %d -> %d, usage %d), overflowed gcells %s'
            % (len(own) * len(rows), len(taken), per_cell, peak, own_spare, spare, place, capacity_before,
               capacity_after, used, where))
    reasons = []
    if spare < 0:
        reasons.append('spare left %d at %s' % (spare, place))
    if touched:
        reasons.append('overflowed gcells %s' % where)
    return line, reasons, len(taken) * (wire.y1 - wire.y0 if axis == 0 else wire.x1 - wire.x0) / 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--guides', required=True)
    parser.add_argument('--congestion', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--adjustment', action='append', default=[], metavar='LAYER=VALUE')
    parser.add_argument('--extra', action='append', default=[], metavar='"LAYER x0 y0 x1 y1"')
    arguments = parser.parse_args()

    adjustments = {}
    for item in arguments.adjustment:
        layer, _, value = item.partition('=')
        try:
            adjustments[layer] = Fraction(value)
        except ValueError:
            raise InputError('adjustment %s is not LAYER=VALUE' % item)
    missing = [layer for layer in SIGNAL_LAYERS if layer not in adjustments]
    if missing:
        raise InputError('no --adjustment for %s' % ' '.join(missing))

    rules = read_lef(arguments.tech_lef)
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    if before['die'] != after['die'] or before['bounds'] != after['bounds']:
        raise InputError('%s and %s differ in die or gcell grid' % (arguments.before, arguments.after))
    grid = Grid(before, rules)

    # Added straps, the hypothetical ones included
    old = set(before['wires'])
    added = [wire for wire in after['wires'] if wire.net in SUPPLY_NETS and wire not in old]
    for item in arguments.extra:
        words = item.split()
        try:
            x0, y0, x1, y1 = (round(float(word) * 1000) for word in words[1:])
        except ValueError:
            raise InputError('--extra "%s" is not "LAYER x0 y0 x1 y1" in um' % item)
        if words[0] not in rules or x1 <= x0 or y1 <= y0:
            raise InputError('--extra "%s" has an unknown layer or an empty box' % item)
        added.append(Wire('extra', words[0], x0, y0, x1, y1, min(x1 - x0, y1 - y0)))
    if not added:
        raise InputError('%s adds no VDD or VSS wire to %s' % (arguments.after, arguments.before))
    removed = len(old - set(after['wires']))

    # Gcells to look at, then their 1.2 usage
    signal = [wire for wire in added if wire.layer in SIGNAL_LAYERS]
    wanted = collections.defaultdict(set)
    for wire in signal:
        taken, own, around, rows, axis = neighbourhood(grid, wire)
        wanted[wire.layer].update(grid.key(axis, across, along) for across in around for along in rows)
    usage = read_guides(arguments.guides, grid, wanted)
    overflow = read_overflow(arguments.congestion, grid)
    capacity_before = Capacity(grid, before['wires'], adjustments)
    capacity_after = Capacity(grid, after['wires'] + [wire for wire in added if wire.net == 'extra'], adjustments)

    print('strap_tracks: %d added straps (%d on signal layers, %d given with --extra), %d special shapes '
          'of --before missing in --after, %d overflowed gcells in 1.2'
          % (len(added), len(signal), len(arguments.extra), removed, len(overflow)))
    reasons, totals = [], collections.Counter()
    for wire in sorted(added, key=lambda wire: (wire.layer, wire.x0, wire.y0, wire.net)):
        name = '%s %s x %s-%s y %s-%s' % (wire.layer, wire.net, um(wire.x0), um(wire.x1), um(wire.y0), um(wire.y1))
        if wire.layer not in SIGNAL_LAYERS:
            print('%s: power layer, no signal tracks' % name)
            continue
        line, failures, track_length = check_strap(grid, wire, capacity_before, capacity_after, usage, overflow)
        print('%s: %s' % (name, line))
        reasons += ['%s: %s' % (name, failure) for failure in failures]
        totals[wire.layer] += track_length

    die = before['die']
    for layer in sorted(totals):
        length = (die[3] - die[1]) if rules[layer]['vertical'] else (die[2] - die[0])
        total = len(grid.layer_tracks(layer)) * length / 1000
        print('total %s: %.1f track-um taken of %.1f (%.3f%%)' % (layer, totals[layer], total,
                                                                 100 * totals[layer] / total))
    if reasons:
        print('FAIL: %s' % '; '.join(reasons))
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print('ERROR strap_tracks: %s' % error)
        sys.exit(2)
