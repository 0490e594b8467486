# The level's GDS must hold its own cell and every block named, each with shapes
import sys

import pya

layout = pya.Layout()
layout.read(gds)
problems = []

for name in [top] + blocks.split():
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"{gds} has no cell {name}")
    elif cell.bbox().empty():
        problems.append(f"{gds} holds cell {name} without shapes")
    else:
        size = f"{name}: {cell.bbox().width() * layout.dbu:.3f} x {cell.bbox().height() * layout.dbu:.3f} um"
        if name != top:
            uses = sum(1 for instance in layout.cell(top).each_inst() if instance.cell.name == name)
            size += f", {uses} instances in {top}"
        print(size)

# Cells left without shapes, such as macros with an abstract only
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
if empty:
    print(f"cells without shapes: {', '.join(empty)}")

for problem in problems:
    print(problem)
sys.exit(1 if problems else 0)
