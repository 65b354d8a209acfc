#!/usr/bin/env python3
"""Setup slack of each endpoint before and after a change, from two endpoint reports, with the
worst change on endpoints that the change did not touch."""
import argparse
import re


def slacks(path):
    result = {}
    for line in open(path):
        match = re.match(r'(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)', line)
        if match:
            name = match.group(1)
            value = float(match.group(4))
            result[name] = min(value, result.get(name, value))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--critical-ps', type=float, default=100.0, help='slack under which an endpoint counts as critical')
    parser.add_argument('--list', type=int, default=10, help='endpoints listed with the largest loss')
    parser.add_argument('--touched', action='append', default=[], help='endpoint pattern of the changed cones')
    arguments = parser.parse_args()
    before = slacks(arguments.before)
    after = slacks(arguments.after)
    if not before or not after:
        raise SystemExit('slack_change: no endpoint read')
    touched = [re.compile(pattern) for pattern in arguments.touched]
    changes = []
    for name in before.keys() & after.keys():
        if not any(pattern.search(name) for pattern in touched):
            changes.append((after[name] - before[name], name))
    changes.sort()
    print('endpoints: %d before, %d after, %d compared' % (len(before), len(after), len(changes)))
    print('worst setup slack: %.1f ps before, %.1f ps after' % (min(before.values()), min(after.values())))
    for pattern in touched:
        for name in sorted(after):
            if pattern.search(name):
                print('changed endpoint %s: %.1f ps' % (name, after[name]))
    worst_change, worst_name = changes[0]
    print('worst slack change on untouched endpoints: %+.1f ps at %s (%.1f to %.1f ps)'
          % (worst_change, worst_name, before[worst_name], after[worst_name]))
    print('untouched endpoints that lost more than 1 ps: %d' % sum(1 for change, _ in changes if change < -1.0))
    critical = [(change, name) for change, name in changes if after[name] < arguments.critical_ps]
    if critical:
        change, name = critical[0]
        print('worst slack change on untouched endpoints under %.0f ps: %+.1f ps at %s (%.1f to %.1f ps)'
              % (arguments.critical_ps, change, name, before[name], after[name]))
    for change, name in changes[:arguments.list]:
        print('  %+.1f ps %s (%.1f to %.1f ps)' % (change, name, before[name], after[name]))


if __name__ == '__main__':
    main()
