#!/usr/bin/env python3
"""Copy of a SPEF with the D_NET sections of the listed nets only, header and name map kept."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('nets', help='file of net names, one a line')
    parser.add_argument('output')
    parser.add_argument('--no-load', nargs='*', default=[], help='nets with a driver and no load')
    arguments = parser.parse_args()
    wanted = {line.strip().replace('\\', '') for line in open(arguments.nets) if line.strip()}

    names = {}
    kept = set()
    with open(arguments.spef) as source, open(arguments.output, 'w') as output:
        section = None
        keep = True
        for line in source:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = 'nets'
                key = line.split()[1]
                name = names.get(key, key).replace('\\', '')
                keep = name in wanted
                if keep:
                    kept.add(name)
            elif section == 'map' and line.startswith('*') and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if section != 'nets' or keep:
                output.write(line)
            if section == 'nets' and line.startswith('*END'):
                keep = True
                section = 'between'
    missing = sorted(wanted - kept)
    print('spef_subset: %d of %d nets kept' % (len(kept), len(wanted)))
    # A net with a driver and no load has no entry, and the listed ones must be such nets.
    unexpected = sorted(set(missing) - set(arguments.no_load))
    if missing:
        print('spef_subset: not in %s: %s' % (arguments.spef, ' '.join(missing)))
    if unexpected:
        print('spef_subset: missing and not known to have no load: %s' % ' '.join(unexpected), file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
