"""Copy the merged GDS of the routed block and read the copy back.

usage: gds_view.py MERGED_GDS VIEW_GDS TOP_CELL ALLOWED_EMPTY NOTE
"""
import os
import re
import shutil
import sys

import klayout.db


def refuse(view, message):
    os.remove(view)
    sys.exit(f"views-check FAIL: {message}")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, view, top, allowed, note = sys.argv[1:]
    shutil.copyfile(source, view)

    layout = klayout.db.Layout()
    layout.read(view)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        refuse(view, f"{view} has the top cells {tops}, not {top} alone")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    refused = [name for name in empty if not re.fullmatch(allowed, name)]
    if refused:
        refuse(view, f"{view} has empty cells that the merge may not leave empty: {', '.join(refused)}")
    print(f"views-check gds: top cell {top}, {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

    if empty:
        if len(empty) == 1:
            hollow = f"The cell {empty[0]} is left empty, because the kit has no layout for it."
        else:
            hollow = f"The cells {', '.join(empty)} are left empty, because the kit has no layout for them."
    else:
        hollow = "No cell is empty."
    with open(note, "w") as handle:
        handle.write(f"{top}.gds: the routed block merged with the kit's cell layouts, {layout.cells()} cells under"
                     f" the top cell {top}. {hollow}\n")


if __name__ == "__main__":
    main()
