# ==============================================================================
# write_bad_gds.py : one standard cell moved, one Activ shape grown
# ==============================================================================

import sys

import klayout.db as kdb

CELL = "sg13g2_nand2_1"
NAME_PROPERTY = 1
ACTIV = (1, 0)

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
dbu = layout.dbu

# The first instance by name, 1.44 um (three sites) east
instances = sorted((instance for instance in top.each_inst() if instance.cell.name == CELL),
                   key=lambda instance: str(instance.property(NAME_PROPERTY)))
if not instances:
    sys.exit(f"mask-layers bad case: no {CELL} in {sys.argv[1]}")
moved = instances[0]
moved.transform(kdb.Trans(int(round(1.44 / dbu)), 0))
print(f"mask-layers bad case: {CELL} {moved.property(NAME_PROPERTY)} moved 1.44 um in x")

# The seal ring's first Activ shape in the top cell, 0.5 um wider all round
index = layout.find_layer(*ACTIV)
shape = next(iter(top.shapes(index).each()), None) if index is not None else None
if shape is None:
    sys.exit(f"mask-layers bad case: no Activ shape in the top cell of {sys.argv[1]}")
print(f"mask-layers bad case: Activ shape at {shape.dbbox()} grown by 0.5 um")
shape.polygon = shape.polygon.sized(int(round(0.5 / dbu)))

layout.write(sys.argv[2])
