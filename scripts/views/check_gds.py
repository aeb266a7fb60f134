#!/usr/bin/env python3
import sys

import klayout.db as kdb

# the SRAM macros of the kit have no layout; every other cell of the block must be drawn
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"}

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell("egress_mirror")
if top is None or len(layout.top_cells()) != 1:
    sys.exit(f"check_gds: error: {sys.argv[1]} must have egress_mirror as its one top cell")

placed = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in placed
               if layout.cell(name).is_empty() or layout.cell(name).bbox().empty())
drawn = sorted(MACROS & placed - set(empty))
if set(empty) != MACROS & placed or drawn:
    sys.exit(f"check_gds: error: cells without layout {' '.join(empty) or 'none'}, "
             f"macros with layout {' '.join(drawn) or 'none'}")
print(f"check_gds: {len(placed)} cells placed, all drawn but the macros {' '.join(empty)}")
