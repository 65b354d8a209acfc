#!/usr/bin/env python3
"""Nets whose wires shut in the pins of new cells in a routed DEF. The router takes them up again
with the new cells' nets, while every other net keeps its wires."""
import argparse
import bisect
import re
import sys
from collections import defaultdict


def cell_pins(lef_paths):
    """Size and signal pin rectangles of each macro."""
    cells = {}
    for path in lef_paths:
        macro = pin = None
        signal = False
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
                cells[macro] = {'size': None, 'pins': []}
            elif words[:1] == ['SIZE'] and macro:
                cells[macro]['size'] = (float(words[1]), float(words[3]))
            elif words[:1] == ['PIN'] and macro:
                pin = words[1]
                signal = True
            elif words[:1] == ['USE'] and pin:
                signal = words[1].rstrip(';') in ('SIGNAL', 'CLOCK')
            elif words[:1] == ['RECT'] and pin and signal:
                cells[macro]['pins'].append((pin, tuple(float(word) for word in words[1:5])))
            elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='routed DEF with the new cells placed')
    parser.add_argument('--lef', action='append', default=[], help='cell LEF, for the pins')
    parser.add_argument('--prefix', help='name prefix of the new cells whose pins are cleared')
    parser.add_argument('--track-layer', default='M2', help='layer of the tracks over the pins')
    parser.add_argument('--vias', default='VIA12,VIA23', help='vias whose pads can shut a pin in')
    parser.add_argument('--half-width', type=int, default=18, help='half the wire width, in database units')
    parser.add_argument('--clear-all', default='', help='masters whose pins are cleared of every net')
    parser.add_argument('--clear-pins', default='', help='file of INSTANCE/PIN to clear of every net')
    parser.add_argument('--markers', default='', help='router check report whose markers are cleared around')
    parser.add_argument('--marker-margin', type=float, default=0.1, help='um around each marker')
    parser.add_argument('--keep', default=r'^clknet_', help='nets never routed again (a regular expression)')
    parser.add_argument('--only-cleared', action='store_true', help='look only at the pins of --clear-pins')
    parser.add_argument('--skip', default='', help='file of nets to leave out (those routed anyway)')
    arguments = parser.parse_args()

    cells = cell_pins(arguments.lef)
    vias = tuple(arguments.vias.split(','))
    half = arguments.half_width
    keep = re.compile(arguments.keep)
    wide = set(arguments.clear_all.split(',')) if arguments.clear_all else set()
    skip = set(open(arguments.skip).read().split()) if arguments.skip else set()
    cleared = set()
    if arguments.clear_pins:
        cleared = {tuple(line.strip().rsplit('/', 1)) for line in open(arguments.clear_pins) if '/' in line}

    units = None
    pins = defaultdict(list)
    masters = {}
    tracks = set()
    wires = defaultdict(list)
    section = None
    net = None
    last = None
    for line in open(arguments.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('TRACKS Y') and line.split()[-2] == arguments.track_layer:
            words = line.split()
            tracks.update(int(words[2]) + step * int(words[6]) for step in range(int(words[4])))
            continue
        elif line.startswith('COMPONENTS'):
            section = 'components'
            continue
        elif line.startswith('NETS'):
            section = 'nets'
            if arguments.prefix and not pins:
                sys.exit('blocking_nets: no cell named %s* in %s' % (arguments.prefix, arguments.def_file))
            continue
        elif line.startswith('END '):
            section = None
            continue
        if section == 'components':
            match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match and arguments.prefix and match.group(1).startswith(arguments.prefix):
                name, master = match.group(1), match.group(2)
                if master not in cells or cells[master]['size'] is None:
                    sys.exit('blocking_nets: no LEF for %s' % master)
                if match.group(5) not in ('N', 'FS'):
                    sys.exit('blocking_nets: %s has orientation %s' % (name, match.group(5)))
                masters[name] = master
                height = cells[master]['size'][1]
                x, y = int(match.group(3)), int(match.group(4))
                for pin, (x0, y0, x1, y1) in cells[master]['pins']:
                    if match.group(5) == 'FS':
                        y0, y1 = height - y1, height - y0
                    pins[(name, pin)].append((x + round(x0 * units), y + round(y0 * units),
                                              x + round(x1 * units), y + round(y1 * units)))
        elif section == 'nets':
            start = re.match(r'\s*- (\S+)', line)
            if start:
                net = start.group(1)
                last = None
            match = re.search(r'(?:ROUTED|NEW) (\S+) (.*)', line)
            if not match or net in skip:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', rest.split('RECT')[0]):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                last = (x, y)
                points.append(last)
            if not points:
                continue
            via = rest.split()[-1].rstrip(';')
            if layer == arguments.track_layer and len(points) == 2 and points[0][1] == points[1][1]:
                wires[points[0][1]].append((min(points[0][0], points[1][0]) - half,
                                            max(points[0][0], points[1][0]) + half, net))
            elif via.startswith(vias):
                wires[points[-1][1]].append((points[-1][0] - half, points[-1][0] + half, net))
    tracks = sorted(tracks)

    # Each pin needs one free track over it. Where every track is taken, the nets on the track with
    # the fewest of them are routed again. The pins of the --clear-all masters and those that the
    # router found shut in are cleared of every net over them.
    found = set()
    shut = 0
    for (name, pin), rects in pins.items():
        if arguments.only_cleared and (name.replace('\\', ''), pin) not in cleared:
            continue
        choices = []
        for x0, y0, x1, y1 in rects:
            for track in tracks[bisect.bisect_left(tracks, y0 - half):bisect.bisect_right(tracks, y1 + half)]:
                choices.append({net for w0, w1, net in wires.get(track, []) if w0 < x1 and w1 > x0})
        if not choices:
            continue
        best = min(choices, key=lambda nets: (any(keep.search(net) for net in nets), len(nets), sorted(nets)))
        if best:
            shut += 1
            found.update(best)
        if masters[name] in wide or (name.replace('\\', ''), pin) in cleared:
            found.update(set().union(*choices))

    # Around a marker that the router left, every net on the nearby tracks is routed again.
    markers = 0
    if arguments.markers:
        margin = round(arguments.marker_margin * units)
        for match in re.finditer(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', open(arguments.markers).read()):
            x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups())
            markers += 1
            for track in tracks[bisect.bisect_left(tracks, y0 - margin):bisect.bisect_right(tracks, y1 + margin)]:
                found.update(net for w0, w1, net in wires.get(track, []) if w0 < x1 + margin and w1 > x0 - margin)
    # Clock nets keep their wires, since their slew and skew were closed with them.
    found = {net for net in found if not keep.search(net)}
    print('\n'.join(sorted(name.replace('\\', '') for name in found)))
    print('blocking_nets: %d of %d pins have no free track, %d markers; %d nets free them' % (shut, len(pins), markers, len(found)),
          file=sys.stderr)


if __name__ == '__main__':
    main()
