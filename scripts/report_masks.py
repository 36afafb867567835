# ------------------------------------------------------------------------------
# report_masks.py
# GDS layers and masks that differ between two layouts
# ------------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import sys
import threading
import time
import traceback
import xml.etree.ElementTree as xml

import klayout.db as db

PASS = 0
MISS = 1
CANNOT_RUN = 2

# Every layer outside the metal stack counts as a base layer, markers and
# boundaries included, so that any change below Metal1 fails
METAL_MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

SHIFT_UM = 1.0


class CannotRun(Exception):
    pass


# ---- Kit layers --------------------------------------------------------------

def kit_layers(path):
    """Layer names of the kit's layer table, as {(layer, datatype): name}."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    try:
        tree = xml.parse(path)
    except xml.ParseError as error:
        raise CannotRun(f"{path} could not be read: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if name and "/" in source:
            layer, datatype = source.split("/")
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise CannotRun(f"{path} names no layer")
    return names


def mask_of(name):
    return name.split(".")[0]


def kind_of(mask):
    return "metal" if mask in METAL_MASKS else "base"


def stack_order(row):
    """Base layers by GDS number, then the metal stack from Metal1 up."""
    layer, mask = row[0], row[2]
    if kind_of(mask) == "metal":
        return (1, METAL_MASKS.index(mask), layer)
    return (0, 0, layer)


def layer_of(names, mask):
    """The drawing layer of a mask, such as (1, 0) for Activ."""
    for layer, name in names.items():
        if name == f"{mask}.drawing":
            return layer
    raise CannotRun(f"the layer table has no {mask}.drawing")


# ---- Layouts -----------------------------------------------------------------

class Side:

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotRun(f"{path} could not be read: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty():
                self.index[(info.layer, info.datatype)] = index
        self.labelled = {layer for layer, index in self.index.items()
                         if any(self.has_texts(cell, index) for cell in self.layout.each_cell())}
        self.cell_layers = {}

    @staticmethod
    def has_texts(cell, index):
        return next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None

    def layers_of(self, cell_index):
        if cell_index not in self.cell_layers:
            cell = self.layout.cell(cell_index)
            self.cell_layers[cell_index] = tuple(layer for layer, index in sorted(self.index.items())
                                                 if not cell.bbox(index).empty())
        return self.cell_layers[cell_index]


# ---- Self-test copies --------------------------------------------------------

def write_spoiled(base_path, out_path, kind, mask, names):
    side = Side(base_path)
    layout, top = side.layout, side.top
    shift = int(round(SHIFT_UM / layout.dbu))
    layer = layer_of(names, mask) if kind != "none" else None
    if layer is not None and layer not in side.index:
        raise CannotRun(f"self-test: {base_path} has nothing on {mask}")

    if kind == "add":
        corner = top.bbox().p1
        box = db.Box(corner.x + 2 * shift, corner.y + 2 * shift, corner.x + 3 * shift, corner.y + 3 * shift)
        top.shapes(side.index[layer]).insert(box)
        print(f"self-test: a {SHIFT_UM:g} x {SHIFT_UM:g} um {mask} box is added to {top.name} at "
              f"({box.left * layout.dbu:g}, {box.bottom * layout.dbu:g}) um")
    elif kind == "shift":
        shapes = top.shapes(side.index[layer])
        shape = min((shape for shape in shapes.each() if not shape.is_text()),
                    key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.to_s()), default=None)
        if shape is None:
            raise CannotRun(f"self-test: {top.name} holds no {mask} shape of its own")
        print(f"self-test: one {mask} shape of {top.name} is shifted {SHIFT_UM:g} um north-east: {shape.to_s()}")
        shapes.transform(shape, db.Trans(shift, shift))
    elif kind == "move":
        instances = [inst for inst in top.each_inst() if layer in side.layers_of(inst.cell_index)]
        if not instances:
            raise CannotRun(f"self-test: {top.name} places no cell with {mask}")
        inst = min(instances, key=lambda inst: (inst.bbox().left, inst.bbox().bottom, inst.cell.name))
        print(f"self-test: one {inst.cell.name} at ({inst.bbox().left * layout.dbu:g}, "
              f"{inst.bbox().bottom * layout.dbu:g}) um is moved {SHIFT_UM:g} um east")
        inst.transform(db.Trans(shift, 0))
    else:
        print(f"self-test: {base_path} is written again unchanged")

    layout.write(out_path)
    print(f"self-test: copy written to {out_path}")


# ---- Cell contents -----------------------------------------------------------

def instance_key(inst, signatures):
    """The cell's digest with the placement, whose text starts with the
    cell index of its own layout."""
    return f"{signatures[inst.cell_index]} {inst.cell_inst.to_s().split(' ', 1)[1]}"


def cell_signatures(side):
    """A digest of each cell's shapes and placements, below it included, so
    that cells of equal content match whatever their names."""
    layout = side.layout
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    signatures = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index == side.top.cell_index():
            continue
        cell = layout.cell(cell_index)
        digest = hashlib.sha1()
        for layer, datatype, index in layers:
            shapes = sorted(shape.to_s() for shape in cell.each_shape(index))
            if shapes:
                digest.update(f"layer {layer}/{datatype}\n".encode())
                digest.update("\n".join(shapes).encode())
        children = sorted(instance_key(inst, signatures) for inst in cell.each_inst())
        digest.update("\ncells\n".encode())
        digest.update("\n".join(children).encode())
        signatures[cell_index] = digest.hexdigest()
    return signatures


def top_contents(side):
    """The top cell's own shapes by layer and its placements, each as a
    count by key, with one bounding box for every key."""
    signatures = cell_signatures(side)
    shapes = {}
    shape_boxes = {}
    for layer, index in side.index.items():
        counts = collections.Counter()
        for shape in side.top.each_shape(index):
            key = shape.to_s()
            counts[key] += 1
            shape_boxes[(layer, key)] = (shape.bbox(), shape.is_text())
        shapes[layer] = counts
    placements = collections.Counter()
    placed = {}
    for inst in side.top.each_inst():
        key = instance_key(inst, signatures)
        placements[key] += 1
        placed.setdefault(key, inst)
    return shapes, shape_boxes, placements, placed


# ---- Candidate areas ---------------------------------------------------------

class Candidates:
    """Where one layer may differ: the objects of either top cell without a
    match in the other, and the areas that they cover. Outside these areas
    both layouts hold the same shapes, so the geometry is compared inside
    them only."""

    def __init__(self):
        self.objects = 0
        self.boxes = []
        self.label_boxes = []
        self.groups = []


def candidates(base, change):
    base_shapes, base_boxes, base_placements, base_placed = top_contents(base)
    change_shapes, change_boxes, change_placements, change_placed = top_contents(change)
    layers = sorted(set(base.index) | set(change.index))
    found = {layer: Candidates() for layer in layers}

    # Shapes of the top cells
    for layer in layers:
        first = base_shapes.get(layer, collections.Counter())
        second = change_shapes.get(layer, collections.Counter())
        for counts, boxes in ((first - second, base_boxes), (second - first, change_boxes)):
            for key, count in counts.items():
                box, is_text = boxes[(layer, key)]
                found[layer].objects += count
                if is_text:
                    found[layer].label_boxes.append(box.enlarged(1, 1))
                else:
                    found[layer].boxes.append(box)

    # Placements, grouped by the layers that their cells hold
    groups = collections.defaultdict(list)
    for counts, side, placed in ((base_placements - change_placements, base, base_placed),
                                 (change_placements - base_placements, change, change_placed)):
        for key, count in counts.items():
            inst = placed[key]
            cell_layers = side.layers_of(inst.cell_index)
            groups[cell_layers].append(inst.bbox())
            for layer in cell_layers:
                found[layer].objects += count
    for cell_layers, boxes in groups.items():
        region = db.Region(boxes)
        for layer in cell_layers:
            found[layer].groups.append(region)
    return found


def candidate_regions(found, labelled):
    """The areas to compare shapes and labels in. A fragmented area slows the
    shape search more than it saves, so beyond a thousand pieces its bounding
    box is searched instead."""
    region = db.Region(found.boxes)
    labels = db.Region(found.label_boxes)
    for group in found.groups:
        region += group
        if labelled:
            labels += group.sized(1)
    region.merge()
    labels.merge()
    if region.count() > 1000:
        region = db.Region(region.bbox())
    if labels.count() > 1000:
        labels = db.Region(labels.bbox())
    return region, labels


# ---- Geometry and labels -----------------------------------------------------

class AreaSum(db.TileOutputReceiver):

    def __init__(self):
        self.area = 0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, value, dbu, clip):
        with self.lock:
            self.area += value


class Bounds(db.TileOutputReceiver):

    def __init__(self):
        self.box = db.Box()
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, value, dbu, clip):
        if not value.empty():
            with self.lock:
                self.box += value


def shapes_in(side, layer, region):
    index = side.index.get(layer)
    if index is None:
        return db.Region()
    return db.RecursiveShapeIterator(side.layout, side.top, index, region, False)


def xor_area(base, change, layer, region, threads, tile):
    """Area of the exclusive OR of the merged shapes inside the region, in
    tiles on several threads, and the box around it."""
    processor = db.TilingProcessor()
    processor.dbu = base.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("base", shapes_in(base, layer, region))
    processor.input("change", shapes_in(change, layer, region))
    area = AreaSum()
    bounds = Bounds()
    processor.output("area", area)
    processor.output("bounds", bounds)
    # A region smaller than one tile is processed whole, with no _tile
    processor.queue("var difference = _tile ? (base ^ change) & _tile : base ^ change; "
                    "_output(area, difference.area); _output(bounds, difference.bbox)")
    processor.execute(f"exclusive OR of {layer[0]}/{layer[1]}")
    return area.area, bounds.box


def label_changes(base, change, layer, region):
    """Labels on the layer, by text and placement, that one layout has and
    the other lacks."""
    counts = []
    for side in (base, change):
        index = side.index.get(layer)
        texts = db.Texts() if index is None else \
            db.Texts(db.RecursiveShapeIterator(side.layout, side.top, index, region, False))
        counts.append(collections.Counter((text.string, str(text.trans)) for text in texts.each()))
    return sum((counts[0] - counts[1]).values()) + sum((counts[1] - counts[0]).values())


# ---- Report ------------------------------------------------------------------

def options():
    parser = argparse.ArgumentParser(description="GDS layers and masks that differ between two layouts")
    parser.add_argument("--base", required=True, help="layout of the base")
    parser.add_argument("--change", required=True, help="layout of the change")
    parser.add_argument("--layers", required=True, help="the kit's layer table (.lyp)")
    parser.add_argument("--allowed", nargs="*", default=[], metavar="MASK",
                        help="masks that the change may alter, such as Metal2")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--spoil", choices=("none", "add", "shift", "move"),
                        help="self-test: write --change first, as a copy of --base with one change")
    parser.add_argument("--spoil-layer", default="Activ", metavar="MASK",
                        help="self-test: the mask that --spoil changes")
    return parser


def main():
    args = options().parse_args()
    names = kit_layers(args.layers)
    masks = {mask_of(name) for name in names.values()}
    unknown = [mask for mask in args.allowed if mask not in masks]
    if unknown:
        raise CannotRun(f"the layer table has no mask {' '.join(unknown)}")
    if args.spoil:
        if os.path.realpath(args.change) == os.path.realpath(args.base):
            raise CannotRun("self-test: the spoiled copy would overwrite the base")
        write_spoiled(args.base, args.change, args.spoil, args.spoil_layer, names)

    start = time.time()
    base = Side(args.base)
    change = Side(args.change)
    if base.top.name != change.top.name:
        raise CannotRun(f"the top cells differ: {base.top.name} in {args.base}, {change.top.name} in {args.change}")
    if abs(base.layout.dbu - change.layout.dbu) > 1e-12:
        raise CannotRun(f"the database units differ: {base.layout.dbu:g} and {change.layout.dbu:g} um")
    read_time = time.time() - start
    print(f"base:   {args.base}, top {base.top.name}, {len(base.index)} layers, "
          f"{base.top.child_instances()} placements")
    print(f"change: {args.change}, top {change.top.name}, {len(change.index)} layers, "
          f"{change.top.child_instances()} placements")

    # Objects without a match
    start = time.time()
    found = candidates(base, change)
    match_time = time.time() - start

    # Geometry inside their areas
    start = time.time()
    dbu = base.layout.dbu
    rows = []
    for layer, candidate in found.items():
        name = names.get(layer, "unnamed")
        mask = mask_of(name) if layer in names else f"{layer[0]}/{layer[1]}"
        area, bounds, labels = 0, db.Box(), 0
        if candidate.objects:
            region, label_region = candidate_regions(candidate, layer in base.labelled | change.labelled)
            if not region.is_empty():
                area, bounds = xor_area(base, change, layer, region, args.threads, args.tile)
            if not label_region.is_empty():
                labels = label_changes(base, change, layer, label_region)
        rows.append((layer, name, mask, candidate.objects, area * dbu * dbu, bounds, labels))
    geometry_time = time.time() - start

    # Table
    print()
    print(f"{'layer':<9}{'kit name':<22}{'kind':<7}{'status':<9}{'unmatched':>10}{'labels':>9}"
          f"{'area (um2)':>16}  where (um)")
    differing = []
    for layer, name, mask, unmatched, area, bounds, labels in rows:
        differs = area > 0 or labels > 0
        where = "" if bounds.empty() else \
            f"({bounds.left * dbu:.3f} {bounds.bottom * dbu:.3f}) to ({bounds.right * dbu:.3f} {bounds.top * dbu:.3f})"
        print(f"{layer[0]:>3}/{layer[1]:<5}{name:<22}{kind_of(mask):<7}{'differs' if differs else 'same':<9}"
              f"{unmatched:>10}{labels:>9}{area:>16.3f}  {where}")
        if differs:
            differing.append((layer, name, mask, area, labels))
    print()
    print(f"note: read {read_time:.1f} s, objects matched {match_time:.1f} s, geometry {geometry_time:.1f} s, "
          f"{args.threads} threads")

    # Verdict
    differing_masks = []
    for _, _, mask, _, _ in sorted(differing, key=stack_order):
        if mask not in differing_masks:
            differing_masks.append(mask)
    print(f"masks that differ: {' '.join(differing_masks) if differing_masks else 'none'}")
    print(f"allowed masks: {' '.join(args.allowed) if args.allowed else 'none'}")
    outside = sorted((row for row in differing if row[2] not in args.allowed), key=stack_order)
    for layer, name, mask, area, labels in outside:
        print(f"FAIL {name} ({layer[0]}/{layer[1]}), a {kind_of(mask)} layer outside the allowed masks, "
              f"differs by {area:.3f} um2 and {labels} labels")
    if outside:
        listed = " ".join(dict.fromkeys(row[2] for row in outside))
        print(f"RESULT masks: FAIL, masks outside the allowed ones differ: {listed} "
              f"({len(outside)} of {len(rows)} layers)")
        return MISS
    if differing_masks:
        print(f"RESULT masks: passed, only allowed masks differ: {' '.join(differing_masks)} "
              f"({len(differing)} of {len(rows)} layers)")
    else:
        print(f"RESULT masks: passed, no layer differs ({len(rows)} layers compared)")
    return PASS


def run():
    try:
        status = main()
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        status = CANNOT_RUN
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("CANNOT RUN: the report stopped on an error")
        status = CANNOT_RUN
    sys.stdout.flush()
    sys.exit(status)


run()
