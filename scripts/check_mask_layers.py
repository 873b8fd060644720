# ==============================================================================
# check_mask_layers.py : layers that a metal-only revision changes
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# GDS numbers as the kit's layer table gives them. Metal and top metal may
# change on their drawing, pin, filler and text datatypes, vias on drawing.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
METAL_DATATYPES = {0: "drawing", 2: "pin", 22: "filler", 25: "text"}
VIA_DATATYPES = {0: "drawing"}
LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
NAME_PROPERTY = 1
LISTED = 20

ALLOWED = {}
for layer, number in METALS.items():
    for datatype, purpose in METAL_DATATYPES.items():
        ALLOWED[(number, datatype)] = f"{layer}.{purpose}"
for layer, number in VIAS.items():
    for datatype, purpose in VIA_DATATYPES.items():
        ALLOWED[(number, datatype)] = f"{layer}.{purpose}"


def say(message):
    print(f"mask-layers: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Cells drawn on metal and via drawing and filler datatypes alone (routing
# vias, metal fill) are compared through those layers only. The interpolator
# is a pin-only layout of metal too, but its pin datatypes keep it among the
# cells whose placement is compared.
def routing_cells(layout):
    drawing_others = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in (0, 22) and (info.layer, info.datatype) in ALLOWED:
            continue
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                drawing_others.add(cell.cell_index())
    return {cell.name for cell in layout.each_cell()
            if not (set(cell.called_cells()) | {cell.cell_index()}) & drawing_others}


def placements(top, skipped):
    found = collections.defaultdict(list)
    for instance in top.each_inst():
        cell = instance.cell.name
        if cell in skipped:
            continue
        array = None
        if instance.is_regular_array():
            array = f"{instance.na} x {instance.nb} by ({instance.da}) ({instance.db})"
        found[(cell, str(instance.dcplx_trans), array)].append(instance.property(NAME_PROPERTY))
    return found


def where(key, name):
    cell, trans, array = key
    label = f"{cell} {name}" if name else cell
    return f"{label} at {trans}" + (f", array {array}" if array else "")


def own_texts(layout, index):
    texts = {}
    for cell in layout.each_cell():
        found = sorted(f"{shape.text_string} {shape.text_trans}"
                       for shape in cell.shapes(index).each(kdb.Shapes.STexts))
        if found:
            texts[cell.name] = found
    return texts


start = time.time()
parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revised")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Layer table and layouts
# ------------------------------------------------------------------------------
kit = os.environ.get("PDK_ROOT")
if not kit:
    stop("PDK_ROOT is not set, no layer table")
try:
    table = ElementTree.parse(os.path.join(kit, LAYER_TABLE))
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read the layer table: {error}")
names = {}
for entry in table.getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    numbers = re.match(r"(\d+)/(\d+)", source or "")
    if name and numbers:
        names[(int(numbers[1]), int(numbers[2]))] = name
for spec, name in ALLOWED.items():
    if names.get(spec) != name:
        stop(f"the layer table names {spec[0]}/{spec[1]} {names.get(spec)}, not {name}")

base, base_top = read_layout(arguments.base)
revised, revised_top = read_layout(arguments.revised)
if base_top.name != revised_top.name or base.dbu != revised.dbu:
    stop(f"top cells {base_top.name} and {revised_top.name}, units {base.dbu} and {revised.dbu} um")
say(f"{arguments.base} against {arguments.revised}, top {base_top.name}, "
    f"read in {time.time() - start:.0f} s")
failures = []

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
base_routing = routing_cells(base)
revised_routing = routing_cells(revised)
base_cells = {cell.name for cell in base.each_cell()}
revised_cells = {cell.name for cell in revised.each_cell()}
say(f"cells: {len(base_cells)} in the base, {len(revised_cells)} in the revision, "
    f"{len(base_routing & revised_routing)} in both are routing vias or metal fill")
for name in sorted(revised_cells - base_cells):
    if name in revised_routing:
        say(f"cell {name} added, routing via or metal fill")
    else:
        say(f"cell {name} added, not a routing via or metal fill")
        failures.append(f"cell {name} added")
for name in sorted(base_cells - revised_cells):
    if name in base_routing:
        say(f"cell {name} removed, routing via or metal fill")
    else:
        say(f"cell {name} removed, not a routing via or metal fill")
        failures.append(f"cell {name} removed")
for name in sorted(base_cells & revised_cells & (base_routing ^ revised_routing)):
    say(f"cell {name} is a routing via or metal fill in one layout only")
    failures.append(f"cell {name} changed its layers")

# ------------------------------------------------------------------------------
# Top instances
# ------------------------------------------------------------------------------
# Every other instance must keep its cell and transformation. A named
# instance that is gone from the base and turns up elsewhere under the same
# cell and name is reported as moved.
routing = base_routing & revised_routing
base_places = placements(base_top, routing)
revised_places = placements(revised_top, routing)
gone = []
arrived = collections.defaultdict(list)
for key in base_places.keys() | revised_places.keys():
    before = base_places.get(key, [])
    after = revised_places.get(key, [])
    gone += [(key, name) for name in before[len(after):]]
    for name in after[len(before):]:
        arrived[(key[0], name)].append(key)
say(f"top instances other than routing vias and metal fill: {sum(map(len, base_places.values()))} "
    f"in the base, {sum(map(len, revised_places.values()))} in the revision")
changes = []
moved = 0
for key, name in sorted(gone, key=str):
    partners = arrived.get((key[0], name)) if name else None
    if partners:
        partner = partners.pop()
        changes.append(f"MOVED {where(key, name)} to {partner[1]}" + (f", array {partner[2]}" if partner[2] else ""))
        moved += 1
    else:
        changes.append(f"REMOVED {where(key, name)}")
for (cell, name), keys in sorted(arrived.items(), key=str):
    changes += [f"ADDED {where(key, name)}" for key in keys]
for line in changes[:LISTED]:
    say(line)
if len(changes) > LISTED:
    say(f"and {len(changes) - LISTED} more instance changes")
if moved:
    failures.append(f"{moved} top instances moved")
if len(changes) > moved:
    failures.append(f"{len(changes) - moved} top instances added or removed")

# ------------------------------------------------------------------------------
# Layer XOR
# ------------------------------------------------------------------------------
# Deep regions keep the macros' arrays hierarchical, so that a layer takes
# seconds. Texts differ where their positions do, or their strings within a
# cell of the same name.
store = kdb.DeepShapeStore()
store.threads = arguments.threads
specs = sorted({(info.layer, info.datatype) for layout in (base, revised)
                for info in map(layout.get_info, layout.layer_indexes())})
differing = []
for spec in specs:
    regions = []
    points = []
    texts = []
    for layout, top in ((base, base_top), (revised, revised_top)):
        index = layout.find_layer(*spec)
        if index is None:
            regions.append(kdb.Region())
            points.append(kdb.Region())
            texts.append({})
            continue
        regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        points.append(kdb.Texts(top.begin_shapes_rec(index), store).polygons(1))
        texts.append(own_texts(layout, index))
    area = (regions[0] ^ regions[1]).area() * base.dbu * base.dbu
    text_moves = (points[0] ^ points[1]).count()
    text_cells = [cell for cell in texts[0].keys() & texts[1].keys() if texts[0][cell] != texts[1][cell]]
    if area == 0 and text_moves == 0 and not text_cells:
        continue
    name = names.get(spec, "(not in the layer table)")
    details = [f"XOR {area:.4f} um2"]
    if text_moves:
        details.append(f"{text_moves} texts placed apart")
    if text_cells:
        details.append(f"texts differ in cells {', '.join(sorted(text_cells)[:5])}")
    if spec not in ALLOWED:
        details.append("not metal or via")
    say(f"{spec[0]}/{spec[1]} {name} differs, " + ", ".join(details))
    differing.append((name, spec in ALLOWED))
say(f"{len(specs)} layers compared, {time.time() - start:.0f} s")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
others = [name for name, allowed in differing if not allowed]
if others:
    failures.insert(0, f"{len(others)} not metal or via ({', '.join(others)})")
if failures:
    stop(f"{len(differing)} layers differ, " + "; ".join(failures))
listed = ", ".join(name for name, allowed in differing) or "none"
say(f"PASS, {len(differing)} layers differ, all metal or via ({listed})")
