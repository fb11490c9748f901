#!/usr/bin/env python3
"""Which 10 um windows of the die sign-off's DRC draws have read.

Each draw keeps the GDS it cut for every window (drc/window*.gds). The die is
split into a grid of windows of about 10 um, and each window is cut with a
margin of 0.61 um, so the wires clipped at its border end on a grid line less
the margin. A file is placed on the grid by the shape edges that lie nearest
such a line. Needs the klayout Python module.
"""

import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 0.61
EDGE_TOLERANCE_UM = 0.02


def grid_index(edges, pitch, halo, count):
    """Window index from shape edges that lie on a window's clipped border."""
    best = None
    for edge, side in edges:
        line = edge + halo if side == "low" else edge - halo
        index = round(line / pitch)
        residual = abs(line - index * pitch)
        if side == "high":
            index -= 1
        if 0 <= index < count and (best is None or residual < best[0]):
            best = (residual, index)
    if best is None or best[0] > EDGE_TOLERANCE_UM:
        return None
    return best[1]


def window_cells(folder, die, columns, rows):
    """Grid cells of every window file in one draw's drc folder."""
    width = die[0] / columns
    height = die[1] / rows
    cells = set()
    by_centre = []
    files = sorted(folder.glob("window*.gds"))
    if not files:
        raise ValueError(f"no window files in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        boxes = []
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if not box.empty() and box.width() <= 1.5 * width and box.height() <= 1.5 * height:
                boxes.append(box)
        column = grid_index([(box.left, "low") for box in boxes] + [(box.right, "high") for box in boxes],
                            width, HALO_UM, columns)
        row = grid_index([(box.bottom, "low") for box in boxes] + [(box.top, "high") for box in boxes],
                         height, HALO_UM, rows)
        if column is None or row is None:
            # A window over an SRAM holds only a few straps, which need not
            # end on its border: take the centre of what it holds.
            if not boxes:
                raise ValueError(f"{path}: nothing of window size in it")
            extent = db.DBox()
            for box in boxes:
                extent += box
            if column is None:
                column = min(int(extent.center().x // width), columns - 1)
            if row is None:
                row = min(int(extent.center().y // height), rows - 1)
            by_centre.append(path.name)
        cells.add((column, row))
    return cells, by_centre


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("draws", nargs="+", type=Path, help="drc folders of sign-off runs")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    total = columns * rows
    seen = set()
    try:
        for folder in args.draws:
            cells, by_centre = window_cells(folder, args.die, columns, rows)
            new = cells - seen
            seen |= cells
            print(f"{str(folder):50} {len(cells):4} windows, {len(new):4} new, {len(seen):4} of {total} so far"
                  + (f", placed by centre: {' '.join(by_centre)}" if by_centre else ""))
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc windows: {error}")
        return 1
    unread = sorted(set((c, r) for c in range(columns) for r in range(rows)) - seen)
    print(f"drc windows: {len(seen)} of {total} read, {len(unread)} never read")
    if unread:
        print("never read (column, row from the south-west corner): "
              + " ".join(f"{c},{r}" for c, r in unread))
    return 0


if __name__ == "__main__":
    sys.exit(main())
