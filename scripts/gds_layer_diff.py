#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

TOP_CELL = "hawkmoth"
THREADS = 4
TILE_UM = 100.0

# layer names from the PDK's KLayout layer properties, "met1.drawing - 68/20" for 68/20
# Purposes are taken from the kit's names rather than from datatypes, because datatype 44 is the drawing of tap,
# licon1, the cut and via layers and some implants while 83/44 is text, and pins and labels use several datatypes.
LAYER_PROPERTIES = "sky130A/libs.tech/klayout/tech/sky130A.lyp"
LAYER_SOURCE = re.compile(r"(\d+)/(\d+)@\d+")
LAYER_TITLE = re.compile(r"(\S+) - (\d+)/(\d+)")

# purposes that make a mask, and drawn layers that do not
# Only the layers that the kit names with one of these purposes are judged. Pins, labels, area markers,
# boundaries, text and layers that the kit does not name at all are listed apart, not judged.
MASK_PURPOSES = {"drawing", "mask", "maskAdd", "maskDrop", "fill"}
TEXT_LAYERS = {"text"}

# mcon and the metal and via layers above it
# Every other mask layer counts as at or below li1.
METAL_STACK = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}


class CompareError(Exception):
    pass


class ArgumentParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        raise CompareError(message)


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"{path}: cannot read the layer properties: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = LAYER_SOURCE.fullmatch((properties.findtext("source") or "").strip())
        title = LAYER_TITLE.fullmatch((properties.findtext("name") or "").strip())
        if source and title and source.groups() == title.groups()[1:]:
            names[(int(source.group(1)), int(source.group(2)))] = title.group(1)
    if not names:
        raise CompareError(f"{path}: no layer named in the form 'met1.drawing - 68/20'")
    if not any(Layers(names).makes_mask(key) for key in names):
        raise CompareError(f"{path}: no layer named as a drawn mask layer")
    return names


class Layers:
    def __init__(self, names, path=None):
        self.names = names
        self.path = path

    def name(self, key):
        return self.names.get(key, "unnamed")

    def label(self, key):
        return f"{self.name(key)} {key[0]}/{key[1]}"

    def makes_mask(self, key):
        if key not in self.names:
            return False
        base, _, purpose = self.names[key].partition(".")
        return purpose in MASK_PURPOSES and base not in TEXT_LAYERS

    def in_metal_stack(self, key):
        return self.name(key).split(".")[0] in METAL_STACK


def read_layout(path):
    if not path.is_file():
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path}: cannot read the layout: {error}")
    top = layout.cell(TOP_CELL)
    if top is None:
        raise CompareError(f"{path}: no cell {TOP_CELL}")
    return layout, top


def layer_indexes(layout, path):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in indexes:
            raise CompareError(f"{path}: layer {key[0]}/{key[1]} appears twice")
        indexes[key] = index
    return indexes


def flat_instance_counts(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


# flat shape and text counts of one layer
# The counts are products of each cell's own shapes and its flat number of instances under the top cell,
# because walking every flat shape takes minutes on the full layout.
def flat_counts(layout, path, counts, index):
    shapes = 0
    texts = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        total = cell_shapes.size()
        labels = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        other = sum(1 for _ in cell_shapes.each(db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints |
                                                db.Shapes.SUserObjects))
        if other:
            info = layout.get_info(index)
            raise CompareError(f"{path}: cell {layout.cell(cell_index).name} holds {other} shapes on "
                               f"{info.layer}/{info.datatype} that are neither polygons, boxes, paths nor texts")
        shapes += count * (total - labels)
        texts += count * labels
    return shapes, texts


# layers that can differ once flattened
# Cells are matched by name. A layer can only differ flat where a cell's own shapes on it differ, or where the
# instances of a cell differ and the instantiated cells hold the layer. Every other layer is the same on both
# sides without flattening, which spares the XOR of the memories and of all base layers in a metal-only revision.
def layers_to_flatten(base, base_top, base_indexes, eco, eco_top, eco_indexes):
    changed = set()
    current = {}
    held = {}

    def held_layers(side, layout, indexes, cell_index):
        if (side, cell_index) not in held:
            cell = layout.cell(cell_index)
            held[(side, cell_index)] = {key for key, index in indexes.items() if not cell.bbox(index).empty()}
        return held[(side, cell_index)]

    def begin_layer(layer, base_index, eco_index):
        current["layer"] = (layer.layer, layer.datatype)

    def shapes_differ():
        changed.add(current["layer"])

    def layer_on_one_side(layer):
        changed.add((layer.layer, layer.datatype))

    def base_instance(instance, property_id):
        changed.update(held_layers("base", base, base_indexes, instance.cell_index))

    def eco_instance(instance, property_id):
        changed.update(held_layers("eco", eco, eco_indexes, instance.cell_index))

    # The comparison reports single instances only in verbose mode, which writes nothing by itself.
    diff = db.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_begin_{kind}_differences", shapes_differ)
    diff.on_layer_in_a_only = layer_on_one_side
    diff.on_layer_in_b_only = layer_on_one_side
    diff.on_instance_in_a_only = base_instance
    diff.on_instance_in_b_only = eco_instance
    same = diff.compare(base_top, eco_top, db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons |
                        db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)

    # A difference that names no layer, such as one of cell names alone, leaves every layer to the XOR.
    if not same and not changed:
        return set(base_indexes)
    return changed


# texts that one side has and the other lacks
# Texts are compared by string and position, as 2 dbu boxes that carry their string, and their orientation
# and size are ignored.
def unmatched_texts(store, base_top, base_index, eco_top, eco_index):
    base_texts = db.Texts(base_top.begin_shapes_rec(base_index), store).polygons(1, "text")
    eco_texts = db.Texts(eco_top.begin_shapes_rec(eco_index), store).polygons(1, "text")
    only_base = base_texts.not_(eco_texts, db.Region.SamePropertiesConstraint)
    only_eco = eco_texts.not_(base_texts, db.Region.SamePropertiesConstraint)
    return only_base.count() + only_eco.count()


# XOR area of every layer, tile by tile
# A layout smaller than one tile is processed whole, without a tile region.
def xor_areas(base, base_top, base_indexes, eco, eco_top, eco_indexes, keys):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    sums = {}
    for number, key in enumerate(keys):
        processor.input(f"base{number}", base, base_top.cell_index(), base_indexes[key])
        processor.input(f"eco{number}", eco, eco_top.cell_index(), eco_indexes[key])
        sums[key] = AreaSum()
        processor.output(f"xor{number}", sums[key])
        processor.queue(f"var xor = base{number} ^ eco{number}; "
                        f"_output(xor{number}, _tile ? xor.area(_tile.bbox) : xor.area)")
    processor.execute("layer XOR")
    return {key: total.total for key, total in sums.items()}


def compare(base_path, eco_path):
    base, base_top = read_layout(base_path)
    eco, eco_top = read_layout(eco_path)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu} um in {base_path}, {eco.dbu} um in {eco_path}")

    # layers of both sides
    # A layer that only one side has is made empty on the other, so that it shows as a difference.
    base_indexes = layer_indexes(base, base_path)
    eco_indexes = layer_indexes(eco, eco_path)
    keys = sorted(set(base_indexes) | set(eco_indexes))
    for key in keys:
        if key not in base_indexes:
            base_indexes[key] = base.insert_layer(db.LayerInfo(*key))
        if key not in eco_indexes:
            eco_indexes[key] = eco.insert_layer(db.LayerInfo(*key))

    # shape and text counts
    base_instances = flat_instance_counts(base, base_top)
    eco_instances = flat_instance_counts(eco, eco_top)
    rows = {}
    for key in keys:
        base_shapes, base_texts = flat_counts(base, base_path, base_instances, base_indexes[key])
        eco_shapes, eco_texts = flat_counts(eco, eco_path, eco_instances, eco_indexes[key])
        rows[key] = {"base_shapes": base_shapes, "eco_shapes": eco_shapes, "base_texts": base_texts,
                     "eco_texts": eco_texts, "unmatched": 0}

    # layers to flatten
    flatten = sorted(layers_to_flatten(base, base_top, base_indexes, eco, eco_top, eco_indexes))
    for key in keys:
        rows[key]["check"] = "xor" if key in flatten else "cells"

    # texts
    store = db.DeepShapeStore()
    store.threads = THREADS
    for key in flatten:
        if rows[key]["base_texts"] or rows[key]["eco_texts"]:
            rows[key]["unmatched"] = unmatched_texts(store, base_top, base_indexes[key], eco_top, eco_indexes[key])

    # shapes
    areas = xor_areas(base, base_top, base_indexes, eco, eco_top, eco_indexes, flatten) if flatten else {}
    for key in keys:
        rows[key]["xor_area"] = areas.get(key, 0)
    return rows, base.dbu


# Texts make no mask, so a mask layer is judged by its shapes alone and its texts are listed.
def result(row, mask):
    if row["xor_area"] or (row["unmatched"] and not mask):
        return "differs"
    if row["unmatched"]:
        return "texts differ"
    return "same"


def table(title, keys, rows, dbu, layers):
    lines = [title, f"{'layer':<22}{'gds':<9}{'base_shapes':>13}{'eco_shapes':>13}{'base_texts':>12}{'eco_texts':>12}"
             f"{'xor_um2':>16}{'unmatched_texts':>17}  {'check':<7}result"]
    for key in keys:
        row = rows[key]
        gds = f"{key[0]}/{key[1]}"
        area = row["xor_area"] * dbu * dbu
        lines.append(f"{layers.name(key):<22}{gds:<9}{row['base_shapes']:>13}{row['eco_shapes']:>13}"
                     f"{row['base_texts']:>12}{row['eco_texts']:>12}{area:>16.6f}{row['unmatched']:>17}  "
                     f"{row['check']:<7}{result(row, layers.makes_mask(key))}")
    return lines + [""]


def write_report(path, rows, dbu, layers):
    mask = [key for key in rows if layers.makes_mask(key)]
    other = [key for key in rows if not layers.makes_mask(key) and key in layers.names]
    unnamed = [key for key in rows if key not in layers.names]
    judged = sum(1 for key in layers.names if layers.makes_mask(key))
    lines = [f"layer map {layers.path}: {len(layers.names)} layers named, {judged} of them drawn mask layers", ""]
    lines += table("mask layers", mask, rows, dbu, layers)
    lines += table("labels, pins, markers and text", other, rows, dbu, layers)
    lines += table("layers that the layer map does not name", unnamed, rows, dbu, layers)

    differing = [key for key in mask if result(rows[key], True) == "differs"]
    below = [key for key in differing if not layers.in_metal_stack(key)]
    differing_list = ", ".join(layers.label(key) for key in differing) if differing else "none"
    summary = [f"differing layers: {differing_list}"]
    if below:
        summary.append(f"layers at or below li1 differ: yes ({', '.join(layers.label(key) for key in below)}), "
                       "so the revision is not a change of metal and via layers alone")
    else:
        summary.append("layers at or below li1 differ: no, so the revision changes metal and via layers alone")
    listed = [layers.label(key) + (" texts" if key in mask else "") for key in rows
              if key not in differing and key not in unnamed and result(rows[key], key in mask) != "same"]
    summary.append(f"differing labels, pins, markers and text, not judged: {', '.join(listed) if listed else 'none'}")
    unnamed_list = ", ".join(f"{key[0]}/{key[1]} {result(rows[key], False)}" for key in unnamed) or "none"
    summary.append(f"layers that the layer map does not name, not judged: {unnamed_list}")

    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(lines + summary) + "\n")
    os.replace(partial, path)
    return summary, bool(below)


def main():
    parser = ArgumentParser(description="Compare two GDS layouts layer by layer.")
    parser.add_argument("base", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--expect-metal-only", action="store_true",
                        help="fail when a mask layer at or below li1 differs")
    parser.add_argument("--layer-properties", type=Path,
                        help=f"the PDK's KLayout layer properties, $PDK_ROOT/{LAYER_PROPERTIES} if not given")
    arguments = parser.parse_args()

    # A report left from an earlier run must not outlive a comparison that fails.
    arguments.out.unlink(missing_ok=True)

    properties = arguments.layer_properties
    if properties is None:
        if not os.environ.get("PDK_ROOT"):
            raise CompareError("PDK_ROOT is not set and no --layer-properties is given")
        properties = Path(os.environ["PDK_ROOT"]) / LAYER_PROPERTIES
    layers = Layers(read_layer_names(properties), properties)
    rows, dbu = compare(arguments.base, arguments.eco)
    summary, below_differs = write_report(arguments.out, rows, dbu, layers)
    print("\n".join(summary))
    if arguments.expect_metal_only and below_differs:
        raise CompareError("mask layers at or below li1 differ where metal and via layers alone were expected")


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        sys.exit(f"gds_layer_diff: {error}")
    except Exception as error:
        sys.exit(f"gds_layer_diff: unexpected {type(error).__name__}: {error}")
