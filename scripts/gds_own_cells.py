#!/usr/bin/env python3
"""Copy of a block's GDS that defines only the block's own cells.

The top's stream-out reads the kit's GDS and then the partition's GDS into one
layout, and a cell that both define gets the shapes of both. This copy empties
the cells that the given library streams define, so that the top takes those
from the library alone, and names the vias that the block's stream-out made from
its DEF (VIA_*) after the block, since the top's stream-out makes vias of the
same names. Each cell is then defined once in the top's GDS.
"""

import argparse
import sys

import klayout.db as kdb


def own_name(block, name):
    """Name in the top's GDS of a cell that the block alone defines."""
    return f'{block}__{name}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('block', help='the block GDS')
    parser.add_argument('--library', nargs='+', required=True, help='GDS files whose cells the top reads first')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    library_cells = set()
    for path in arguments.library:
        layout = kdb.Layout()
        layout.read(path)
        library_cells.update(cell.name for cell in layout.each_cell())
    if not library_cells:
        print(f'gds_own_cells: no cells in {" ".join(arguments.library)}')
        return 1

    layout = kdb.Layout()
    layout.read(arguments.block)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f'gds_own_cells: {arguments.block} has {len(tops)} top cells')
        return 1
    if tops[0].name in library_cells:
        print(f'gds_own_cells: the block {tops[0].name} is itself a library cell')
        return 1

    block = tops[0].name
    emptied = renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name in library_cells:
            if cell.child_cells() > 0:
                print(f'gds_own_cells: library cell {cell.name} has cells of its own in {arguments.block}')
                return 1
            cell.clear()
            emptied += 1
        elif cell.name.startswith('VIA_'):
            cell.name = own_name(block, cell.name)
            renamed += 1
    layout.write(arguments.output)
    print(f'gds_own_cells: {emptied} library cells emptied, {renamed} cells of the block renamed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
