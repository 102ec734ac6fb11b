# GDS read-back: top cell, outline and layers, by KLayout
# Run as: klayout -b -r scripts/handoff_gds.py -rd gds=FILE -rd die=WIDTH -rd report=FILE

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["mci_chip"]:
    raise RuntimeError(f"{gds}: top cells {tops}, expected mci_chip")

top = layout.top_cell()
box = top.dbbox()
width = float(die)
if box.width() < width - 0.01 or box.height() < width - 0.01:
    raise RuntimeError(f"{gds}: outline {box.width()} x {box.height()} um is smaller than the die")

layers = []
for index in layout.layer_indexes():
    if top.begin_shapes_rec(index).at_end():
        continue
    info = layout.get_info(index)
    layers.append(f"{info.layer}/{info.datatype}")

# Seal ring (EdgeSeal) and Metal1 fill must be there
for needed in ("39/0", "8/22"):
    if needed not in layers:
        raise RuntimeError(f"{gds}: no shapes on layer {needed}")

with open(report, "w") as out:
    out.write(f"gds\t{gds}\n")
    out.write(f"top\tmci_chip\t{box.width():.3f} x {box.height():.3f} um\n")
    out.write(f"cells\t{layout.cells()}\n")
    out.write(f"layers\t{len(layers)}\t{' '.join(sorted(layers))}\n")
