# ==============================================================================
# metal_fill.py        Density fill of the final GDS in tiles
# ==============================================================================

import fnmatch
import json
import math
import os
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

started = time.time()


def fail(message):
    sys.stderr.write(f"metal_fill: error: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


def report(message):
    print(f"metal_fill: {message}", flush=True)


def setting(name, default=None):
    value = globals().get(name)
    if value is None:
        for argument in sys.argv[1:]:
            key, _, text = argument.partition("=")
            if key == name:
                value = text
    if value is None:
        if default is None:
            fail(f"no {name} given (-rd {name}=...)")
        return default
    return str(value)


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

input_path  = setting("input")
output_path = setting("output")
top_name    = setting("top", "")
threads     = int(setting("threads", "4"))
tile_um     = float(setting("tile", "100"))
fill_names  = setting("layers", "Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2")
fill_names  = fill_names.split(",")
macro_names = setting("macros", "RM_IHPSG13_*").split(",")

# A failed run leaves no output behind, so make never takes a stale file.
if os.path.abspath(input_path) == os.path.abspath(output_path):
    fail("input and output are the same file")
if os.path.exists(output_path):
    os.remove(output_path)

# ------------------------------------------------------------------------------
# Kit rule values
# ------------------------------------------------------------------------------

# The values come from the files that the kit's DRC deck reads, the process
# file over the default one.
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
klayout_tech = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for rule_file in (os.path.join(klayout_tech, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
                  os.path.join(klayout_tech, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")):
    if not os.path.isfile(rule_file):
        fail(f"kit rule file {rule_file} not found")
    with open(rule_file) as handle:
        rules.update(json.load(handle)["drc_rules"])


def rule(key):
    if key not in rules:
        fail(f"kit rule {key} not found")
    return float(rules[key])


# ------------------------------------------------------------------------------
# Layer rules
# ------------------------------------------------------------------------------

# Every spacing gets 10 nm over the kit value, so no box edge sits on a limit.
# Box sizes and pitches are kept on the 5 nm drawing grid of the offgrid rules.
MARGIN = 0.01
GRID   = 0.005

TRANS      = (26, 0)
NOMETFILL  = (160, 0)
OUTLINE    = (189, 4)
METAL_VIAS = {8: [(19, 0)], 10: [(19, 0), (29, 0)], 30: [(29, 0), (49, 0)],
              50: [(49, 0), (66, 0)], 67: [(66, 0), (125, 0)],
              126: [(125, 0), (133, 0)], 134: [(133, 0)]}


def metal(name, number, density_keys, box, smaller, gap, space, trans):
    return {
        "name": name, "layer": number, "front_end": False,
        "count": [(number, 0), (number, 22)], "minus": [(number, 24)],
        "blockers": [([(number, 0), (number, 2), (number, 20)] + METAL_VIAS[number], space, False),
                     ([TRANS], trans, False),
                     ([(number, 22)], gap, False),
                     ([(number, 23), (number, 24), NOMETFILL], 0.0, False)],
        "box": box, "smaller": smaller, "gap": gap, "edge": space,
        "min": rule(density_keys[0]), "max": rule(density_keys[1]),
    }


# The kit's deck checks filler width and space at 1.0 and 0.42 um (AFil.a1,
# AFil.b, MnFil.a1, MnFil.b). Its rule file holds larger values for the kit's
# own generator, which would leave the routing channels of the core empty.
FILLER_WIDTH = 1.0
FILLER_SPACE = 0.42
METAL_FILL   = ([rule("MFil_a1"), FILLER_WIDTH], FILLER_SPACE, rule("MFil_c"), rule("MFil_d"))

# Goal is the global density aimed at, ceiling the most that any tile is
# filled to when other tiles fall short.
LAYERS = [
    {
        "name": "Activ", "layer": 1, "front_end": True,
        "count": [(1, 0), (1, 20), (1, 22)], "minus": [],
        "blockers": [([(1, 0), (1, 2), (1, 20)], rule("AFil_c1"), False),
                     ([(6, 0), (5, 0), (5, 22)], rule("AFil_c"), False),
                     ([(31, 0), (32, 0)], rule("AFil_d"), True),
                     ([TRANS], rule("AFil_e"), False),
                     ([(46, 21)], rule("AFil_i"), False),
                     ([(1, 22)], FILLER_SPACE, False),
                     ([(1, 23)], 0.0, False)],
        "box": rule("AFil_size_x"), "smaller": [FILLER_WIDTH], "gap": FILLER_SPACE, "edge": rule("AFil_c"),
        "min": rule("AFil_g"), "max": rule("AFil_g1"), "goal": 0.40, "ceiling": 0.50,
    },
    {
        "name": "GatPoly", "layer": 5, "front_end": True,
        "count": [(5, 0), (5, 22)], "minus": [],
        "blockers": [([(1, 0), (1, 20), (1, 22), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)], rule("GFil_d"), False),
                     ([(31, 0), (32, 0)], rule("GFil_e"), True),
                     ([TRANS], rule("GFil_f"), False),
                     ([(5, 22)], rule("GFil_c"), False),
                     ([(5, 23)], 0.0, False)],
        "box": 3.0, "smaller": [1.0], "gap": rule("GFil_c"), "edge": rule("GFil_d"),
        "min": rule("GFil_g"), "max": 1.0, "goal": 0.20, "ceiling": 0.30,
    },
    metal("Metal1", 8, ("M1_j", "M1_k"), 4.0, *METAL_FILL),
    metal("Metal2", 10, ("Mn_j", "Mn_k"), 4.0, *METAL_FILL),
    metal("Metal3", 30, ("Mn_j", "Mn_k"), 4.0, *METAL_FILL),
    metal("Metal4", 50, ("Mn_j", "Mn_k"), 4.0, *METAL_FILL),
    metal("Metal5", 67, ("Mn_j", "Mn_k"), 4.0, *METAL_FILL),
    metal("TopMetal1", 126, ("TM1_c", "TM1_d"), 8.0, [rule("TM1Fil_a")], rule("TM1Fil_b"), rule("TM1Fil_c"),
          rule("TM1Fil_d")),
    metal("TopMetal2", 134, ("TM2_c", "TM2_d"), 8.0, [rule("TM2Fil_a")], rule("TM2Fil_b"), rule("TM2Fil_c"),
          rule("TM2Fil_d")),
]
for fill_layer in LAYERS[2:]:
    fill_layer["goal"], fill_layer["ceiling"] = 0.42, 0.65

for name in fill_names:
    if name not in [fill_layer["name"] for fill_layer in LAYERS]:
        fail(f"no fill rules for layer {name}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if not os.path.isfile(input_path):
    fail(f"input {input_path} not found")
if os.path.getsize(input_path) == 0:
    fail(f"input {input_path} is empty")

layout = db.Layout()
try:
    layout.read(input_path)
except Exception as error:
    fail(f"cannot read {input_path}: {error}")

if top_name:
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {input_path}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{input_path} has {len(tops)} top cells, name one with -rd top=...")
    top = tops[0]
if top.bbox().empty():
    fail(f"cell {top.name} in {input_path} holds no shapes")

fill_cell_name = f"{top.name}_density_fill"
if layout.cell(fill_cell_name) is not None:
    fail(f"{input_path} already holds {fill_cell_name}")

dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def layer_index(shape_layer):
    return layout.find_layer(*shape_layer)


# Macro areas are taken in deep mode, which merges the bit cell arrays once.
shape_store = db.DeepShapeStore()
shape_store.threads = threads


def cell_area(cell, shape_layers, deep=False):
    regions = []
    for shape_layer in shape_layers:
        if layer_index(shape_layer) is not None:
            shapes = cell.begin_shapes_rec(layer_index(shape_layer))
            regions.append(db.Region(shapes, shape_store) if deep else db.Region(shapes))
    if not regions:
        return db.Region()
    region = regions[0]
    for other in regions[1:]:
        region = region + other
    return region


# Chip area as the density deck takes it: prBoundary, else the seal ring
# boundary, else the layout extent.
boundary = cell_area(top, [(189, 0)])
if boundary.is_empty():
    boundary = cell_area(top, [(39, 4)])
if boundary.is_empty():
    boundary = db.Region(top.bbox())
boundary.merge()
chip_area = boundary.area()
chip_box = boundary.bbox()
report(f"{top.name} from {input_path}, chip {chip_box.width() * dbu:.2f} x {chip_box.height() * dbu:.2f} um")

# ------------------------------------------------------------------------------
# Macros and standard cells
# ------------------------------------------------------------------------------

macro_indexes = {cell.cell_index() for cell in layout.each_cell()
                 if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in macro_names if pattern)}
holders = {cell.cell_index() for cell in layout.each_cell()
           if macro_indexes.intersection(cell.called_cells())}


def draws_on(cell, fill_layer):
    return any(layer_index((fill_layer["layer"], datatype)) is not None
               and not cell.bbox(layer_index((fill_layer["layer"], datatype))).empty() for datatype in (0, 2))


# Fill stays out of a macro's outline on every layer that the macro draws on,
# and keeps its spacings to the outline, not to the macro's own shapes.
keepout = {fill_layer["name"]: db.Region() for fill_layer in LAYERS}
outlines = {fill_layer["name"]: db.Region() for fill_layer in LAYERS}
macro_area = {fill_layer["name"]: 0 for fill_layer in LAYERS}
macro_count = 0


def layer_area(cell, fill_layer):
    key = (cell.cell_index(), fill_layer["name"])
    if key not in area_cache:
        region = cell_area(cell, fill_layer["count"], True) - cell_area(cell, fill_layer["minus"], True)
        area_cache[key] = region.area()
    return area_cache[key]


area_cache = {}


def collect_macros(cell, trans):
    global macro_count
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        for member in instance.cell_inst.each_trans():
            placement = trans * db.ICplxTrans(member)
            if child.cell_index() in macro_indexes:
                outline = db.Region(child.bbox()).transformed(placement)
                for fill_layer in LAYERS:
                    if draws_on(child, fill_layer):
                        space = max(blocker[1] for blocker in fill_layer["blockers"]) + MARGIN
                        keepout[fill_layer["name"]] += outline.sized(to_dbu(space))
                        outlines[fill_layer["name"]] += outline
                for fill_layer in LAYERS:
                    macro_area[fill_layer["name"]] += layer_area(child, fill_layer)
                macro_count += 1
            elif child.cell_index() in holders:
                collect_macros(child, placement)


collect_macros(top, db.ICplxTrans())

report(f"{macro_count} macros kept free on the layers they draw on")

# Standard cells count as solid for the front-end layers, whose fill then keeps
# its spacings to the cell outline plus the farthest overhang of any cell
# shape beyond it (the NWell).
outlined = {cell.cell_index() for cell in layout.each_cell()
            if cell.cell_index() not in macro_indexes and cell.cell_index() != top.cell_index()
            and layer_index(OUTLINE) is not None
            and not cell.shapes(layer_index(OUTLINE)).is_empty()}
overhang = 0
for index in outlined:
    cell = layout.cell(index)
    frame = cell.bbox(layer_index(OUTLINE))
    for shape_layer in {(1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (14, 0), (7, 21), (28, 0), (46, 21)}:
        if layer_index(shape_layer) is not None and not cell.bbox(layer_index(shape_layer)).empty():
            extent = cell.bbox(layer_index(shape_layer))
            overhang = max(overhang, frame.left - extent.left, extent.right - frame.right,
                           frame.bottom - extent.bottom, extent.top - frame.top)
report(f"{len(outlined)} cells with an outline, shapes reach {overhang * dbu:.2f} um beyond it")

# ------------------------------------------------------------------------------
# Free area and existing density per tile
# ------------------------------------------------------------------------------


class TileCollector(db.TileOutputReceiver):

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        if isinstance(obj, db.Region):
            obj = obj.dup()
        self.tiles[(ix, iy)] = (tile, obj)


processor = db.TilingProcessor()
processor.threads = threads
processor.dbu = dbu
processor.frame = chip_box.to_dtype(dbu)
processor.tile_size(tile_um, tile_um)
processor.tile_origin(chip_box.left * dbu, chip_box.bottom * dbu)

# The processor holds no reference of its own to a Region input, so each one
# is kept alive here until it has run.
region_inputs = []


def region_input(name, region):
    region_inputs.append(region)
    processor.input(name, region)


def shape_input(name, shape_layer, skipped, depth=0):
    if layer_index(shape_layer) is None:
        region_input(name, db.Region())
        return
    shapes = top.begin_shapes_rec(layer_index(shape_layer))
    shapes.unselect_cells(sorted(skipped))
    shapes.min_depth = depth
    processor.input(name, shapes)


inputs = set()
border = 0.0
for fill_layer in LAYERS:
    for shapes, space, _ in fill_layer["blockers"]:
        inputs.update((shape_layer, fill_layer["front_end"]) for shape_layer in shapes)
        border = max(border, space + MARGIN + overhang * dbu)
    inputs.update((shape_layer, False) for shape_layer in fill_layer["count"] + fill_layer["minus"])
processor.tile_border(border + 1.0, border + 1.0)
for shape_layer, front_end in sorted(inputs):
    skipped = macro_indexes | outlined if front_end else macro_indexes
    suffix = "cellfree" if front_end else "all"
    shape_input(f"l{shape_layer[0]}_{shape_layer[1]}_{suffix}", shape_layer, skipped)
shape_input("outline", OUTLINE, macro_indexes, 1)


def joined(shapes, front_end=False):
    suffix = "cellfree" if front_end else "all"
    return "(" + " + ".join(f"l{layer}_{datatype}_{suffix}" for layer, datatype in shapes) + ")"


existing = {}
existing_free = {}
free = {}
for fill_layer in LAYERS:
    name = fill_layer["name"]
    drawn = joined(fill_layer["count"])
    if fill_layer["minus"]:
        drawn = f"({drawn} - {joined(fill_layer['minus'])})"
    # Block shapes inside a macro outline are left out of the count, which then
    # errs low where they overlap the macro's own shapes.
    region_input(f"outline_{name}", outlines[name])
    existing[name] = TileCollector()
    processor.output(f"existing_{name}", existing[name])
    script = f"_output(existing_{name}, (({drawn} & _tile) - outline_{name}).area);"
    if name in fill_names:
        region_input(f"area_{name}", boundary.sized(-to_dbu(fill_layer["edge"] + MARGIN)))
        region_input(f"keep_{name}", keepout[name])
        existing_free[name] = TileCollector()
        processor.output(f"existing_free_{name}", existing_free[name])
        script += f"_output(existing_free_{name}, (({drawn} & _tile) - keep_{name}).area);"
        terms = [f"keep_{name}"]
        for shapes, space, band in fill_layer["blockers"]:
            shapes = joined(shapes, fill_layer["front_end"])
            distance = to_dbu(space + MARGIN) if space > 0 else 0
            if band:
                terms.append(f"({shapes}.sized({distance}) - {shapes}.sized({-distance}))")
            elif distance:
                terms.append(f"{shapes}.sized({distance})")
            else:
                terms.append(shapes)
        if fill_layer["front_end"]:
            space = max(blocker[1] for blocker in fill_layer["blockers"]) + MARGIN
            terms.append(f"outline.sized({to_dbu(space) + overhang})")
        free[name] = TileCollector()
        processor.output(f"free_{name}", free[name])
        script += f"_output(free_{name}, (area_{name} & _tile) - ({' + '.join(terms)}));"
    processor.queue(script)

processor.execute("Density fill")
report(f"free area of {len(fill_names)} layers in {time.time() - started:.0f} s")

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------


# Each free polygon gets a grid of its own, aligned to its lower left corner,
# and what a pass leaves is filled again on grids of its own, so that a gap
# between two straps or two rails takes a whole column of boxes. Grids of two
# polygons that meet at a corner can put boxes closer than the filler space,
# so one box of each such pair is dropped before the next pass.
scratch = db.Layout()
scratch.dbu = dbu
scratch_layer = scratch.layer(1, 0)
scratch_target = scratch.create_cell("target")
scratch_boxes = {}


def grid_boxes(region, size, pitch, gap):
    if size not in scratch_boxes:
        scratch_boxes[size] = scratch.create_cell(f"box_{size}")
        scratch_boxes[size].shapes(scratch_layer).insert(db.Box(0, 0, size, size))
    boxes = db.Region()
    for _ in range(4):
        scratch_target.clear_insts()
        scratch_target.fill_region(region, scratch_boxes[size].cell_index(), db.Box(0, 0, size, size),
                                   db.Vector(pitch, 0), db.Vector(0, pitch), None,
                                   None, db.Vector(), None, db.Box())
        placed = db.Region()
        placed.insert(scratch_target.begin_shapes_rec(scratch_layer))
        if placed.is_empty():
            break
        crowded = placed.space_check(gap)
        if not crowded.is_empty():
            placed -= placed.interacting(crowded.first_edges())
        boxes += placed
        region = region - placed.sized(pitch - size)
    return boxes


def fill_tile(region, step, ladder, gap):
    box, pitch, smaller = ladder[step]
    boxes = grid_boxes(region, box, pitch, gap)
    for size in smaller:
        boxes += grid_boxes(region - boxes.sized(gap), size, size + gap, gap)
    return boxes


def on_grid(value):
    grid = to_dbu(GRID)
    return math.ceil(value / grid) * grid


# Patterns run from sparse to dense: large boxes on a widening pitch, and last
# the densest pitch with smaller boxes added in what is left.
def pattern_ladder(fill_layer, gap):
    box = on_grid(to_dbu(fill_layer["box"]))
    smaller = [on_grid(to_dbu(size)) for size in fill_layer["smaller"]]
    factors = (2.6, 2.2, 1.9, 1.7, 1.55, 1.42, 1.3, 1.2, 1.1, 1.0)
    ladder = [(box, on_grid((box + gap) * factor), []) for factor in factors]
    ladder.append((box, box + gap, smaller))
    return ladder


# Drops boxes evenly through the tile until the fill is just over the need.
def thinned(boxes, need):
    listed = sorted((polygon.bbox() for polygon in boxes.each()), key=lambda box: (box.bottom, box.left))
    keep = min(1.0, need / boxes.area())
    result = db.Region()
    kept = 0
    for position, box in enumerate(listed):
        if kept < keep * (position + 1):
            result.insert(box)
            kept += 1
    return result


def fill_layers(names):
    placed_activ = {}
    results = {}
    for fill_layer in LAYERS:
        name = fill_layer["name"]
        if name not in names:
            continue
        gap = on_grid(to_dbu(fill_layer["gap"] + MARGIN))
        ladder = pattern_ladder(fill_layer, gap)
        inset = (gap + 1) // 2
        if name == "GatPoly":
            inset = max(inset, to_dbu(rule("GFil_d") + MARGIN))
        tiles = []
        for key, (tile, region) in sorted(free[name].tiles.items()):
            # The 10 nm margin covers the snap, which keeps every box corner on
            # the drawing grid even where a layout has shapes off it.
            region = (region & db.Region(tile.enlarged(-inset, -inset))).snapped(to_dbu(GRID), to_dbu(GRID))
            if name == "GatPoly" and key in placed_activ:
                region -= placed_activ[key].sized(to_dbu(rule("GFil_d") + MARGIN))
            room = (db.Region(tile) & boundary) - keepout[name]
            densest = fill_tile(region, len(ladder) - 1, ladder, gap)
            tiles.append([key, region, room.area(), existing_free[name].tiles[key][1], densest, densest.area()])

        # Tiles that cannot reach the goal are filled densely, and the tile
        # target rises towards the ceiling until the global goal is met.
        covered = sum(area for _, area in existing[name].tiles.values()) + macro_area[name]

        def reached(target):
            total = covered
            for _, _, room, present, _, most in tiles:
                total += min(max(target * room - present, 0), most)
            return total / chip_area

        target = fill_layer["goal"]
        while reached(target) < fill_layer["goal"] and target < fill_layer["ceiling"]:
            target = min(target + 0.01, fill_layer["ceiling"])

        placed = []
        for key, region, room, present, densest, most in tiles:
            need = target * room - present
            if need <= 0 or most == 0:
                continue
            boxes = densest
            if most > need:
                boxes = None
                low, high = 0, len(ladder) - 1
                while low < high:
                    middle = (low + high) // 2
                    trial = fill_tile(region, middle, ladder, gap)
                    if trial.area() >= need:
                        high = middle
                        boxes = trial
                    else:
                        low = middle + 1
                boxes = thinned(boxes or densest, need)
            placed += [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in boxes.each())]
            if name == "Activ":
                placed_activ[key] = boxes
        results[name] = (target, placed)
        report(f"{name} filled to a tile target of {100 * target:.0f}%, {time.time() - started:.0f} s")
    return results


# Layers fill one job after another in this process, GatPoly after Activ in
# one job because it keeps clear of Activ's boxes. Forked workers are not used:
# a pool forked from KLayout once hung at its end, its workers waiting on the
# pool's queue and ignoring the SIGTERM of Pool.terminate(), and the make
# stage with it. The threads setting still reaches the tiling processor.
jobs = [[name for name in ("Activ", "GatPoly") if name in fill_names]]
jobs += [[name] for name in fill_names if name not in ("Activ", "GatPoly")]
jobs = [job for job in jobs if job]
outcomes = [fill_layers(job) for job in jobs]

fill_cell = layout.create_cell(fill_cell_name)
fill_area = {}
fill_boxes = {}
for outcome in outcomes:
    for name, (target, placed) in outcome.items():
        number = next(fill_layer["layer"] for fill_layer in LAYERS if fill_layer["name"] == name)
        shapes = fill_cell.shapes(layout.layer(number, 22))
        for left, bottom, right, top_edge in placed:
            shapes.insert(db.Box(left, bottom, right, top_edge))
        fill_area[name] = sum((right - left) * (top_edge - bottom) for left, bottom, right, top_edge in placed)
        fill_boxes[name] = len(placed)

# ------------------------------------------------------------------------------
# Density check
# ------------------------------------------------------------------------------

# Filler keeps its spacing to every existing shape, so the areas add up. A
# layer left out of the layers setting is reported and not checked. Each
# filled layer keeps a point from both limits, so that a small change of the
# layout cannot land it on one.
DENSITY_MARGIN = 0.01
failures = []
report(f"{'layer':<10} {'before':>8} {'fill':>8} {'after':>8} {'min':>6} {'max':>6} {'boxes':>9}")
for fill_layer in LAYERS:
    name = fill_layer["name"]
    before = (sum(area for _, area in existing[name].tiles.values()) + macro_area[name]) / chip_area
    added = fill_area.get(name, 0) / chip_area
    after = before + added
    report(f"{name:<10} {100 * before:7.2f}% {100 * added:7.2f}% {100 * after:7.2f}% "
           f"{100 * fill_layer['min']:5.1f}% {100 * fill_layer['max']:5.1f}% {fill_boxes.get(name, 0):9d}")
    if name not in fill_names:
        continue
    if after < fill_layer["min"] + DENSITY_MARGIN:
        failures.append(f"{name} reaches {100 * after:.2f}% against the {100 * fill_layer['min']:.1f}% minimum "
                        f"and its {100 * DENSITY_MARGIN:.0f} point margin")
    if after > fill_layer["max"] - DENSITY_MARGIN:
        failures.append(f"{name} reaches {100 * after:.2f}% against the {100 * fill_layer['max']:.1f}% maximum "
                        f"and its {100 * DENSITY_MARGIN:.0f} point margin")
if failures:
    fail("global density out of range, no output written: " + "; ".join(failures))

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
root, extension = os.path.splitext(output_path)
partial = f"{root}.part{extension}"
layout.write(partial)
os.replace(partial, output_path)
report(f"wrote {output_path} in {time.time() - started:.0f} s")
