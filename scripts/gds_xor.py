# ==============================================================================
# gds_xor.py           Layer-by-layer XOR of the A0 and A1 GDS
# ==============================================================================

import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

started = time.time()
lines = []


def write_report():
    if globals().get("report_path"):
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def say(message):
    lines.append(message)
    print(message, flush=True)


def fail(message):
    say(f"GDS XOR FAIL: {message}")
    write_report()
    sys.exit(1)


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

report_path = setting("report", "")
if report_path and os.path.exists(report_path):
    os.remove(report_path)

a0_path  = setting("a0")
a1_path  = setting("a1")
threads  = int(setting("threads", "4"))
tile_um  = float(setting("tile", "100"))
metals   = setting("layers", "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1").split(",")
purposes = setting("purposes", "drawing,pin,filler,nofill,text").split(",")

# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
properties_file = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(properties_file):
    fail(f"kit layer properties {properties_file} not found")
try:
    entries = ElementTree.parse(properties_file).getroot().iter("properties")
except ElementTree.ParseError as error:
    fail(f"cannot read {properties_file}: {error}")

names = {}
for entry in entries:
    found = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
    if found and entry.findtext("name"):
        names.setdefault((int(found.group(1)), int(found.group(2))), entry.findtext("name").strip())
if not names:
    fail(f"no layers named in {properties_file}")

# A difference may stand only on the metal and via layers of the signal and
# grid stack, with the purposes that carry wires, pins, labels and fill.
allowed = set()
for metal in metals:
    kit_layers = sorted(key for key, name in names.items() if name.split(".")[0] == metal)
    if not kit_layers:
        fail(f"the kit names no layer {metal}")
    taken = [key for key in kit_layers if names[key].split(".", 1)[-1] in purposes]
    if not taken:
        fail(f"the kit gives {metal} none of the purposes {','.join(purposes)}")
    allowed.update(taken)
    say(f"gds_xor: {metal:<10} may differ on " + " ".join(f"{layer}/{datatype}" for layer, datatype in taken))

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

for path in (a0_path, a1_path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    if tops[0].bbox().empty():
        fail(f"top cell {tops[0].name} of {path} holds no shapes")
    return layout, tops[0]


layout_a0, top_a0 = load(a0_path)
layout_a1, top_a1 = load(a1_path)
if top_a0.name != top_a1.name:
    fail(f"top cells differ: {top_a0.name} in A0, {top_a1.name} in A1")
if abs(layout_a0.dbu - layout_a1.dbu) > 1e-9:
    fail(f"database units differ: {layout_a0.dbu} um in A0, {layout_a1.dbu} um in A1")
dbu = layout_a0.dbu
say(f"gds_xor: top cell {top_a0.name}, A0 {a0_path}, A1 {a1_path}, read in {time.time() - started:.0f} s")


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


keys_a0 = layer_keys(layout_a0)
keys_a1 = layer_keys(layout_a1)
keys = sorted(keys_a0 | keys_a1)

# A layer missing from one layout is made there empty, so it XORs in full.
indexes = {key: (layout_a0.layer(*key), layout_a1.layer(*key)) for key in keys}

# ------------------------------------------------------------------------------
# Tiled XOR
# ------------------------------------------------------------------------------


class AreaCollector(db.TileOutputReceiver):

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = (tile.dup(), list(obj))


frame = top_a0.bbox() + top_a1.bbox()
processor = db.TilingProcessor()
processor.threads = threads
processor.dbu = dbu
processor.frame = frame.to_dtype(dbu)
processor.tile_size(tile_um, tile_um)
processor.tile_origin(frame.left * dbu, frame.bottom * dbu)

collectors = {}
for number, key in enumerate(keys):
    index_a0, index_a1 = indexes[key]
    processor.input(f"a{number}", top_a0.begin_shapes_rec(index_a0))
    processor.input(f"b{number}", top_a1.begin_shapes_rec(index_a1))
    collectors[key] = AreaCollector()
    processor.output(f"o{number}", collectors[key])
    processor.queue(f"var box = _tile.bbox; var xor = (a{number} ^ b{number}).area(box); var area = a{number}.area(box); "
                    f"_output(o{number}, [area, xor == 0 ? area : b{number}.area(box), xor]);")

try:
    processor.execute("GDS XOR")
except Exception as error:
    fail(f"tiled XOR stopped: {error}")

# Every layer must have been seen over the whole frame.
for key, collector in collectors.items():
    covered = sum((db.Region(tile) & db.Region(frame)).area() for tile, _ in collector.tiles.values())
    if covered != frame.area():
        fail(f"tiles of layer {key[0]}/{key[1]} cover {covered * dbu * dbu:.3f} of {frame.area() * dbu * dbu:.3f} um2")
say(f"gds_xor: {len(keys)} layers XORed in tiles of {tile_um:g} um on {threads} threads, {time.time() - started:.0f} s")

# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# Labels have no area, so each layer's texts are compared flat by string and
# position, one layer per forked process.


def labels(top, index):
    counted = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        counted[(text.string, text.x, text.y)] += 1
    return counted


def compare_labels(key):
    before = labels(top_a0, indexes[key][0])
    after = labels(top_a1, indexes[key][1])
    return (sum(before.values()), sum(after.values()), sum(((before - after) + (after - before)).values()))


try:
    if threads > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            label_counts = dict(zip(keys, pool.map(compare_labels, keys, chunksize=1)))
    else:
        label_counts = {key: compare_labels(key) for key in keys}
except Exception as error:
    fail(f"label comparison stopped: {error}")
say(f"gds_xor: labels compared, {time.time() - started:.0f} s")

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

square = dbu * dbu
faults = []
changed = []
say("")
say(f"{'layer':<8} {'name':<26} {'A0 um2':>14} {'A1 um2':>14} {'XOR um2':>12} "
    f"{'labels A0':>10} {'labels A1':>10} {'labels XOR':>10}  {'may differ':<10} result")
for key in keys:
    tiles = [areas for _, areas in collectors[key].tiles.values()]
    area_a0, area_a1, area_xor = (sum(tile[column] for tile in tiles) * square for column in range(3))
    labels_a0, labels_a1, labels_xor = label_counts[key]
    name = names.get(key, "")
    if key not in keys_a0:
        name += " (A1 only)"
    elif key not in keys_a1:
        name += " (A0 only)"
    differs = area_xor > 0 or labels_xor > 0
    result = "same"
    if differs:
        result = "differs" if key in allowed else "FAIL"
        (changed if key in allowed else faults).append(f"{key[0]}/{key[1]} {names.get(key, '')}".strip())
    say(f"{key[0]:>3}/{key[1]:<4} {name:<26} {area_a0:14.3f} {area_a1:14.3f} {area_xor:12.3f} "
        f"{labels_a0:10d} {labels_a1:10d} {labels_xor:10d}  {'yes' if key in allowed else 'no':<10} {result}")
say("")

elapsed = time.time() - started
if faults:
    fail(f"{len(faults)} of {len(keys)} layers differ outside the metal, via and fill layers: "
         + ", ".join(faults) + f" ({elapsed:.0f} s)")
say(f"GDS XOR PASS: {len(keys)} layers compared, {len(changed)} differ, all on metal, via and fill layers"
    + (": " + ", ".join(changed) if changed else "") + f" ({elapsed:.0f} s)")
write_report()
