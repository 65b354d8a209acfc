#!/usr/bin/env python3
"""Share of a level's standard cells whose master is SLVT."""

import argparse
import sys

from layout_views import LayoutError, is_standard_cell, macro_of, platform_lefs, read_def, read_lef_macros

SLVT_SUFFIX = "_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or partitions, beside the platform's")
    parser.add_argument("--max-pct", type=float, default=28.0, help="largest SLVT share")
    arguments = parser.parse_args()

    try:
        macros = read_lef_macros(platform_lefs() + arguments.lef)
        layout = read_def(arguments.def_file)
        cells = 0
        slvt = 0
        for name, component in layout["components"].items():
            if not is_standard_cell(macro_of(macros, component, name)):
                continue
            cells += 1
            slvt += component["master"].endswith(SLVT_SUFFIX)
        if cells == 0:
            raise LayoutError("%s holds no standard cell" % arguments.def_file)
    except LayoutError as error:
        print("FAIL: %s" % error)
        return 1

    share = 100.0 * slvt / cells
    print("FIGURE standard_cells %d" % cells)
    print("FIGURE slvt_cells %d" % slvt)
    print("FIGURE slvt_share_pct %.2f" % share)
    verdict = "PASS" if share <= arguments.max_pct else "FAIL"
    print("SLVT share: %s (%.2f%% of %d cells, at most %.0f%%)" % (verdict, share, cells, arguments.max_pct))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
