#!/usr/bin/env python3
"""Give the registers of a resynthesised netlist the instance names that they have in the layout an
ECO starts from, where the two names differ only in the synthesis's cell-type suffix (such as
$_DFF_P_ against $_DFFE_PP_). Nothing else changes. Writes the renamed netlist and one line for each
renamed register.

Usage: keep_register_names.py START_NETLIST SYNTH_NETLIST OUT_NETLIST
"""
import re
import sys

# An escaped instance name of a register, as synthesis writes it: \path$_TYPE_ followed by a space
REGISTER = re.compile(r'\\(\S+?)(\$_[A-Z0-9]+_[A-Z0-9]*_?) ')


def registers(text):
    names = {}
    for match in REGISTER.finditer(text):
        names.setdefault(match.group(1), set()).add(match.group(1) + match.group(2))
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_path, synth_path, out_path = sys.argv[1:]
    start = registers(open(start_path).read())
    text = open(synth_path).read()
    synth = registers(text)
    renames = {}
    for base, names in sorted(synth.items()):
        if base not in start or len(names) != 1 or len(start[base]) != 1:
            continue
        old, new = next(iter(names)), next(iter(start[base]))
        if old != new:
            renames[old] = new
    for old, new in renames.items():
        count = text.count('\\' + old + ' ')
        if count != 1:
            sys.exit(f'keep_register_names: {old} occurs {count} times in {synth_path}, expected once')
        text = text.replace('\\' + old + ' ', '\\' + new + ' ')
    with open(out_path, 'w') as out:
        out.write(text)
    for old, new in renames.items():
        print(f'renamed {old} -> {new}')
    print(f'keep_register_names: {len(renames)} registers renamed')


if __name__ == '__main__':
    main()
