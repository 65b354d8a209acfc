"""DEF components and rows, LEF macro sizes and classes, for the project's sign-off scripts."""

import glob
import os
import re

PLATFORM_LEFS = "platforms/asap7/lef/*.lef"
# Taps, end caps and fill are no standard cells for the area and count figures.
PHYSICAL_CLASSES = ("WELLTAP", "ENDCAP", "SPACER")


class LayoutError(Exception):
    pass


def platform_lefs():
    lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), PLATFORM_LEFS)))
    if not lefs:
        raise LayoutError("no platform LEF under $FLOW_HOME")
    return lefs


def read_lef_macros(paths):
    """Class, width and height in um of every LEF macro and site."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError("missing LEF %s" % path)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2 and name is None:
                    name = words[1]
                    macros[name] = {"class": "", "width": None, "height": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path):
    """Units, rows and components (master and placement in um) of a DEF."""
    if not os.path.isfile(path):
        raise LayoutError("missing DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise LayoutError("%s has no UNITS or COMPONENTS section" % path)
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x = (int(value) for value in match.groups()[2:7])
        rows.append({"site": match.group(2), "x": x / scale, "y": y / scale, "width": count_x * step_x / scale})

    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError("can't read the component statement: %s" % " ".join(words[:8]))
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components[words[1]] = {"master": words[2], "place": place}
    if len(components) != int(section.group(1)):
        raise LayoutError("%s declares %s components and holds %d" % (path, section.group(1), len(components)))
    return {"rows": rows, "components": components}


def is_standard_cell(macro):
    return macro["class"].startswith("CORE") and not any(kind in macro["class"] for kind in PHYSICAL_CLASSES)


def macro_of(macros, component, name):
    macro = macros.get(component["master"])
    if macro is None or macro["width"] is None:
        raise LayoutError("no LEF size for %s (%s)" % (component["master"], name))
    return macro
