#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of its level's flow settings."""

import argparse
import glob
import os
import re
import sys
from fnmatch import fnmatchcase

PLATFORM_LEFS = "platforms/asap7/lef/*.lef"
# Taps, end caps and fill do not count toward utilization.
UNCOUNTED_CLASSES = ("WELLTAP", "ENDCAP", "SPACER")
# The spare groups go into an outline that the floorplan sized without them, so its target leaves
# them out. The level's own utilization check counts them.
SPARE_PREFIX = "spare_"
LEGAL_MACRO_ORIENTS = {"N", "S", "FN", "FS"}


def tcl_list(text):
    """A Tcl list of words and braced sublists, as nested Python lists."""
    stack = [[]]
    word = ""
    for character in text:
        if character == "{":
            stack.append([])
        elif character == "}":
            if word:
                stack[-1].append(word)
                word = ""
            inner = stack.pop()
            stack[-1].append(inner)
        elif character.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += character
    if word:
        stack[-1].append(word)
    return stack[0]


def read_settings(path):
    """The `set NAME VALUE` lines of a Tcl settings file; a braced value becomes a list, and may
    run over several lines until its braces close."""
    settings = {}
    with open(path) as handle:
        lines = iter(handle.read().splitlines())
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                following = next(lines, None)
                if following is None:
                    raise ValueError("setting %s in %s has no closing brace" % (name, path))
                value += "\n" + following
            settings[name] = tcl_list(value)[0]
        else:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Size and class of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    sizes[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[:1] == ["CLASS"]:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["width"] = float(words[1])
                    sizes[name]["height"] = float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def def_statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    """The die, rows, components, pins and nets of a DEF, in um, with escapes removed."""
    with open(path) as handle:
        text = handle.read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x = match.groups()[1:6]
        rows.append((float(x) / units, float(y) / units, int(count_x) * int(step_x) / units))

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        place = None
        halo = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
            if word == "HALO":
                start = index + 2 if words[index + 1] == "SOFT" else index + 1
                halo = [float(value) / units for value in words[start:start + 4]]
        components[words[1]] = {"master": words[2], "place": place, "halo": halo}

    pins = {}
    for words in def_statements(text, "PINS"):
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        special = "SPECIAL" in words
        pins[words[1]] = {"net": words[words.index("NET") + 1], "layers": layers, "place": place, "special": special}

    nets = {}
    wire_layers = set()
    for words in def_statements(text, "NETS"):
        connections = []
        in_wiring = False
        for index, word in enumerate(words):
            in_wiring = in_wiring or word == "+"
            if not in_wiring and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                wire_layers.add(words[index + 1])
        nets[words[1]] = connections

    special_layers = set()
    for words in def_statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                special_layers.add(words[index + 1])

    blockages = len(re.findall(r"^\s*-\s*PLACEMENT", text, re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers, "placement_blockages": blockages}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_core(design, sizes, settings, failures, figures):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + float(settings["row_height"])
    width = right - left
    height = top - bottom
    core_area = width * height

    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size is None:
            failures.append("no LEF size for %s (%s)" % (component["master"], name))
            continue
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            macro_area += area
        elif any(kind in size["class"] for kind in UNCOUNTED_CLASSES):
            pass
        elif name.startswith(SPARE_PREFIX):
            spare_area += area
        else:
            cell_area += area
        if component["place"] is None:
            failures.append("%s is not placed" % name)

    # At the top, utilization counts cells and SRAMs over the core outside the partitions and
    # the channels between them.
    partitions = sorted((component["place"][0], component["place"][1], sizes[component["master"]])
                        for component in design["components"].values()
                        if component["master"] in settings.get("partition_masters", []) and component["place"])
    partition_area = sum(size["width"] * size["height"] for x, y, size in partitions)
    channel_area = 0.0
    for (x, y, size), (next_x, next_y, next_size) in zip(partitions, partitions[1:]):
        gap = next_x - x - size["width"]
        if abs(next_y - y) > 0.01 or gap > float(settings.get("max_partition_gap", 10.0)) + 0.01:
            failures.append("partitions at x %.2f and %.2f are not in a row at most %s um apart"
                            % (x, next_x, settings.get("max_partition_gap", 10.0)))
        channel_area += max(gap, 0.0) * min(size["height"], next_size["height"])
    own_area = cell_area + macro_area - partition_area
    own_core = core_area - partition_area - channel_area
    utilization = 100.0 * own_area / own_core
    target = 100.0 * float(settings["core_utilization"])
    figures["core"] = "%.3f x %.3f um" % (width, height)
    figures["utilization"] = "%.1f%% (target %.0f%%)" % (utilization, target)
    if spare_area:
        figures["utilization"] += ", %.1f%% with the spare cells" % (100.0 * (own_area + spare_area) / own_core)
    if abs(utilization - target) > 2.0:
        failures.append("utilization %.1f%% is outside %.0f%% +- 2" % (utilization, target))

    if "core_aspect" in settings:
        aspect = height / width
        figures["aspect"] = "%.3f" % aspect
        if abs(aspect - float(settings["core_aspect"])) > 0.01 * float(settings["core_aspect"]):
            failures.append("core height over width is %.3f, not %s" % (aspect, settings["core_aspect"]))


def check_pins(design, settings, failures):
    left, bottom, right, top = design["die"]
    middle = (left + right) / 2
    edges = {
        "north_pins": lambda x, y: y >= top - 0.5,
        "south_pins": lambda x, y: y <= bottom + 0.5,
        "west_pins": lambda x, y: x <= left + 0.5,
        "east_pins": lambda x, y: x >= right - 0.5,
        "south_west_pins": lambda x, y: y <= bottom + 0.5 and x < middle,
        "south_east_pins": lambda x, y: y <= bottom + 0.5 and x > middle,
    }
    planned = set()
    for setting, on_edge in edges.items():
        for pattern in settings.get(setting, []):
            matched = [name for name, pin in design["pins"].items()
                       if not pin["special"] and fnmatchcase(name, pattern)]
            if not matched:
                failures.append("pin pattern %s of %s matches no pin" % (pattern, setting))
            for name in matched:
                planned.add(name)
                place = design["pins"][name]["place"]
                if place is None:
                    failures.append("pin %s is not placed" % name)
                elif not on_edge(*place):
                    failures.append("pin %s at (%.2f, %.2f) is not on its planned side (%s)"
                                    % (name, place[0], place[1], setting))
    for name, pin in design["pins"].items():
        if not pin["special"] and name not in planned:
            failures.append("pin %s has no planned side" % name)


def check_macros(design, sizes, settings, failures):
    halo = float(settings.get("macro_halo", 0))
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size is None or not size["class"].startswith("BLOCK") or component["place"] is None:
            continue
        orient = component["place"][2]
        if orient not in LEGAL_MACRO_ORIENTS:
            failures.append("macro %s has orientation %s" % (name, orient))
        if halo > 0 and (component["halo"] is None or min(component["halo"]) < halo - 1e-6):
            if not design["placement_blockages"]:
                failures.append("macro %s has no halo or keep-out of %.1f um" % (name, halo))


def check_layers(design, settings, failures):
    lowest = layer_number(settings["min_routing_layer"])
    highest = layer_number(settings["max_routing_layer"])
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            number = layer_number(layer)
            if number is None or number > highest or (not pin["special"] and number < lowest):
                failures.append("pin %s is on %s, outside %s to %s"
                                % (name, layer, settings["min_routing_layer"], settings["max_routing_layer"]))
    for layer in sorted(design["wire_layers"] | design["special_layers"]):
        number = layer_number(layer)
        if number is not None and number > highest:
            failures.append("wires on %s, above %s" % (layer, settings["max_routing_layer"]))


def check_scan(design, settings, failures, figures):
    readers = {}
    output_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
            if pin in ("QN", "Y"):
                output_net[instance] = net

    def is_buffer(instance):
        master = design["components"].get(instance, {}).get("master", "")
        return master.startswith(("BUF", "HB", "INV"))

    # Scan inputs and ports reached from a net through buffers and inverters alone, since
    # repair may put either on a chain.
    def reached(net):
        scan_inputs = []
        ports = set()
        nets = [net]
        while nets:
            current = nets.pop()
            for instance, pin in readers.get(current, []):
                if pin == "SI":
                    scan_inputs.append(instance)
                elif instance == "PIN":
                    ports.add(pin)
                elif pin == "A" and is_buffer(instance) and instance in output_net:
                    nets.append(output_net[instance])
        return scan_inputs, ports

    longest = int(settings.get("max_chain_length", 2000))
    chains = sorted(int(chain) for clock, numbers in settings["scan_chains"] for chain in numbers)
    lengths = []
    for chain in chains:
        port_in = "scan_in[%d]" % chain
        port_out = "scan_out[%d]" % chain
        if port_in not in design["pins"] or port_out not in design["pins"]:
            failures.append("chain %d has no scan_in or scan_out pin" % chain)
            continue
        net = design["pins"][port_in]["net"]
        flops = []
        seen = set()
        while True:
            scan_inputs, ports = reached(net)
            if port_out in ports and not scan_inputs:
                break
            if len(scan_inputs) != 1 or scan_inputs[0] in seen:
                failures.append("chain %d breaks after %d flops at net %s" % (chain, len(flops), net))
                flops = None
                break
            flop = scan_inputs[0]
            seen.add(flop)
            flops.append(flop)
            net = output_net.get(flop)
            if net is None:
                failures.append("chain %d stops at %s, whose QN drives nothing" % (chain, flop))
                flops = None
                break
        if flops is None:
            continue
        lengths.append(len(flops))
        if not flops:
            failures.append("chain %d holds no flop" % chain)
        elif len(flops) > longest:
            failures.append("chain %d holds %d flops, over %d" % (chain, len(flops), longest))
        elif re.search(r"\.stage1(\[\d+\])?\$", flops[-1]):
            failures.append("chain %d ends on the synchronizer first stage %s" % (chain, flops[-1]))
    figures["scan chains"] = " ".join(str(length) for length in lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or partitions, beside the platform's")
    arguments = parser.parse_args()

    failures = []
    figures = {}
    try:
        settings = read_settings(arguments.settings)
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1
    missing = [name for name in ("core_utilization", "row_height", "min_routing_layer", "max_routing_layer", "scan_chains")
               if name not in settings]
    if missing:
        print("FAIL: settings lack %s" % ", ".join(missing))
        return 1
    lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), PLATFORM_LEFS)))
    lefs += arguments.lef
    if not lefs:
        print("FAIL: no platform LEF found")
        return 1
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    if not design["rows"] or not design["components"]:
        print("FAIL: %s has no rows or no components" % arguments.def_file)
        return 1

    check_core(design, sizes, settings, failures, figures)
    check_pins(design, settings, failures)
    check_macros(design, sizes, settings, failures)
    check_layers(design, settings, failures)
    check_scan(design, settings, failures, figures)

    for name, value in figures.items():
        print("%-12s %s" % (name, value))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
