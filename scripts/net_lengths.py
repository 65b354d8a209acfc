#!/usr/bin/env python3
"""Routed length of the listed nets in two DEFs, with the gain of each, longest gain first."""
import argparse
import re


def lengths(path, names):
    result = {}
    units = 1000
    section = False
    net = None
    last = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        if line.startswith('NETS'):
            section = True
            continue
        if line.startswith('END NETS'):
            break
        if not section:
            continue
        start = re.match(r'\s*- (\S+)', line)
        if start:
            net = start.group(1).replace('\\', '')
            last = None
            if net in names:
                result[net] = 0.0
        if net not in names:
            continue
        match = re.search(r'(?:ROUTED|NEW) (\S+) (.*)', line)
        if not match:
            continue
        points = []
        for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', match.group(2).split('RECT')[0]):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            last = (x, y)
            points.append(last)
        if len(points) == 2:
            result[net] += (abs(points[0][0] - points[1][0]) + abs(points[0][1] - points[1][1])) / units
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', help='file of net names, one a line')
    arguments = parser.parse_args()
    names = {line.strip() for line in open(arguments.nets) if line.strip()}
    before = lengths(arguments.before, names)
    after = lengths(arguments.after, names)
    rows = sorted(names, key=lambda name: -(after.get(name, 0.0) - before.get(name, 0.0)))
    total_before = sum(before.values())
    total_after = sum(after.values())
    print('net before_um after_um gain_um')
    for name in rows:
        print('%s %.1f %.1f %+.1f' % (name, before.get(name, 0.0), after.get(name, 0.0),
                                      after.get(name, 0.0) - before.get(name, 0.0)))
    print('# %d nets: %.1f um before, %.1f um after, %+.1f um' % (len(names), total_before, total_after,
                                                                 total_after - total_before))


if __name__ == '__main__':
    main()
