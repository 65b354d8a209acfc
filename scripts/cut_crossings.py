#!/usr/bin/env python3
"""Nets that cross vertical cut lines of a placed layout, against the horizontal tracks left there."""

import argparse
import collections
import re
import sys

from layout_views import LayoutError, platform_lefs

ORIENTS = ("N", "FN", "S", "FS")


def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError:
        raise LayoutError("missing settings %s" % path)
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class, pin directions, block pin centers and obstruction layers of every LEF macro."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError:
            raise LayoutError("missing LEF %s" % path)
        macro = None
        pin = None
        in_obs = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": "", "width": None, "height": None, "directions": {}, "pins": {}, "obstructions": set()}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not in_obs:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["width"] = float(words[1])
                    macro["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    layer = None
                elif pin and words[0] == "DIRECTION":
                    macro["directions"][pin] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and macro["class"].startswith("BLOCK") and pin not in macro["pins"]:
                    left, bottom, right, top = (float(value) for value in words[1:5])
                    macro["pins"][pin] = ((left + right) / 2, (bottom + top) / 2, layer)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "LAYER" and macro["class"].startswith("BLOCK"):
                    macro["obstructions"].add(words[1])
                elif in_obs and words[0] == "END" and len(words) == 1:
                    in_obs = False
                elif words[:2] == ["END", name]:
                    macro = None
    return macros


def def_section(text, section, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise LayoutError("%s has no %s section" % (path, section))
    statements = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    if any(words[0] != "-" for words in statements):
        raise LayoutError("can't read the %s section of %s" % (section, path))
    return statements


def placement(words, scale):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            return int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5]
    return None


def read_layout(path, macros):
    try:
        with open(path) as handle:
            text = handle.read().replace("\\", "")
    except OSError:
        raise LayoutError("missing DEF %s" % path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise LayoutError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    tracks = collections.defaultdict(list)
    for match in re.finditer(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        start, count, step = (int(value) for value in match.groups()[:3])
        tracks[match.group(4)].extend((start + index * step) / scale for index in range(count))

    components = {}
    for words in def_section(text, "COMPONENTS", path):
        master = macros.get(words[2])
        if master is None or master["width"] is None:
            raise LayoutError("no LEF for %s (%s)" % (words[2], words[1]))
        place = placement(words, scale)
        if place is None:
            raise LayoutError("%s is not placed, and the count needs a placed layout" % words[1])
        if place[2] not in ORIENTS:
            raise LayoutError("%s has orientation %s" % (words[1], place[2]))
        components[words[1]] = {"master": words[2], "place": place}

    pins = {}
    for words in def_section(text, "PINS", path):
        place = placement(words, scale)
        if place is None:
            raise LayoutError("pin %s is not placed" % words[1])
        pins[words[1]] = place[:2]

    nets = {}
    for words in def_section(text, "NETS", path):
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        terminals = []
        for index, word in enumerate(words):
            if word == "+":
                break
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                terminals.append((words[index + 1], words[index + 2]))
        nets[words[1]] = terminals
    return {"die": die, "tracks": tracks, "components": components, "pins": pins, "nets": nets}


def terminal_point(layout, macros, instance, pin):
    """Location of a net terminal: a block's pin center, a standard cell's center, a port's place."""
    if instance == "PIN":
        return layout["pins"][pin]
    component = layout["components"].get(instance)
    if component is None:
        raise LayoutError("a net connects the unknown instance %s" % instance)
    macro = macros[component["master"]]
    x, y, orient = component["place"]
    width, height = macro["width"], macro["height"]
    if pin not in macro["pins"]:
        return x + width / 2, y + height / 2
    pin_x, pin_y, layer = macro["pins"][pin]
    if orient in ("FN", "S"):
        pin_x = width - pin_x
    if orient in ("S", "FS"):
        pin_y = height - pin_y
    return x + pin_x, y + pin_y


def group_of(name, depth):
    """The driver's hierarchy down to the given depth, without generate indices."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "top level"
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:min(depth, len(parts) - 1)])


def net_drivers(layout, macros):
    """The driving instance of every net, and the input net of every buffer and inverter."""
    drivers = {}
    buffer_inputs = {}
    for name, terminals in layout["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            master = layout["components"][instance]["master"]
            direction = macros[master]["directions"].get(pin)
            if direction == "OUTPUT":
                drivers[name] = instance
            elif direction == "INPUT" and pin == "A" and master.startswith(("BUF", "INV", "HB")):
                buffer_inputs[instance] = name
    return drivers, buffer_inputs


def source_group(net, drivers, buffer_inputs, depth):
    """The group of the logic that a net carries, found back through repair's buffers and inverters."""
    seen = set()
    while net in drivers and drivers[net] in buffer_inputs and net not in seen:
        seen.add(net)
        net = buffer_inputs[drivers[net]]
    if net not in drivers:
        return "port"
    return group_of(drivers[net], depth)


def layer_adjustments(settings):
    lowest = int(settings["min_routing_layer"].lstrip("M"))
    highest = int(settings["max_routing_layer"].lstrip("M"))
    adjustments = {}
    for number in range(lowest, highest + 1):
        adjustments["M%d" % number] = float(settings["route_adjustment_low" if number <= 3 else "route_adjustment_high"])
    return adjustments


def free_tracks(layout, macros, layer, cut, reach, bottom, top):
    """Track lines of a horizontal layer that run free of obstructing blocks from reach um west of
    the cut to reach um east of it. A channel between two blocks gives no way across."""
    blocked = []
    for component in layout["components"].values():
        macro = macros[component["master"]]
        if layer not in macro["obstructions"]:
            continue
        x, y, orient = component["place"]
        if x < cut + reach and x + macro["width"] > cut - reach:
            blocked.append((y, y + macro["height"]))
    return sum(1 for track in layout["tracks"][layer]
               if bottom <= track <= top and not any(low <= track <= high for low, high in blocked))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or partitions, beside the platform's")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for routing layers and adjustments")
    parser.add_argument("--cut", action="append", type=float, required=True, help="x of a vertical cut, in um")
    parser.add_argument("--horizontal", default="M2,M4,M6", help="horizontal routing layers")
    parser.add_argument("--reach", type=float, default=10.0, help="um on each side of a cut that a track must run free")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a driver group")
    parser.add_argument("--groups", type=int, default=8, help="driver groups listed at each cut")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(platform_lefs() + arguments.lef)
        settings = read_settings(arguments.settings)
        missing = [name for name in ("min_routing_layer", "max_routing_layer", "route_adjustment_low", "route_adjustment_high")
                   if name not in settings]
        if missing:
            raise LayoutError("settings lack %s" % ", ".join(missing))
        adjustments = layer_adjustments(settings)
        layout = read_layout(arguments.def_file, macros)
        left, bottom, right, top = layout["die"]
        layers = [layer for layer in arguments.horizontal.split(",") if layer in adjustments]
        for layer in layers:
            if not layout["tracks"][layer]:
                raise LayoutError("the DEF has no tracks on %s" % layer)
        for cut in arguments.cut:
            if not left < cut < right:
                raise LayoutError("cut at x %.1f lies outside the die" % cut)

        drivers, buffer_inputs = net_drivers(layout, macros)
        spans = []
        for name, terminals in layout["nets"].items():
            if len(terminals) < 2:
                continue
            xs = [terminal_point(layout, macros, instance, pin)[0] for instance, pin in terminals]
            spans.append((min(xs), max(xs), name, terminals))
    except (LayoutError, KeyError, ValueError, IndexError) as error:
        print("FAIL: %s" % error)
        return 1

    for cut in arguments.cut:
        crossing = [(name, terminals) for low, high, name, terminals in spans if low < cut < high]
        groups = collections.Counter(source_group(name, drivers, buffer_inputs, arguments.depth) for name, terminals in crossing)
        counts = {layer: free_tracks(layout, macros, layer, cut, arguments.reach, bottom, top) for layer in layers}
        capacity = sum(count * (1.0 - adjustments[layer]) for layer, count in counts.items())
        if capacity <= 0.0:
            print("FAIL: no free horizontal track at x %.1f" % cut)
            return 1
        print("cut x %.1f: %d nets cross, %.0f tracks after adjustment (%s), %.0f%%"
              % (cut, len(crossing), capacity,
                 ", ".join("%s %d" % (layer, count) for layer, count in counts.items()),
                 100.0 * len(crossing) / capacity))
        for group, count in groups.most_common(arguments.groups):
            print("  %6d  %s" % (count, group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
