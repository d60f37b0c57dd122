import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="stream the final DEF with the kit's cells, seal ring and fill")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
klayout_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
kit_scripts = os.path.join(klayout_dir, "tech", "scripts")
os.makedirs(args.scratch, exist_ok=True)

# the SRAMs carry empty placeholder cells
allow_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# layers by GDS number
ACTIV, GATPOLY, EDGESEAL = 1, 5, 39
FILLER = 22

# metal fill in the core: layer, width, height, x and y pitch in um
METAL_FILL = [
    (8, 1.0, 2.2, 2.5, 3.78),
    (10, 1.0, 1.0, 1.45, 1.45),
    (30, 1.0, 1.0, 1.45, 1.45),
    (50, 1.0, 1.0, 1.45, 1.45),
    (67, 1.0, 1.0, 1.45, 1.45),
]

# the kit's global density limits: name, layer, datatypes, minimum, maximum
DENSITY_LAYERS = [
    ("Activ", 1, [0, 20, 22], 0.35, 0.55),
    ("GatPoly", 5, [0, 22], 0.15, 1.0),
    ("Metal1", 8, [0, 22], 0.35, 0.60),
    ("Metal2", 10, [0, 22], 0.35, 0.60),
    ("Metal3", 30, [0, 22], 0.35, 0.60),
    ("Metal4", 50, [0, 22], 0.35, 0.60),
    ("Metal5", 67, [0, 22], 0.35, 0.60),
    ("TopMetal1", 126, [0, 22], 0.25, 0.70),
    ("TopMetal2", 134, [0, 22], 0.25, 0.70),
]

started = time.time()


def step(message):
    print(f"gds: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"GDS FAIL: {message}", flush=True)
    sys.exit(1)


def kit_script(script, *options):
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_dir)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_scripts, script)]
    for name, value in options:
        command += ["-rd", f"{name}={value}"]
    return command, env


# die and vias from the DEF
with open(args.def_file) as handle:
    def_text = handle.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
die = [int(value) / units for value in re.search(
    r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text).groups()]
design = re.search(r"^DESIGN\s+(\S+)", def_text, re.M).group(1)

# Every via placed in the wiring is counted, arrays by their DO x BY y. A via follows a
# point, and the reader drops one that no LEF or DEF defines with only a warning, so a
# shortfall in the layout shows it.
def_vias = 0
for section in re.findall(r"\n(?:SPECIAL)?NETS\s+\d+\s*;(.*?)\nEND (?:SPECIAL)?NETS", def_text, re.S):
    tokens = section.split()
    for index, token in enumerate(tokens[1:], 1):
        if tokens[index - 1] == ")" and re.match(r"[A-Za-z_]", token) and token not in ("NEW", "RECT", "VIRTUAL", "MASK"):
            if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                def_vias += int(tokens[index + 2]) * int(tokens[index + 4])
            else:
                def_vias += 1
del def_text

# stream and merge
tech = db.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
# The kit's .lyt counts LEF paths from the DEF's folder, so they are given absolute here.
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
step(f"read {args.def_file}")
def_top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != def_top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for lef in args.lef:
    gds = re.sub(r"/lef/([^/]+)\.lef$", r"/gds/\1.gds", os.path.abspath(lef))
    if os.path.exists(gds):
        layout.read(gds)
        print(f"merged {gds}")
step("read the cell libraries")

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(def_top)
del layout

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allow_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
orphans = [cell.name for cell in merged.top_cells() if cell.name != args.top]
if orphans:
    fail(f"cells outside {args.top}: {' '.join(orphans[:20])}")

gds_vias = sum(instance.size() for instance in top.each_inst()
               if merged.cell(instance.cell_index).name.startswith("VIA_"))
print(f"vias: {def_vias} in the DEF, {gds_vias} in the layout")
if gds_vias != def_vias:
    fail(f"{def_vias - gds_vias} vias of the DEF are missing from the layout")

masters = {}
for instance in top.each_inst():
    name = merged.cell(instance.cell_index).name
    if not name.startswith("VIA_"):
        masters[name] = masters.get(name, 0) + instance.size()
print(f"instances: {sum(masters.values())} of {len(masters)} masters")

merged_file = os.path.join(args.scratch, "6_merged.gds")
merged.write(merged_file)
del merged
step(f"wrote {merged_file}")

# seal ring
# The kit's ring is drawn inside its EdgeSeal boundary, which is made the die. Its metal
# ends about 36 um inside the die edge (53 um at the corners), clear of the bond pads.
sealed_file = os.path.join(args.scratch, "6_sealed.gds")
command, env = kit_script("sealring.py",
                          ("width", die[2] - die[0]), ("height", die[3] - die[1]),
                          ("offset_x", die[0]), ("offset_y", die[1]),
                          ("input", merged_file), ("output", sealed_file))
subprocess.run(command, env=env, check=True, stdout=subprocess.DEVNULL)

layout = db.Layout()
layout.read(sealed_file)
top = layout.cell(args.top)
dbu = layout.dbu
seal_cells = [layout.cell(instance.cell_index) for instance in top.each_inst()
              if layout.cell(instance.cell_index).name.startswith("sealring")]
if len(layout.top_cells()) != 1 or len(seal_cells) != 1:
    fail(f"the seal ring was not added to {args.top}")
if not seal_cells[0].bbox().inside(db.DBox(*die).to_itype(dbu)):
    fail("the seal ring leaves the die")
seal_holes = db.Region(seal_cells[0].begin_shapes_rec(layout.layer(EDGESEAL, 0))).holes()
inside = db.Region()
for instance in top.each_inst():
    if instance.cell_index != seal_cells[0].cell_index():
        inside.insert(instance.bbox())
outside = inside - seal_holes
if not outside.is_empty():
    fail(f"the seal ring crosses cells at {outside.bbox().to_dtype(dbu)}")
step(f"wrote {sealed_file}, seal ring {seal_cells[0].dbbox()}")

# own fill
# Activ and GatPoly, and the metals in the core, are filled here before the kit's metal fill,
# which then fills the open areas around them.
store = db.DeepShapeStore()
store.threads = args.threads
frame = seal_holes.sized(round(-2.0 / dbu))

# Activ and GatPoly fill
# The kit's own step takes far too long on the whole die. Each fill cell here holds a
# 3.7 x 4.1 um Activ rectangle crossed by a 4.1 x 2.4 um GatPoly bar that overhangs it by
# 0.2 um (GFil.j), on a 5 um pitch: 61% Activ and 39% GatPoly where it is placed. The kit's
# pattern (46% Activ) left global Activ just over its 35% minimum. Fill goes only where no
# instance is, since no device layer may lie over a cell, and keeps 1.5 um from every
# instance (AFil.i, the widest of the fill spacings) and 2 um inside the seal ring.
feol_cell = layout.create_cell("pyrite_feol_fill")
feol_cell.shapes(layout.layer(ACTIV, FILLER)).insert(db.DBox(0.65, 0.45, 4.35, 4.55))
feol_cell.shapes(layout.layer(GATPOLY, FILLER)).insert(db.DBox(0.45, 1.3, 4.55, 3.7))
keep_out = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith(("VIA_", "sealring")):
        keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(round(1.5 / dbu))
top.fill_region(frame, feol_cell.cell_index(), db.DBox(0.0, 0.0, 5.0, 5.0).to_itype(dbu),
                db.DVector(5.0, 0.0).to_itype(dbu), db.DVector(0.0, 5.0).to_itype(dbu),
                db.Point(0, 0), None, db.Vector(), None, db.Box(), keep_out)
fills = sum(instance.size() for instance in top.each_inst() if instance.cell_index == feol_cell.cell_index())
step(f"{fills} Activ and GatPoly fill cells")

# metal fill in the core
# The kit's metal fill keeps 1.5 to 2 um between its squares, so it rarely fits between the
# wires of the routed core, and 800 um windows there stayed under the 25% minimum of MnFil.h
# on Metal2 to Metal5. The core outside the macros gets small shapes in every free area
# 0.45 um clear of the layer's own shapes: 1.0 x 2.2 um bars between the Metal1 rails, and
# 1.0 um squares 0.45 um apart above.
boundary = layout.find_layer(189, 4)
row_height = round(3.78 / dbu)
rows = db.Region()
macros = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith(("VIA_", "sealring")) or cell.cell_index() == feol_cell.cell_index():
        continue
    box = cell.bbox_per_layer(boundary)
    if box.height() == row_height:
        rows.insert(box.transformed(instance.cplx_trans))
    else:
        macros.insert(instance.bbox())
if rows.is_empty():
    fail("no standard cells found for the metal fill")
core = (db.Region(rows.bbox()) & frame) - macros.sized(round(1.0 / dbu))
for number, width, height, x_pitch, y_pitch in METAL_FILL:
    metal = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index), store)
    free = core - metal.sized(round(0.45 / dbu))
    shape_cell = layout.create_cell(f"pyrite_metal_fill_{number}_shape")
    shape_cell.shapes(layout.layer(number, FILLER)).insert(db.DBox(0.0, 0.0, width, height))
    work = layout.create_cell("work")
    work.fill_region(free, shape_cell.cell_index(), db.DBox(0.0, 0.0, width, height).to_itype(dbu),
                     db.DVector(x_pitch, 0.0).to_itype(dbu), db.DVector(0.0, y_pitch).to_itype(dbu),
                     None, None, db.Vector(), None, db.Box())

    # The fill tool picks its origin for each part of the free area, so shapes in parts that
    # meet at a narrow neck can come closer than MnFil.b allows. Those shapes are dropped.
    shapes = db.Region()
    shapes.merged_semantics = False
    shapes.insert(work.begin_shapes_rec(layout.layer(number, FILLER)))
    crowded = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in
               shapes.interacting(shapes.space_check(round(0.45 / dbu)).polygons(1)).each()}
    metal_cell = layout.create_cell(f"pyrite_metal_fill_{number}")
    for instance in work.each_inst():
        places = list(instance.cell_inst.each_trans())
        if any((trans.disp.x, trans.disp.y) in crowded for trans in places):
            for trans in places:
                if (trans.disp.x, trans.disp.y) not in crowded:
                    metal_cell.insert(db.CellInstArray(shape_cell.cell_index(), trans))
        else:
            metal_cell.insert(instance.cell_inst)
    layout.delete_cell(work.cell_index())
    top.insert(db.CellInstArray(metal_cell.cell_index(), db.Trans()))
    step(f"{shapes.count() - len(crowded)} fill shapes on layer {number} in the core, {len(crowded)} dropped")

own_file = os.path.join(args.scratch, "6_own_fill.gds")
layout.write(own_file)
del layout
step(f"wrote {own_file}")

# kit fill
# The kit's metal fill runs for Metal1 to TopMetal2, inside the seal ring.
kit_file = os.path.join(args.scratch, "6_kit_fill.gds")
command, env = kit_script("filler.py", ("output_file", kit_file), ("no_activ", 1))
subprocess.run(command + [own_file], env=env, check=True, stdout=subprocess.DEVNULL)
step(f"wrote {kit_file}")

# densities over the die, for the log
layout = db.Layout()
layout.read(kit_file)
top = layout.cell(args.top)
store = db.DeepShapeStore()
store.threads = args.threads
die_area = (die[2] - die[0]) * (die[3] - die[1])
print(f"{'layer':10} {'density':>8} {'limits':>12}")
for name, number, datatypes, low, high in DENSITY_LAYERS:
    parts = [db.Region(top.begin_shapes_rec(index), store) for index in
             [layout.find_layer(number, datatype) for datatype in datatypes] if index is not None]
    material = parts[0] if parts else db.Region()
    for part in parts[1:]:
        material += part
    density = material.merged().area() * dbu * dbu / die_area
    print(f"{name:10} {100 * density:7.1f}% {100 * low:5.0f} to {100 * high:3.0f}%")
step("densities")

if len(layout.top_cells()) != 1 or layout.top_cell().name != args.top:
    fail(f"the layout's top cells are {[cell.name for cell in layout.top_cells()]}")
layout.write(args.output)
step(f"wrote {args.output}")
