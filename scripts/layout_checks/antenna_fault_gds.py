# Small GDS of the kit's cells with known antenna ratios, for the GDS antenna check's planted faults
#
# klayout -b -r antenna_fault_gds.py -rd cell_gds=GDS -rd out=GDS
#
# Each case is an inv_1 whose input (gate area 0.2475 um2) is taken up to met3 and on to a met3 wire:
#   short      20 um of met3, no driver                        ratio about 130, limit 400: passes
#   long      500 um of met3, no driver                        ratio about 3,230, limit 400: fails
#   driven    300 um of met3, a buf_2 output joined on met3    ratio about 1,940, limit about 2,780: passes
#   late      300 um of met3, the buf_2 joined only by met4    ratio about 1,940, limit 400: fails

import klayout.db as db

settings = globals()
layout = db.Layout()
layout.read(settings["cell_gds"])
dbu = layout.dbu
top = layout.create_cell("antenna_fault")

LAYERS = {
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


def place(cell, x, y):
    top.insert(db.DCellInstArray(layout.cell(cell).cell_index(), db.DTrans(x, y)))


def stack(x, y, upper="met3"):
    """Contacts and vias from li1 at (x, y) up to met3 (or met4), with landing pads on each metal"""
    box("mcon", x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box("met1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box("via", x - 0.075, y - 0.075, x + 0.075, y + 0.075)
    box("met2", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box("via2", x - 0.1, y - 0.1, x + 0.1, y + 0.1)
    box("met3", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if upper == "met4":
        box("via3", x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box("met4", x - 0.2, y - 0.2, x + 0.2, y + 0.2)


# Inverter input pin centre and buffer output pin centre, from the cells' LEF
INPUT = (0.485, 1.195)
OUTPUT = (1.23, 1.2)

for row, (name, length, driver) in enumerate([("short", 20.0, None), ("long", 500.0, None),
                                              ("driven", 300.0, "met3"), ("late", 300.0, "met4")]):
    y = 40.0 * row
    place("sky130_fd_sc_hd__inv_1", 0.0, y)
    gx, gy = INPUT[0], y + INPUT[1]
    stack(gx, gy)
    box("met3", gx - 0.15, gy - 0.15, gx + length, gy + 0.15)
    if driver:
        place("sky130_fd_sc_hd__buf_2", length + 10.0, y)
        dx, dy = length + 10.0 + OUTPUT[0], y + OUTPUT[1]
        if driver == "met3":
            stack(dx, dy)
            box("met3", gx + length - 0.15, gy - 0.15, dx + 0.15, gy + 0.15)
            box("met3", dx - 0.15, min(gy, dy) - 0.15, dx + 0.15, max(gy, dy) + 0.15)
        else:
            # The wire's far end and the driver each rise to met4, and met4 joins them
            box("via3", gx + length - 0.1, gy - 0.1, gx + length + 0.1, gy + 0.1)
            box("met4", gx + length - 0.2, gy - 0.2, gx + length + 0.2, gy + 0.2)
            stack(dx, dy, "met4")
            box("met4", gx + length - 0.15, gy - 0.15, dx + 0.15, gy + 0.15)
            box("met4", dx - 0.15, min(gy, dy) - 0.15, dx + 0.15, max(gy, dy) + 0.15)

# A lone square on each layer, so that the check finds every layer it reads
for index, layer in enumerate(LAYERS):
    box(layer, -20.0 - 2.0 * index, -20.0, -19.0 - 2.0 * index, -19.0)

# Only the cells in use, under the one top
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()
layout.write(settings["out"])
print(f"antenna fault layout: {settings['out']}")
