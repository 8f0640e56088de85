# ==============================================================================
# mask_diff.py
# Mask change list of two layouts by layer XOR
# ==============================================================================

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes by the kit's layer names
FRONT_END = {
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "PWell", "nBuLay", "nBuLayCut", "isoNWell",
    "pSD", "nSD", "SalBlock", "ThickGateOx", "Cont", "DigiSub",
    "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "RedBuLay",
    "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "ColOpen",
    "ColWind", "Varicap",
    "DigiBnd", "SRAM",
}
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS   = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
OTHER  = {"prBoundary", "TEXT", "MIM", "Vmim", "Passiv", "NoMetFiller"}

# The cells mark their devices for LVS and DRC on these purposes, so a
# change there is a change of devices.
DEVICE_MARKERS = {"Recog.diode", "Recog.esd", "Recog.pdiode"}

METAL_PURPOSES = {"drawing", "filler", "slit", "mask", "OPC"}
TEXT_PURPOSES  = {"pin", "label", "text"}

TILE_UM = 200.0

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revision")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--flat", action="store_true", help="XOR the whole die on every layer")
parser.add_argument("--out")
args = parser.parse_args()

start = time.time()


def fail(message):
    print(f"mask_diff: FAIL {message}")
    sys.exit(1)


def classify(name):
    base, _, purpose = name.partition(".")
    if name in DEVICE_MARKERS or base in FRONT_END:
        return "front-end"
    if base in METALS:
        if purpose in METAL_PURPOSES:
            return "metal"
        return "pin-text" if purpose in TEXT_PURPOSES else "other"
    if base in VIAS:
        if purpose == "drawing":
            return "via"
        return "pin-text" if purpose in TEXT_PURPOSES else "other"
    if base in OTHER:
        return "other"
    return None

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

names = {}
try:
    for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer table {args.layers}: {error}")
if not names:
    fail(f"no layers in {args.layers}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no top cell {args.top} in {path}")
    if not layout.layer_indexes() or top.bbox().empty():
        fail(f"{path} holds no shapes under {args.top}")
    return layout, top


base, base_top = read(args.base)
revision, revision_top = read(args.revision)
if abs(base.dbu - revision.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {revision.dbu}")
dbu = base.dbu


def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            used[(info.layer, info.datatype)] = index
    return used


base_layers = used_layers(base, base_top)
revision_layers = used_layers(revision, revision_top)

# ------------------------------------------------------------------------------
# Hierarchy
# ------------------------------------------------------------------------------

# The XOR runs only where the two hierarchies differ on a layer: placements
# that only one side has, cells of one name but other content, and top-level
# shapes that only one side has. Everywhere else both sides are made of the
# same shapes, so the result stays exact. --flat runs it over the whole die.


def shape_key(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_simple_polygon():
        return "simple " + str(shape.simple_polygon)
    return "polygon " + str(shape.polygon)


def instance_key(layout, instance):
    key = (layout.cell_name(instance.cell_index), str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


class Side:
    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.layers = layers
        self.cells = {cell.name: cell for cell in layout.each_cell()}
        self.children = {}
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index():
                self.children[cell.name] = collections.Counter(instance_key(layout, instance) for instance in cell.each_inst())
        self.placements = collections.defaultdict(list)
        for instance in top.each_inst():
            self.placements[instance_key(layout, instance)].append(instance)

        # Flat copies of every cell, for the shape counts
        self.copies = collections.Counter({top.name: 1})
        for index in layout.each_cell_top_down():
            parent = layout.cell(index)
            if self.copies[parent.name]:
                for instance in parent.each_inst():
                    self.copies[layout.cell_name(instance.cell_index)] += self.copies[parent.name] * instance.size()

    def shapes(self, cell, layer):
        index = self.layers.get(layer)
        if index is None:
            return collections.Counter()
        return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())

    def boxes(self, instances, layer):
        index = self.layers.get(layer)
        if index is None:
            return []
        return [box for box in (instance.bbox(index) for instance in instances) if not box.empty()]


sides = (Side(base, base_top, base_layers), Side(revision, revision_top, revision_layers))

# Placements that differ in number, and the rest by cell
moved = []
kept = collections.defaultdict(list)
for key in set(sides[0].placements) | set(sides[1].placements):
    if len(sides[0].placements.get(key, [])) != len(sides[1].placements.get(key, [])):
        moved.append(key)
    else:
        kept[key[0]].append(key)


def same_cell(name, layer, memo):
    if (name, layer) not in memo:
        first, second = (side.cells.get(name) for side in sides)
        same = (first is not None and second is not None
                and sides[0].children[name] == sides[1].children[name]
                and sides[0].shapes(first, layer) == sides[1].shapes(second, layer))
        memo[(name, layer)] = same and all(same_cell(child[0], layer, memo) for child in sides[0].children[name])
    return memo[(name, layer)]


def changed_area(layer):
    memo = {}
    keys = moved + [key for name in kept if not same_cell(name, layer, memo) for key in kept[name]]
    boxes = []
    for side in sides:
        boxes += side.boxes([instance for key in keys for instance in side.placements.get(key, [])], layer)

    # Top-level shapes
    counts = [side.shapes(side.top, layer) for side in sides]
    for side, extra in ((sides[0], counts[0] - counts[1]), (sides[1], counts[1] - counts[0])):
        if extra:
            boxes += [shape.bbox() for shape in side.top.shapes(side.layers[layer]).each() if shape_key(shape) in extra]

    # Grown by one unit, so texts on an edge are taken too
    return db.Region([box.enlarged(1, 1) for box in boxes]).merged()

# ------------------------------------------------------------------------------
# XOR
# ------------------------------------------------------------------------------


def iterator(side, layer, area):
    index = side.layers.get(layer)
    if index is None:
        return None
    if area is None:
        return side.top.begin_shapes_rec(index)
    return db.RecursiveShapeIterator(side.layout, side.top, index, area, False)


def xor(layer, area):
    inputs = [iterator(side, layer, area) for side in sides]
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = dbu
    for name, source in zip(("first", "second"), inputs):
        processor.input(name, source if source is not None else db.Region())
    result = db.Region()
    processor.output("result", result)
    if area is None:
        processor.queue("_output(result, first ^ second)")
    else:
        processor.input("area", area)
        processor.queue("_output(result, (first ^ second) & area)")
    processor.execute("mask_diff XOR")
    result = result.merged()

    # Texts, by string and place
    found = []
    for source in inputs:
        counts = collections.Counter()
        if source is not None:
            source.shape_flags = db.Shapes.STexts
            while not source.at_end():
                text = source.shape().text.transformed(source.trans())
                counts[(text.string, text.x, text.y)] += 1
                source.next()
        found.append(counts)
    texts = sum(((found[0] - found[1]) + (found[1] - found[0])).values())
    return result.area() * dbu * dbu, result.count(), texts


def count(side, layer):
    index = side.layers.get(layer)
    if index is None:
        return 0
    return sum(cell.shapes(index).size() * side.copies[name] for name, cell in side.cells.items())

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

rows = []
unnamed = []
unclassed = []
front_end = []
for layer in sorted(set(base_layers) | set(revision_layers)):
    name = names.get(layer)
    kind = classify(name) if name else None
    label = f"{layer[0]}/{layer[1]} {name or ''}".strip()
    if name is None:
        unnamed.append(label)
    elif kind is None:
        unclassed.append(label)

    area = None if args.flat else changed_area(layer)
    if area is not None and area.is_empty():
        measure = (0.0, 0, 0)
    else:
        measure = xor(layer, area)
    differs = measure[1] > 0 or measure[2] > 0
    if layer not in revision_layers:
        result = "only in base"
    elif layer not in base_layers:
        result = "only in revision"
    else:
        result = "differs" if differs else "same"
    if kind == "front-end" and result != "same":
        front_end.append(label if result == "differs" else f"{label} ({result})")
    rows.append((f"{layer[0]}/{layer[1]}", name or "?", kind or "?", count(sides[0], layer), count(sides[1], layer),
                 f"{measure[0]:.4f}", measure[1], measure[2], result))

elapsed = time.time() - start
mode = "flat" if args.flat else "changed areas"
lines = [f"mask_diff: base {args.base}", f"mask_diff: revision {args.revision}",
         f"mask_diff: top {args.top}, {mode}, {args.threads} threads, {TILE_UM:g} um tiles, {elapsed:.0f} s", ""]
header = ("layer", "name", "class", "base shapes", "revision shapes", "xor area um2", "xor polygons", "xor texts", "result")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    cells = [str(value).ljust(width) if column < 3 or column == 8 else str(value).rjust(width)
             for column, (value, width) in enumerate(zip(row, widths))]
    lines.append("  ".join(cells).rstrip())
lines.append("")

failures = []
if front_end:
    failures.append("front-end differs on " + ", ".join(front_end))
if unnamed:
    failures.append("not in the kit's layer table: " + ", ".join(unnamed))
if unclassed:
    failures.append("no class for " + ", ".join(unclassed))
if failures:
    lines.append("mask_diff: FAIL " + " and ".join(failures))
else:
    front = sum(1 for row in rows if row[2] == "front-end")
    changed = sum(1 for row in rows if row[8] != "same")
    lines.append(f"mask_diff: PASS front-end same on {front} layers, {changed} back-end layers changed")

text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as report:
        report.write(text)
print(text, end="")
sys.exit(1 if failures else 0)
