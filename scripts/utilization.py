#!/usr/bin/env python3
"""Utilization of a level as the specification defines it, from its layout."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or partitions, beside the platform's")
    parser.add_argument("--partition-master", action="append", default=[], help="master of a hardened partition (top only)")
    parser.add_argument("--target-pct", type=float, required=True, help="the specification's utilization")
    parser.add_argument("--tolerance-pct", type=float, default=2.0, help="points that the figure may lie below the target")
    arguments = parser.parse_args()

    try:
        macros = read_lef_macros(platform_lefs() + arguments.lef)
        layout = read_def(arguments.def_file)
        left, bottom, right, top = core_box(layout["rows"], macros)
        core_area = (right - left) * (top - bottom)

        cell_area = 0.0
        macro_area = 0.0
        partitions = []
        for name, component in layout["components"].items():
            macro = macro_of(macros, component, name)
            area = macro["width"] * macro["height"]
            if component["master"] in arguments.partition_master:
                if component["place"] is None:
                    raise LayoutError("partition %s is not placed" % name)
                partitions.append((component["place"][0], component["place"][1], macro["width"], macro["height"]))
            elif macro["class"].startswith("BLOCK"):
                macro_area += area
            elif is_standard_cell(macro):
                cell_area += area

        # At the top, the partitions and the channels between neighbours in a row leave the core.
        partitions.sort()
        partition_area = sum(width * height for x, y, width, height in partitions)
        channel_area = 0.0
        for (x, y, width, height), (next_x, next_y, next_width, next_height) in zip(partitions, partitions[1:]):
            if abs(next_y - y) < 0.01:
                channel_area += max(next_x - x - width, 0.0) * min(height, next_height)
        own_core = core_area - partition_area - channel_area
        if own_core <= 0.0:
            raise LayoutError("no core area is left outside the partitions")
    except LayoutError as error:
        print("FAIL: %s" % error)
        return 1

    utilization = 100.0 * (cell_area + macro_area) / own_core
    print("FIGURE core_area_um2 %.1f" % core_area)
    if partitions:
        print("FIGURE partition_and_channel_area_um2 %.1f" % (partition_area + channel_area))
        print("FIGURE sram_area_um2 %.1f" % macro_area)
    print("FIGURE standard_cell_area_um2 %.1f" % cell_area)
    print("FIGURE utilization_pct %.2f" % utilization)

    # The target sets the die's cost, so a layout whose utilization falls below it wastes area;
    # the growth that the tree and repair bring is expected.
    verdict = "PASS" if utilization >= arguments.target_pct - arguments.tolerance_pct else "FAIL"
    print("utilization: %s (%.2f%%, target %.0f%%, at most %.0f points below)"
          % (verdict, utilization, arguments.target_pct, arguments.tolerance_pct))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
