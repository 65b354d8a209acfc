"""Reads a hand-off GDS back with KLayout and checks its top cell and the partition cells in it."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the one top cell the file must have")
    parser.add_argument("--cell", action="append", default=[], metavar="NAME:COUNT",
                        help="a cell that must be placed COUNT times in the top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print("FAIL: %s does not read: %s" % (arguments.gds, error))
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print("FAIL: top cells %s, expected only %s" % (tops, arguments.top))
        return 1
    top = layout.cell(arguments.top)
    box = top.dbbox()
    if box.empty() or box.area() == 0:
        print("FAIL: %s is empty" % arguments.top)
        return 1

    found = []
    for entry in arguments.cell:
        name, _, count = entry.partition(":")
        cell = layout.cell(name)
        if cell is None:
            print("FAIL: no cell %s in %s" % (name, arguments.gds))
            return 1
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placed != int(count):
            print("FAIL: %s placed %d times in %s, expected %s" % (name, placed, arguments.top, count))
            return 1
        if cell.bbox().empty():
            print("FAIL: cell %s has no shapes" % name)
            return 1
        found.append("%s x%d" % (name, placed))

    print("read back: PASS (%s, %.2f x %.2f um, %d cells, %d layers%s)" % (
        arguments.top, box.width(), box.height(), layout.cells(), layout.layers(),
        "".join(", " + item for item in found)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
