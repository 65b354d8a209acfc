#!/usr/bin/env python3
"""Puts the routes of the changed nets from a scratch DEF into the patched DEF of an ECO."""

import argparse
import re
import sys

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
ROUTING_KEYWORDS = {"RECT", "NEW", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}


class SpliceError(Exception):
    pass


def read_def(path):
    """Lines of the file, kept with their own line ends, and the first and after-last line of each
    entry of its NETS, SPECIALNETS and VIAS sections."""
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SpliceError("cannot read %s: %s" % (path, error.strerror))
    sections = {"NETS": {}, "SPECIALNETS": {}, "VIAS": {}}
    seen = set()
    section = None
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if section is None:
            if words and words[0] in sections and len(words) == 3 and words[2] == ";":
                section = words[0]
                seen.add(section)
            continue
        if start is None:
            if words[:2] == ["END", section]:
                section = None
                continue
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise SpliceError("%s line %d: cannot parse %r" % (path, number + 1, line.strip()))
            start = number
        if line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            if name in sections[section]:
                raise SpliceError("%s line %d: %s appears twice in %s" % (path, start + 1, name, section))
            sections[section][name] = (start, number + 1)
            start = None
    if section is not None:
        raise SpliceError("%s ends inside its %s section" % (path, section))
    if "NETS" not in seen:
        raise SpliceError("%s has no NETS section" % path)
    return lines, sections


def entry_text(layout, section, name):
    lines, sections = layout
    first, end = sections[section][name]
    return "".join(lines[first:end])


def split_wiring(text):
    """The entry as it reads without wires, and the wiring that follows."""
    match = WIRING.search(text)
    if match is None:
        return text, ""
    ending = "\r\n" if text.endswith("\r\n") else "\n"
    return text[:match.start()].rstrip() + " ;" + ending, text[match.start():]


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", split_wiring(text)[0]))


def used_vias(wiring):
    names = set()
    for word in re.findall(r"\)\s+([^\s()+;*]+)", wiring):
        if word not in ROUTING_KEYWORDS and not word.lstrip("-").isdigit():
            names.add(word)
    return names


def splice(patched, routed, names):
    patched_nets = patched[1]["NETS"]
    routed_nets = routed[1]["NETS"]
    routed_special = routed[1]["SPECIALNETS"]

    # changed nets
    for name in names:
        for label, nets in (("patched", patched_nets), ("routed", routed_nets)):
            if name not in nets:
                raise SpliceError("%s is not in the NETS of the %s DEF" % (name, label))
        text = entry_text(routed, "NETS", name)
        pins = connections(text)
        if pins != connections(entry_text(patched, "NETS", name)):
            raise SpliceError("%s connects other pins in the routed DEF" % name)
        wiring = split_wiring(text)[1]
        if len(pins) > 1 and not wiring:
            raise SpliceError("%s has no wires in the routed DEF" % name)
        for via in sorted(used_vias(wiring)):
            if via in routed[1]["VIAS"] and (via not in patched[1]["VIAS"] or
                                             entry_text(routed, "VIAS", via) != entry_text(patched, "VIAS", via)):
                raise SpliceError("%s uses via %s, which the patched DEF lacks or defines otherwise" % (name, via))

    # held nets
    # A held net comes back as it was, or as a special net whose NETS entry has lost its wires.
    chosen = set(names)
    for name in routed_nets:
        if name not in patched_nets:
            raise SpliceError("net %s is only in the routed DEF" % name)
    for name in patched_nets:
        if name in chosen:
            continue
        old_text = entry_text(patched, "NETS", name)
        new_text = entry_text(routed, "NETS", name) if name in routed_nets else None
        if new_text == old_text:
            continue
        if new_text is None and name not in routed_special:
            raise SpliceError("held net %s is missing from the routed DEF" % name)
        if name not in routed_special or new_text not in (None, split_wiring(old_text)[0]):
            raise SpliceError("held net %s was written differently in the routed DEF" % name)
        if split_wiring(old_text)[1] and not split_wiring(entry_text(routed, "SPECIALNETS", name))[1]:
            raise SpliceError("held net %s lost its wires in the routed DEF" % name)

    lines, sections = patched
    starts = {sections["NETS"][name][0]: name for name in names}
    output = []
    number = 0
    while number < len(lines):
        name = starts.get(number)
        if name is None:
            output.append(lines[number])
            number += 1
        else:
            output.append(entry_text(routed, "NETS", name))
            number = sections["NETS"][name][1]
    return "".join(output)


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise SpliceError("cannot read %s: %s" % (path, error.strerror))
    if not names:
        raise SpliceError("%s lists no net" % path)
    return list(dict.fromkeys(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the netlist edits, whose changed nets have no wires")
    parser.add_argument("routed", help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("nets", help="file of the changed nets, one name a line")
    parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()
    try:
        names = read_names(arguments.nets)
        text = splice(read_def(arguments.patched), read_def(arguments.routed), names)
    except SpliceError as error:
        print("FAIL: %s" % error)
        return 1
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)
    print("spliced %d nets into %s" % (len(names), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
