#!/usr/bin/env python3
"""Marks each spare group of a spare plan on a picture of exactly the die, with ImageMagick."""
import argparse
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plan', required=True, help='spare_plan.txt of the spare stage')
    parser.add_argument('--die', required=True, type=float, nargs=2, help='die width and height in um')
    parser.add_argument('--picture', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    size = subprocess.run(['identify', '-format', '%w %h', arguments.picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / arguments.die[0]
    scale_y = height / arguments.die[1]
    draws = []
    groups = 0
    for line in open(arguments.plan):
        words = line.split()
        if not words or words[0] == 'group':
            continue
        x, y, spread = float(words[4]), float(words[5]), float(words[6])
        half = max(spread / 2, 2.0)
        x0, x1 = (x - half) * scale_x, (x + half) * scale_x
        y0, y1 = height - (y + half) * scale_y, height - (y - half) * scale_y
        draws += ['-draw', 'rectangle %.0f,%.0f %.0f,%.0f' % (x0, y0, x1, y1)]
        groups += 1
    if not groups:
        raise SystemExit('mark_spares: no group in %s' % arguments.plan)
    subprocess.run(['convert', arguments.picture, '-fill', 'none', '-stroke', '#e0301e', '-strokewidth', '4']
                   + draws + [arguments.out], check=True)
    print('mark_spares: %d groups marked' % groups)


if __name__ == '__main__':
    main()
