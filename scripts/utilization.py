#!/usr/bin/env python3
"""Utilization of a level as the specification defines it, at the start of placement and at the end."""

import argparse
import sys

from layout_views import LayoutError, is_standard_cell, macro_of, platform_lefs, read_def, read_lef_macros


def core_box(rows, macros):
    """The core as the bounding box of the rows, in um."""
    if not rows:
        raise LayoutError("the layout has no rows")
    site = macros.get(rows[0]["site"])
    if site is None or site["height"] is None:
        raise LayoutError("no LEF size for the row site %s" % rows[0]["site"])
    left = min(row["x"] for row in rows)
    right = max(row["x"] + row["width"] for row in rows)
    bottom = min(row["y"] for row in rows)
    top = max(row["y"] for row in rows) + site["height"]
    return left, bottom, right, top


def measure(path, macros, partition_masters):
    """Areas in um2 of one layout: core, partitions with their channels, SRAMs and standard cells."""
    layout = read_def(path)
    left, bottom, right, top = core_box(layout["rows"], macros)
    core_area = (right - left) * (top - bottom)

    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    partitions = []
    for name, component in layout["components"].items():
        macro = macro_of(macros, component, name)
        area = macro["width"] * macro["height"]
        if component["master"] in partition_masters:
            if component["place"] is None:
                raise LayoutError("partition %s is not placed" % name)
            partitions.append((component["place"][0], component["place"][1], macro["width"], macro["height"]))
        elif macro["class"].startswith("BLOCK"):
            macro_area += area
        elif is_standard_cell(macro):
            cell_area += area
            if name.startswith("spare_"):
                spare_area += area

    # At the top, the partitions and the channels between neighbours in a row leave the core.
    partitions.sort()
    partition_area = sum(width * height for x, y, width, height in partitions)
    channel_area = 0.0
    for (x, y, width, height), (next_x, next_y, next_width, next_height) in zip(partitions, partitions[1:]):
        if abs(next_y - y) < 0.01:
            channel_area += max(next_x - x - width, 0.0) * min(height, next_height)
    own_core = core_area - partition_area - channel_area
    if own_core <= 0.0:
        raise LayoutError("no core area is left outside the partitions in %s" % path)
    return {
        "core": core_area,
        "partitions": partition_area + channel_area if partitions else None,
        "sram": macro_area,
        "cells": cell_area,
        "utilization": 100.0 * (cell_area + macro_area) / own_core,
        "spares": spare_area,
        "utilization_without_spares": 100.0 * (cell_area - spare_area + macro_area) / own_core,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="placed layout, before the clock trees and repair")
    parser.add_argument("--final-def", help="final layout, reported only")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or partitions, beside the platform's")
    parser.add_argument("--partition-master", action="append", default=[], help="master of a hardened partition (top only)")
    parser.add_argument("--target-pct", type=float, required=True, help="the specification's starting utilization")
    arguments = parser.parse_args()

    try:
        macros = read_lef_macros(platform_lefs() + arguments.lef)
        layouts = [("start", measure(arguments.start_def, macros, arguments.partition_master))]
        if arguments.final_def:
            layouts.append(("final", measure(arguments.final_def, macros, arguments.partition_master)))
    except LayoutError as error:
        print("FAIL: %s" % error)
        return 1

    for stage, figures in layouts:
        print("FIGURE core_area_%s_um2 %.1f" % (stage, figures["core"]))
        if figures["partitions"] is not None:
            print("FIGURE partition_and_channel_area_%s_um2 %.1f" % (stage, figures["partitions"]))
            print("FIGURE sram_area_%s_um2 %.1f" % (stage, figures["sram"]))
        print("FIGURE standard_cell_area_%s_um2 %.1f" % (stage, figures["cells"]))
        print("FIGURE utilization_%s_pct %.2f" % (stage, figures["utilization"]))
        print("FIGURE spare_cell_area_%s_um2 %.1f" % (stage, figures["spares"]))
        print("FIGURE utilization_%s_without_spares_pct %.2f" % (stage, figures["utilization_without_spares"]))
    if not arguments.final_def:
        print("note: no final layout given, so only the placed layout is measured")

    # The target is judged on the placed layout, because the clock trees, hold buffers and timing
    # repair that come later add area that the floorplan does not plan for.
    utilization = layouts[0][1]["utilization"]
    verdict = "PASS" if utilization >= arguments.target_pct else "FAIL"
    print("utilization at start: %s (%.2f%%, target at least %.0f%%)" % (verdict, utilization, arguments.target_pct))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
