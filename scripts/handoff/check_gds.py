# ==============================================================================
# check_gds.py
# Merged layout read back: top cell, outline, seal ring, fill
# ==============================================================================

import os
import sys

import klayout.db as kdb

EDGE_SEAL = (39, 0)
FILL_LAYERS = {"Metal1": (8, 22), "Metal3": (30, 22), "TopMetal2": (134, 22), "GatPoly": (5, 22)}


def stop(message):
    print(f"gds-check: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        stop("usage: check_gds.py GDS TOP WIDTH_UM HEIGHT_UM")
    source, top_name = sys.argv[1], sys.argv[2]
    width, height = float(sys.argv[3]), float(sys.argv[4])

    layout = kdb.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        stop(f"{source} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        stop(f"{source} has top cells {[cell.name for cell in tops]}, not {top_name} alone")
    top = tops[0]

    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 \
            or abs(box.height() - height) > 1e-3:
        stop(f"outline {box} is not the die, 0 0 {width:g} {height:g}")

    # The seal ring sits inside the die edge, so it must span most of the die
    seal = layout.find_layer(*EDGE_SEAL)
    seal_box = top.dbbox(seal) if seal is not None else kdb.DBox()
    if seal_box.empty() or seal_box.width() < 0.9 * width or seal_box.height() < 0.9 * height:
        stop(f"no seal ring on EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")

    missing = []
    for name, (layer, datatype) in FILL_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None or top.dbbox(index).empty():
            missing.append(name)
    if missing:
        stop(f"no fill on {', '.join(missing)}")

    size = os.path.getsize(source) / 1e6
    print(f"gds-check: {os.path.basename(source)}, {size:.1f} MB, top {top_name} "
          f"{box.width():g} x {box.height():g} um, {layout.cells()} cells, "
          f"seal ring {seal_box.width():g} x {seal_box.height():g} um, fill on {len(FILL_LAYERS)} layers")
    print("gds-check: PASS")


main()
