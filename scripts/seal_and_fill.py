# Seal ring and fill of the merged mci_chip GDS
# Run as klayout -n sg13g2 -zz -r scripts/seal_and_fill.py -rd input=IN.gds
# -rd output=OUT.gds -rd die="X0 Y0 X1 Y1", with PDK and KLAYOUT_PATH set for
# the kit's PCell library.

import re
import time

import pya

started = time.time()
layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu
die = [float(value) for value in die.split()]  # noqa: F821 (set by -rd)
die_box = pya.Box(*[round(value / dbu) for value in die])


def um(value):
    return round(value / dbu)


def layer(number, datatype):
    return layout.layer(number, datatype)


# Seal ring
# The kit's PCell, drawn over the whole die in the top cell. Its metal lies
# from 25 to 40 um inside the die edge, outside the bond pads.
library = pya.Library.library_by_name("SG13_dev")
seal = library.layout().pcell_declaration("sealring")
defaults = seal.params_as_hash(seal.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = (die[2] - die[0]) - 2 * edge
height = (die[3] - die[1]) - 2 * edge
seal_cell = layout.add_pcell_variant(library, seal.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(pya.CellInstArray(seal_cell, pya.Trans(pya.Vector(die_box.left, die_box.bottom))))

# Fill stays inside the seal ring with this margin
fill_area = pya.Region(die_box.enlarged(-um(45.0), -um(45.0)))

# Instance outlines by kind
# Standard cells keep out the front-end fill and Metal1 fill. RAMs keep out
# fill up to Metal4, which they use themselves, and pads and bond pads keep
# out every fill.
ram_outlines = pya.Region()
pad_outlines = pya.Region()
cell_outlines = pya.Region()
cell_indexes = set()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        ram_outlines.insert(box)
        cell_indexes.add(instance.cell_index)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_outlines.insert(box)
        cell_indexes.add(instance.cell_index)
    elif name.startswith("sg13g2_"):
        cell_outlines.insert(box)
        cell_indexes.add(instance.cell_index)
ram_outlines.merge()
pad_outlines.merge()
cell_outlines.merge()


def own_shapes(number, datatype):
    """Shapes of the top cell and its vias, without those inside cells."""
    shapes = top.begin_shapes_rec(layer(number, datatype))
    shapes.unselect_cells(list(cell_indexes))
    return pya.Region(shapes)


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(*[um(value) for value in box]))
    return cell


def fill(region, cell, pitch_x, pitch_y, tile=400.0):
    """Fills the region on a die-wide grid, tile by tile, and returns the
    number of fill cells placed."""
    fill_box = pya.Box(0, 0, um(pitch_x), um(pitch_y))
    before = top.child_instances()
    area = fill_area.bbox()
    y = area.bottom
    while y < area.top:
        x = area.left
        while x < area.right:
            part = region & pya.Region(pya.Box(x, y, x + um(tile), y + um(tile)))
            if not part.is_empty():
                top.fill_region(part, cell.cell_index(), fill_box, pya.Point(0, 0))
            x += um(tile)
        y += um(tile)
    return top.child_instances() - before


# Front end
# Activ and GatPoly fill only where no cell stands. One tile holds a 4 um
# Activ square and a GatPoly bar 1.1 um above it.
front_keepout = (cell_outlines + ram_outlines + pad_outlines).sized(um(1.5))
front_cell = fill_cell("mci_fill_front", [
    ((1, 22), (0.6, 0.6, 4.6, 4.6)),
    ((5, 22), (0.6, 5.7, 4.6, 6.8)),
])
count = fill(fill_area - front_keepout, front_cell, 5.2, 7.4)
print(f"fill: {count} front-end arrays")

# Metal1 to Metal5
# Squares of 4.4 um on a 5 um grid, then squares of 1 um on a 1.6 um grid
# in what is left, 0.6 um apart. They keep 0.5 to 1 um from the drawn
# shapes of their layer, least on Metal2, whose upright routes leave it the
# sparsest. Metal1 stays off the cells, and Metal1 to Metal4 off the RAMs.
# The RAMs draw nothing on Metal5, so fill runs over them there, clear of
# their grid straps.
metals = [("Metal1", 8, 1.0), ("Metal2", 10, 0.5), ("Metal3", 30, 0.8), ("Metal4", 50, 0.8), ("Metal5", 67, 0.6)]
for name, number, distance in metals:
    keepout = own_shapes(number, 0) + pad_outlines
    if name != "Metal5":
        keepout += ram_outlines
    if name == "Metal1":
        keepout += cell_outlines
    free = fill_area - keepout.sized(um(distance))
    large = fill_cell(f"mci_fill_{name.lower()}_large", [((number, 22), (0.3, 0.3, 4.7, 4.7))])
    count = fill(free, large, 5.0, 5.0)
    placed = pya.Region(top.begin_shapes_rec(layer(number, 22)))
    small = fill_cell(f"mci_fill_{name.lower()}_small", [((number, 22), (0.3, 0.3, 1.3, 1.3))])
    count += fill(free - placed.sized(um(0.6)), small, 1.6, 1.6)
    print(f"fill: {count} {name} arrays")

# TopMetal1 and TopMetal2
# Rectangles of 5 x 10 um, 3 um from the grid and the pads.
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    keepout = own_shapes(number, 0) + pad_outlines
    cell = fill_cell(f"mci_fill_{name.lower()}", [((number, 22), (1.5, 1.5, 6.5, 11.5))])
    count = fill(fill_area - keepout.sized(um(3.0)), cell, 8.0, 13.0)
    print(f"fill: {count} {name} arrays")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (set by -rd)
print(f"seal ring and fill: {time.time() - started:.0f} s")
