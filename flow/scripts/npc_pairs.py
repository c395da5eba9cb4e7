# Abutting cell pairs whose merged npc layer breaks the 0.27 um npc spacing rule, for eco_npc.tcl.
# Run by klayout -zz -r with gds, pairs and out given by -rd. Each line of pairs is
# "left_master left_orient left_width right_master right_orient right_width height" (widths in um); the pairs that
# break the rule are written to out unchanged.
import klayout.db as db

NPC = (95, 20)
SPACE_UM = 0.27

layout = db.Layout()
layout.read(gds)
layer = layout.find_layer(*NPC)
dbu = layout.dbu


def placed(master, orient, width, height, x):
    """The npc region of a cell placed with its lower left corner at x, in database units."""
    cell = layout.cell(master)
    region = db.Region()
    if cell is None or layer is None:
        return region
    region.insert(cell.begin_shapes_rec(layer))
    w = round(width / dbu)
    h = round(height / dbu)
    transforms = {
        "N": db.Trans(db.Trans.R0, 0, 0),
        "R0": db.Trans(db.Trans.R0, 0, 0),
        "FS": db.Trans(db.Trans.M0, 0, h),
        "MX": db.Trans(db.Trans.M0, 0, h),
        "FN": db.Trans(db.Trans.M90, w, 0),
        "MY": db.Trans(db.Trans.M90, w, 0),
        "S": db.Trans(db.Trans.R180, w, h),
        "R180": db.Trans(db.Trans.R180, w, h),
    }
    if orient not in transforms:
        raise ValueError(f"npc_pairs: orientation {orient} of {master} is not handled")
    region.transform(transforms[orient])
    region.move(round(x / dbu), 0)
    return region


space = round(SPACE_UM / dbu)
bad = []
with open(pairs) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7:
            raise ValueError(f"npc_pairs: unparsed line: {line!r}")
        left, left_orient, left_width, right, right_orient, right_width, height = fields
        left_width, right_width, height = float(left_width), float(right_width), float(height)
        for master in (left, right):
            if layout.cell(master) is None:
                raise ValueError(f"npc_pairs: no cell {master} in {gds}")
        left_region = placed(left, left_orient, left_width, height, 0.0)
        right_region = placed(right, right_orient, right_width, height, left_width)
        alone = left_region.space_check(space, False, db.Metrics.Euclidian).count() + \
            right_region.space_check(space, False, db.Metrics.Euclidian).count()
        together = (left_region + right_region).merged().space_check(space, False, db.Metrics.Euclidian).count()
        if together > alone:
            bad.append(line.strip())

with open(out, "w") as handle:
    for line in bad:
        handle.write(line + "\n")
print(f"npc pairs: {len(bad)} breaking npc.2")
