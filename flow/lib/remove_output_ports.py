#!/usr/bin/env python3
"""Copies a flat gate netlist with some output ports turned into inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: remove_output_ports.py NETLIST_IN NETLIST_OUT PORT..")
        return 1
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            print("no output declaration of %s in %s" % (port, source))
            return 1
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        if len(kept) != len(names) - 1:
            print("%s is not in the port list of %s" % (port, source))
            return 1
        text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
