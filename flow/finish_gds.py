# ------------------------------------------------------------------------------
# finish_gds.py : seal ring and density fill on the merged layout
# ------------------------------------------------------------------------------
# Run as: klayout -n sg13g2 -zz -r finish_gds.py -rd input=IN.gds
#         -rd seal=SEAL.gds -rd output=OUT.gds -rd top=kivu_tdc
#         [-rd front_end=BASE.gds]

import time

import klayout.db as db

# Fill shapes sit on each layer's filler datatype (22), within the kit's
# filler rules: metal tiles 1.2 to 5 um wide, 0.5 um or more apart and from
# other metal; Activ tiles 1.1 um from every cell, macro and pad outline;
# GatPoly stripes 1.2 um wide and 0.8 um apart, across Activ tiles with
# 0.25 um of end cap, and 1.1 um from drawn Activ, GatPoly, Cont, implants
# and wells.
#
# The layout of run 10, filled with one 4 um metal pass and separate GatPoly
# tiles, read 13 density markers in sign-off's DRC: Metal2 to Metal4 under
# 25% in 800 um windows over the logic (down to 11.7% beside the
# interpolator block), and GatPoly at 8.4% of the die against 15%. Metal now
# gets passes of 2 um and 1.2 um tiles into the gaps of the logic area that
# the 4 um pass leaves, and every Activ tile carries two GatPoly stripes.
# With the 2 um pass and the stripes, the same layout read 3 markers (Metal2
# and Metal3 at 17.0% to 24.5%, in windows over or beside the interpolator,
# whose black box holds no metal of its own). The first pass keeps 1 um
# spaces, so open areas stay at 64% metal, under the 75% window maximum.
# Run 12's layout read GatPoly at 14.8% of the die with 1.0 um stripes, so
# they are 1.2 um wide.
#
# Run 15's layout still read Metal2 at 18.2% and Metal3 at 19.5% in the
# window (400,400)-(1200,1200), a quarter of which is the interpolator's
# empty black box: the rest of that window has to carry 33.4%, and tiles of
# any size and raster tried gave 19% to 30% between the logic's wires. Within
# half a window of the interpolator, Metal2 and Metal3 therefore get shape
# fill instead of the 2 um and 1.2 um passes: the free area at the kit's
# 0.42 um space, opened to its 1.0 um minimum width and cut into pieces of
# at most 5 um.
FILL_DATATYPE = 22
EDGE_CLEARANCE = 45.0
WINDOW = 800.0

# name: (layer, tile width, tile height, space, clearance to metal)
LAYERS = {
    "Metal1": (8, 4.0, 4.0, 1.0, 1.0),
    "Metal2": (10, 4.0, 4.0, 1.0, 1.0),
    "Metal3": (30, 4.0, 4.0, 1.0, 1.0),
    "Metal4": (50, 4.0, 4.0, 1.0, 1.0),
    "Metal5": (67, 4.0, 4.0, 1.0, 1.0),
    "TopMetal1": (126, 5.0, 10.0, 3.0, 3.0),
    "TopMetal2": (134, 5.0, 10.0, 3.0, 3.0),
}
# Further metal passes (Metal1 to Metal5), each into what the passes before
# it left: width, height, space, clearance. The kit's metal filler rules ask
# for 1.0 um of width and 0.42 um of space to fill and to metal.
SMALL_METAL = [(2.0, 2.0, 0.6, 0.6), (1.2, 1.2, 0.5, 0.5)]
# Shape fill near the interpolator: layers, minimum width, space, largest piece
DENSE_LAYERS = ("Metal2", "Metal3")
SHAPE_FILL = (1.0, 0.42, 5.0)
# Activ tiles, spaced 1.35 um in y so that the stripes' end caps keep 0.85 um
ACTIV = (1, 3.6, 3.8, 1.0, 1.35, 1.1)
# GatPoly stripes across each Activ tile: x offsets in the tile, width, cap
STRIPES = ((0.2, 2.2), 1.2, 0.25)
# Separate GatPoly tiles where Activ fill does not reach
GATPOLY = (5, 5.0, 1.4, 1.1, 1.1)
# Drawn layers that GatPoly fill keeps 1.1 um from: Activ, GatPoly, Cont,
# pSD, nSD, SalBlock, NWell
POLY_KEEPOUT = (1, 5, 6, 14, 7, 28, 31)

start = time.time()
layout = db.Layout()
layout.read(input)
top = layout.cell(globals().get("top", "kivu_tdc"))
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(number, datatype=0, skip=()):
    """Flat shapes of a layer, without those inside the cells in skip."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


# ------------------------------------------------------------------------------
# Front-end fill of the base
# ------------------------------------------------------------------------------
# A metal-only revision copies the Activ and GatPoly fill of its base layout
# as it stands (-rd front_end=BASE.gds). Routing vias are instances of the top
# cell, so fill made again would move tiles around every added or moved via,
# and those are front-end masks. The base is read before the metal fill so
# that a wrong one stops the run at once.
FRONT_END_CELLS = ("kivu_fill_Activ", "kivu_fill_GatPoly")
base_fill = globals().get("front_end")
if base_fill:
    base = db.Layout()
    base.read(base_fill)
    base_top = base.cell(top.name)
    if base_top is None or base.dbu != dbu:
        raise RuntimeError(f"{base_fill} has no cell {top.name} at {dbu} um per unit")
    sources = [base.cell(name) for name in FRONT_END_CELLS]
    if None in sources:
        raise RuntimeError(f"{base_fill} lacks one of the cells {', '.join(FRONT_END_CELLS)}")
    source_indexes = {source.cell_index() for source in sources}
    for number in (1, 5):
        index = base.find_layer(number, FILL_DATATYPE)
        if index is None:
            raise RuntimeError(f"{base_fill} has no {number}/{FILL_DATATYPE} fill")
        for cell in base.each_cell():
            if cell.cell_index() not in source_indexes and not cell.shapes(index).is_empty():
                raise RuntimeError(f"{base_fill} has {number}/{FILL_DATATYPE} shapes in cell {cell.name}")
    for source in sources:
        if source.child_cells() or list(source.each_parent_cell()) != [base_top.cell_index()]:
            raise RuntimeError(f"{base_fill}: {source.name} is not a leaf cell placed in {top.name} alone")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------
# The ring's shapes are copied flat into the top cell.
seal_layout = db.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    top.shapes(target).insert(db.Region(seal_top.begin_shapes_rec(index)))

die = top.bbox()
inside = db.Region(die.enlarged(-um(EDGE_CLEARANCE), -um(EDGE_CLEARANCE)))

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------
# Fill never enters a macro outline, so the macros' own shapes (the SRAM
# arrays hold most of the layout's shapes) are left out of the keep-outs.
outlines = db.Region()
macros = db.Region()
interpolator = db.Region()
macro_cells = set()
for instance in top.each_inst():
    box = instance.bbox()
    outlines.insert(box)
    name = instance.cell.name
    if name.startswith("RM_IHPSG13") or name == "tdc_interp":
        macros.insert(box)
        macro_cells.add(instance.cell.cell_index())
    if name == "tdc_interp":
        interpolator.insert(box)
outlines.merge()
macros.merge()
dense_zone = interpolator.sized(um(WINDOW / 2)) & inside


# Tiles are instances of one small fill cell per kind, placed by KLayout's
# fill_region, which packs whole footprints (tile plus half a space on each
# side) into the free region. The raster starts at the die origin (or half
# a pitch from it), so every tile lies on the 5 nm grid: with the origin
# left to the tool, sign-off's DRC of run 12 found 168,544 off-grid fill
# edges. On run 14's layout the die-origin raster left Metal2 at 24.98% in
# one window, so the smallest tiles get a second, shifted raster.
def fill_cell(name, shapes):
    cell = layout.create_cell(f"kivu_fill_{name}")
    for number, box in shapes:
        cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(box)
    return cell


def place_fill(name, cell, width, height, space_x, space_y, region, origin=(0.0, 0.0)):
    half_x = um(space_x) // 2
    half_y = um(space_y) // 2
    footprint = db.Box(-half_x, -half_y, um(width) + half_x, um(height) + half_y)
    region = region.sized(half_x, half_y)
    before = count_fill(cell)
    top.fill_region(region, cell.cell_index(), footprint, db.Point(um(origin[0]), um(origin[1])))
    print(f"Fill {name}: {count_fill(cell) - before} tiles, {time.time() - start:.0f} s")


def count_fill(cell):
    total = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            total += instance.na * instance.nb if instance.is_regular_array() else 1
    return total


def keepout(number, clearance):
    region = layer_region(number, 0, macro_cells) + layer_region(number, 2, macro_cells)
    return region.sized(um(clearance))


def fill_shapes(number):
    """Fill placed so far on a layer, flat."""
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def opened(region, width):
    return region.sized(-um(width / 2)).sized(um(width / 2))


# Pieces come from the free area cut by a grid of slots on the die origin, so
# that every piece stays within one 5 um square. Opening with a square keeps
# the Manhattan width but can leave diagonal necks and touching corners under
# the kit's Euclidean width and space checks, so pieces that fail either
# check are dropped whole rather than trimmed. So are pieces beside the I/O
# corner cells' 45-degree metal, which come out slanted and off the 5 nm grid.
def place_shape_fill(name, number):
    width, space, piece = SHAPE_FILL
    free = dense_zone - macros.sized(um(space)) - keepout(number, space) \
        - fill_shapes(number).sized(um(space))
    pitch = um(piece + space)
    bounds = dense_zone.bbox()
    slots = db.Region()
    for x in range(bounds.left // pitch * pitch - um(space), bounds.right, pitch):
        slots.insert(db.Box(x, bounds.bottom, x + um(space), bounds.top))
    for y in range(bounds.bottom // pitch * pitch - um(space), bounds.top, pitch):
        slots.insert(db.Box(bounds.left, y, bounds.right, y + um(space)))
    pieces = opened(opened(free, width) - slots, width)
    failed = pieces.space_check(um(space)).polygons(1) + pieces.width_check(um(width)).polygons(1) \
        + pieces.grid_check(um(0.005), um(0.005)).polygons(1)
    pieces -= pieces.interacting(failed) + pieces.non_rectilinear()
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)
    print(f"Fill {name} (shapes): {pieces.count()} pieces, {time.time() - start:.0f} s")


# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------
for name, (number, width, height, space, clearance) in LAYERS.items():
    cell = fill_cell(name, [(number, db.Box(0, 0, um(width), um(height)))])
    free = inside - macros.sized(um(clearance)) - keepout(number, clearance)
    place_fill(name, cell, width, height, space, space, free)
    if not name.startswith("Metal"):
        continue
    tiled = inside - dense_zone if name in DENSE_LAYERS else inside
    for small_width, small_height, small_space, small_clearance in SMALL_METAL:
        label = f"{name}_{small_width:g}"
        small = fill_cell(label, [(number, db.Box(0, 0, um(small_width), um(small_height)))])
        free = tiled - macros.sized(um(small_clearance)) - keepout(number, small_clearance) \
            - fill_shapes(number).sized(um(small_space))
        place_fill(f"{name} ({small_width:g} um)", small, small_width, small_height,
                   small_space, small_space, free)
    # The last size once more on a raster shifted by half its pitch, into
    # the gaps that the die-origin raster could not use
    pitch = small_width + small_space
    free = tiled - macros.sized(um(small_clearance)) - keepout(number, small_clearance) \
        - fill_shapes(number).sized(um(small_space))
    place_fill(f"{name} ({small_width:g} um, shifted)", small, small_width, small_height,
               small_space, small_space, free, (pitch / 2, pitch / 2))
    if name in DENSE_LAYERS:
        place_shape_fill(name, number)

# ------------------------------------------------------------------------------
# Activ and GatPoly fill
# ------------------------------------------------------------------------------
# Activ tiles go only outside every instance, where no well, diffusion or
# gate is drawn, and each carries two GatPoly stripes with their end caps.
# Both clear the drawn front-end layers by the larger of their rules. Every
# front-end shape lies inside an instance outline except the seal ring's,
# which sit in the top cell itself, so only those are read shape by shape.
if base_fill:
    for source in sources:
        target = layout.create_cell(source.name)
        target.copy_shapes(source)
        tiles = 0
        for instance in base_top.each_inst():
            if instance.cell_index == source.cell_index():
                array = instance.cell_inst.dup()
                array.cell_index = target.cell_index()
                top.insert(array)
                tiles += array.size()
        print(f"Fill {source.name}: {tiles} tiles copied from {base_fill}, {time.time() - start:.0f} s")
else:
    drawn_front_end = outlines.sized(um(1.5))
    for layer_number in POLY_KEEPOUT:
        index = layout.find_layer(layer_number, 0)
        if index is not None:
            drawn_front_end += db.Region(top.shapes(index)).sized(um(1.5))
    number, width, height, space_x, space_y, clearance = ACTIV
    offsets, stripe_width, cap = STRIPES
    shapes = [(number, db.Box(0, 0, um(width), um(height)))]
    for offset in offsets:
        shapes.append((5, db.Box(um(offset), -um(cap), um(offset + stripe_width), um(height + cap))))
    activ = fill_cell("Activ", shapes)
    place_fill("Activ with GatPoly stripes", activ, width, height, space_x, space_y,
               inside - drawn_front_end)

    # Separate GatPoly tiles where Activ tiles do not fit
    number, width, height, space, clearance = GATPOLY
    poly = fill_cell("GatPoly", [(number, db.Box(0, 0, um(width), um(height)))])
    free = inside - drawn_front_end - fill_shapes(1).sized(um(1.1)) - fill_shapes(5).sized(um(space))
    place_fill("GatPoly", poly, width, height, space, space, free)

layout.write(output)
print(f"Finished {output} in {time.time() - start:.0f} s")

# ------------------------------------------------------------------------------
# Density report
# ------------------------------------------------------------------------------
# Drawn and fill shapes of each layer over the die, and the emptiest 800 um
# window on the kit's 400 um step, so that the log shows what the fill gave.
# It reads every macro's shapes, so it runs only when asked (-rd report=1).
def density(number):
    region = layer_region(number) + layer_region(number, FILL_DATATYPE)
    region.merge()
    total = region.area() / die.area()
    worst = (1.0, None)
    step = um(WINDOW / 2)
    for y in range(die.bottom, die.top - um(WINDOW) + 1, step):
        for x in range(die.left, die.right - um(WINDOW) + 1, step):
            window = db.Box(x, y, x + um(WINDOW), y + um(WINDOW))
            ratio = (region & db.Region(window)).area() / window.area()
            if ratio < worst[0]:
                worst = (ratio, (x * dbu, y * dbu))
    return total, worst


report_layers = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10),
                 ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
if globals().get("report", "0") != "1":
    report_layers = []
for name, number in report_layers:
    total, (ratio, corner) = density(number)
    print(f"Density {name}: {100 * total:.1f}% of the die, emptiest window "
          f"{100 * ratio:.1f}% at {corner}")
print(f"Report done in {time.time() - start:.0f} s")
