# Antenna ratios on the GDS, macros and cells included, against the technology LEF's rules
#
# klayout -b -r check_antenna_gds.py -rd gds=GDS -rd tech_lef=LEF -rd out=REPORT [-rd def=DEF -rd tech_file=LYT
#     -rd lef_files=LEF,LEF,...] [-rd threads=N]
#
# Each layer is judged on the nets that exist when it is etched: the layers below it and the layer itself. A gate is
# poly over diffusion, and a driver or diode counts by the diffusion that those layers join to the gate. A metal's
# side area (perimeter times thickness) and a cut's area are divided by the gate area and held to the layer's
# ANTENNADIFFSIDEAREARATIO or ANTENNADIFFAREARATIO, a function of that diffusion area. With a DEF, each net over
# is named by the DEF's wires, and the instances that hold its gates are listed.

import re
import sys

import klayout.db as db

settings = globals()
gds_path = settings["gds"]
tech_lef = settings["tech_lef"]
out_path = settings["out"]
def_path = settings.get("def", "")
threads = int(settings.get("threads", "4"))

# Drawing layers of the GDS, lowest first
GDS_LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def fail(message):
    with open(out_path, "w") as handle:
        handle.write(f"FAIL antenna: {message}\n")
    print(f"FAIL antenna: {message}")
    sys.exit(1)


# Rules from the technology LEF
def read_rules(path):
    rules = {}
    layer = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            rules.setdefault(layer, {})
            continue
        if layer is None:
            continue
        match = re.match(r"\s*THICKNESS\s+([\d.]+)", line)
        if match:
            rules[layer]["thickness"] = float(match.group(1))
        match = re.match(r"\s*(ANTENNADIFFSIDEAREARATIO|ANTENNADIFFAREARATIO)\s+PWL\s*\((.*)\)\s*;", line)
        if match:
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", match.group(2))]
            rules[layer]["kind"] = "side" if match.group(1) == "ANTENNADIFFSIDEAREARATIO" else "area"
            rules[layer]["pwl"] = points
    return {name: rule for name, rule in rules.items() if "pwl" in rule}


def limit(pwl, diffusion):
    if diffusion <= pwl[0][0]:
        return pwl[0][1]
    for (x0, y0), (x1, y1) in zip(pwl, pwl[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = pwl[-2], pwl[-1]
    return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)


rules = read_rules(tech_lef)
for name in STACK:
    if name not in rules:
        fail(f"no antenna rule for {name} in {tech_lef}")
    if rules[name]["kind"] == "side" and "thickness" not in rules[name]:
        fail(f"no thickness for {name} in {tech_lef}")

layout = db.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    fail(f"{gds_path} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu
for name, (number, datatype) in GDS_LAYERS.items():
    if layout.find_layer(number, datatype) is None:
        fail(f"no {name} ({number}/{datatype}) in {gds_path}")

# Net names and instances from the DEF, as the flow's stream reads it
named = None
if def_path:
    technology = db.Technology()
    technology.load(settings["tech_file"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = settings["lef_files"].split(",")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_inst_names = True
    options.lefdef_config.inst_property_name = "inst"
    named = db.Layout()
    named.read(def_path, options)
    named_top = named.top_cell()


def net_name(layer, metal):
    index = named.find_layer(*GDS_LAYERS[layer])
    if index is None:
        return "?"
    # Via pads stick out of the wires and carry no net, so the widest pieces of the metal are probed first
    pieces = [piece for polygon in metal.each() for piece in polygon.decompose_trapezoids()]
    pieces.sort(key=lambda piece: piece.area(), reverse=True)
    names = set()
    for piece in pieces[:20]:
        if names:
            break
        point = piece.bbox().center().to_dtype(dbu)
        box = db.DBox(point, point).enlarged(0.001).to_itype(named.dbu)
        iterator = named_top.begin_shapes_rec_touching(index, box)
        while not iterator.at_end():
            name = iterator.shape().property("net")
            if name is not None:
                names.add(str(name))
            iterator.next()
    return ",".join(sorted(names)) if names else "?"


# Cells by row, as placed in the DEF, sized from their LEF; the instance name is the DEF reader's one property
def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placed_cells():
    sizes = cell_sizes(settings["lef_files"].split(","))
    cells = []
    for instance in named_top.each_inst():
        size = sizes.get(instance.cell.name)
        if size is None or instance.prop_id == 0:
            continue
        properties = named.properties(instance.prop_id)
        if not properties:
            continue
        box = db.DBox(0, 0, *size).transformed(instance.dcplx_trans)
        cells.append((box, str(properties[0][1])))
    return cells


def gate_instances(gates):
    names = set()
    for polygon in gates.each():
        point = polygon.bbox().center().to_dtype(dbu)
        for box, name in cell_index.get(int(point.y // ROW_HEIGHT), []):
            if box.contains(point):
                names.add(name)
    return sorted(names)


ROW_HEIGHT = 2.72
cell_index = {}
if named is not None:
    for box, name in placed_cells():
        for row in range(int(box.bottom // ROW_HEIGHT), int(box.top // ROW_HEIGHT) + 1):
            cell_index.setdefault(row, []).append((box, name))


# One extraction for each layer, with the layers up to it
results = []
for level, layer in enumerate(STACK):
    rule = rules[layer]
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    extractor.threads = threads
    regions = {}
    for name in ["diff", "poly", "licon"] + STACK[: level + 1]:
        regions[name] = extractor.make_layer(layout.layer(*GDS_LAYERS[name]), name)
    gate = regions["poly"] & regions["diff"]
    extractor.register(gate, "gate")
    drain = regions["diff"] - regions["poly"]
    extractor.register(drain, "drain")
    for region in [gate, drain] + list(regions.values()):
        extractor.connect(region)
    extractor.connect(gate, regions["poly"])
    extractor.connect(regions["poly"], regions["licon"])
    extractor.connect(drain, regions["licon"])
    extractor.connect(regions["licon"], regions["li1"])
    for lower, upper in zip(STACK[:level], STACK[1 : level + 1]):
        extractor.connect(regions[lower], regions[upper])
    extractor.extract_netlist()

    # Candidates: the PWL is 'r0 for no diffusion, else a + b * diffusion'; two checks bound it from below,
    # and each net found is judged exactly afterwards
    conductor = regions[layer]
    (x0, r0), (x1, r1), (x2, r2), (x3, r3) = rule["pwl"]
    slope = (r3 - r2) / (x3 - x2)
    base = r2 - slope * x2
    if rule["kind"] == "side":
        area_factor, perimeter_factor = 0.0, rule["thickness"]
    else:
        area_factor, perimeter_factor = 1.0, 0.0
    flagged = extractor.antenna_check(gate, 1.0, 0.0, conductor, area_factor, perimeter_factor, min(r0, base),
                                      [[drain, slope]])
    seen = set()
    for polygon in flagged.each():
        point = polygon.decompose_trapezoids()[0].bbox().center()
        net = extractor.probe_net(conductor, point)
        if net is None or net.cluster_id in seen:
            continue
        seen.add(net.cluster_id)
        gates = extractor.shapes_of_net(net, gate, True)
        gate_area = gates.area() * dbu * dbu
        if gate_area == 0:
            continue
        metal = extractor.shapes_of_net(net, conductor, True).merged()
        if rule["kind"] == "side":
            charge = metal.perimeter() * dbu * rule["thickness"]
        else:
            charge = metal.area() * dbu * dbu
        diffusion = extractor.shapes_of_net(net, drain, True).area() * dbu * dbu
        ratio = charge / gate_area
        bound = limit(rule["pwl"], diffusion)
        if ratio <= bound:
            continue
        first_gate = min((gate_polygon.bbox().p1 for gate_polygon in gates.each()), key=lambda p: (p.x, p.y))
        entry = {"layer": layer, "ratio": ratio, "limit": bound, "gate": gate_area, "diffusion": diffusion,
                 "charge": charge, "at": polygon.bbox().center().to_dtype(dbu), "gate_at": first_gate.to_dtype(dbu)}
        if named is not None:
            entry["net"] = net_name(layer, metal)
            entry["gates"] = gate_instances(gates)
        results.append(entry)
    print(f"antenna {layer}: {len(seen)} candidate nets, {sum(1 for r in results if r['layer'] == layer)} over")

# Report
results.sort(key=lambda entry: entry["ratio"] / entry["limit"], reverse=True)
nets = {}
for entry in results:
    # A net that the DEF can't name counts by its first gate
    name = entry.get("net", "?")
    if name == "?":
        name = f"gate at {entry['gate_at'].x:.3f},{entry['gate_at'].y:.3f}"
    nets.setdefault(name, entry)
with open(out_path, "w") as handle:
    handle.write("layer    ratio    limit  gate_um2  diff_um2  net (gates)\n")
    for entry in results:
        name = entry.get("net", f"at {entry['at'].x:.2f},{entry['at'].y:.2f}")
        gates = " ".join(entry.get("gates", [])[:4])
        handle.write(f"{entry['layer']:<6} {entry['ratio']:8.0f} {entry['limit']:8.0f} {entry['gate']:9.4f} "
                     f"{entry['diffusion']:9.4f}  {name} ({gates})\n")
    verdict = f"{'FAIL' if results else 'PASS'} antenna: {len(nets)} nets over on the GDS ({len(results)} layer checks)"
    handle.write(verdict + "\n")
print(verdict)
sys.exit(1 if results else 0)
