#!/usr/bin/env python3
"""Pairs of small GDS files for scripts/gds_layers.py: a base layout and changed copies of it."""

import os
import sys

import klayout.db as kdb

GENERATOR = 'tests/cases/gds_layers/make_cases.py'
LAYERS = {
    'Active': (11, 0), 'GATE': (7, 0), 'LISD': (17, 0), 'V0': (18, 0), 'BOUNDARY': (100, 0), 'DIEAREA': (235, 0),
    'M1': (19, 0), 'V1': (21, 0), 'M2': (20, 0), 'V2': (25, 0), 'M3': (30, 0), 'V3': (35, 0),
    'M4': (40, 0), 'M4.LABEL': (40, 2), 'M4.PIN': (40, 251), 'V4': (45, 0), 'M5': (50, 0), 'V5': (55, 0), 'M6': (60, 0),
    'UNNAMED': (63, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(kdb.Box(x1, y1, x2, y2))


def standard_cell(layout, name, gates):
    cell = layout.create_cell(name)
    width = 216 * (gates + 1)
    box(cell, layout, 'BOUNDARY', 0, 0, width, 1080)
    box(cell, layout, 'Active', 0, 100, width, 400)
    box(cell, layout, 'Active', 0, 680, width, 980)
    for gate in range(gates):
        x = 216 * (gate + 1)
        box(cell, layout, 'GATE', x - 32, 0, x + 32, 1080)
        box(cell, layout, 'LISD', x + 60, 150, x + 150, 930)
        box(cell, layout, 'V0', x + 80, 500, x + 130, 580)
    box(cell, layout, 'M1', 0, -36, width, 36)
    box(cell, layout, 'M1', 0, 1044, width, 1116)
    box(cell, layout, 'M1', 70, 300, 142, 800)
    return cell


def via(layout, name, lower, cut, upper):
    cell = layout.create_cell(name)
    box(cell, layout, lower, -72, -36, 72, 36)
    box(cell, layout, cut, -36, -36, 36, 36)
    box(cell, layout, upper, -36, -72, 36, 72)
    return cell


def build(change):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell('case_top')
    inverter = standard_cell(layout, 'INVx1_ASAP7_75t_L', 1)
    nand = standard_cell(layout, 'NAND2x1_ASAP7_75t_L', 2)
    via12 = via(layout, 'VIA_VIA12', 'M1', 'V1', 'M2')
    via23 = via(layout, 'VIA_VIA23', 'M2', 'V2', 'M3')
    via56 = via(layout, 'VIA_via5_6', 'M5', 'V5', 'M6')

    # Partition with cells of its own and wires
    partition = layout.create_cell('case_partition')
    partition_via = via(layout, 'case_partition__VIA_VIA12', 'M1', 'V1', 'M2')
    for column in range(4):
        partition.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(column * 864, 0)))
    partition.insert(kdb.CellInstArray(partition_via.cell_index(), kdb.Trans(106, 550)))
    box(partition, layout, 'M2', 0, 500, 3000 if change != 'partition_metal' else 3200, 600)
    box(partition, layout, 'BOUNDARY', 0, 0, 3456, 2160)

    # Top: cells in rows, two partitions, wires on M1 to M6 and their vias
    for row in range(2):
        orientation = kdb.Trans.R0 if row == 0 else kdb.Trans.M0
        y = 4320 if row == 0 else 6480
        for column in range(6):
            master = inverter if column % 2 == 0 else nand
            x = 1000 + column * 1080
            if change == 'moved' and row == 1 and column == 3:
                x += 216
            top.insert(kdb.CellInstArray(master.cell_index(), kdb.Trans(orientation, x, y)))
    for column in range(2):
        top.insert(kdb.CellInstArray(partition.cell_index(), kdb.Trans(1000 + column * 4000, 0)))
    box(top, layout, 'DIEAREA', 0, 0, 10000, 10000)
    box(top, layout, 'M2', 1000, 5000, 8000, 5072)
    box(top, layout, 'M3', 1500, 4000, 1572, 9000)
    box(top, layout, 'M4', 1000, 8000, 9000, 8096)
    box(top, layout, 'M5', 3000, 1000, 3096, 9500)
    box(top, layout, 'M6', 500, 9000, 9500, 9120)
    top.shapes(layout.layer(*LAYERS['M4.PIN'])).insert(kdb.Box(9900, 8000, 10000, 8096))
    top.shapes(layout.layer(*LAYERS['M4.LABEL'])).insert(kdb.Text('port_in', kdb.Trans(9950, 8048)))
    top.insert(kdb.CellInstArray(via12.cell_index(), kdb.Trans(1536, 5036)))
    top.insert(kdb.CellInstArray(via23.cell_index(), kdb.Trans(1536, 5036)))
    top.insert(kdb.CellInstArray(via56.cell_index(), kdb.Trans(3048, 9060)))

    if change == 'metal_only':
        # A spare hooked up: a new M2 and M3 route with its vias, the M4 wire shortened
        box(top, layout, 'M2', 3000, 4600, 6000, 4672)
        box(top, layout, 'M3', 5964, 4600, 6036, 7000)
        top.insert(kdb.CellInstArray(via12.cell_index(), kdb.Trans(3036, 4636)))
        top.insert(kdb.CellInstArray(via23.cell_index(), kdb.Trans(6000, 4636)))
        top.shapes(layout.layer(*LAYERS['M4'])).clear()
        box(top, layout, 'M4', 1000, 8000, 7000, 8096)
        box(top, layout, 'M4', 7500, 8000, 9000, 8096)
    elif change == 'base_layer':
        box(inverter, layout, 'GATE', 400, 0, 440, 1080)
    elif change == 'm6':
        box(top, layout, 'M6', 500, 7000, 6000, 7120)
        top.insert(kdb.CellInstArray(via56.cell_index(), kdb.Trans(3048, 7060)))
    elif change == 'unnamed':
        box(top, layout, 'UNNAMED', 0, 0, 500, 500)
    return layout


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    options = kdb.SaveLayoutOptions()
    options.format = 'GDS2'
    options.gds2_write_timestamps = False
    options.gds2_libname = f'Generated by {GENERATOR}'
    for change in ('base', 'metal_only', 'base_layer', 'm6', 'moved', 'partition_metal', 'unnamed'):
        build(change).write(os.path.join(folder, f'{change}.gds'), options)
    with open(os.path.join(folder, 'base.gds'), 'rb') as stream:
        whole = stream.read()
    with open(os.path.join(folder, 'truncated.gds'), 'wb') as stream:
        stream.write(whole[:len(whole) // 2])
    print(f'make_cases: wrote 8 GDS files to {folder}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
