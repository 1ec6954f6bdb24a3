#!/usr/bin/env python3
"""Layer-by-layer GDS compare"""

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PROGRAM = "gds_layers"
KIT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
AREA_FORMAT = "{:.3f}"
WORK = {}


class InputError(Exception):
    pass


def read_layer_names(path):
    """Layer name and purpose of every layer and datatype in a .lyp file"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise InputError(f"no layer names in {path}")
    return names


def base_name(names, key):
    return names.get(key, f"{key[0]}/{key[1]}").split(".")[0]


def held_keys(held, names, keys):
    """Layer and datatype pairs that each --held name stands for"""
    selected = {}
    for item in held:
        found = re.match(r"^(\d+)/(\d+)$", item)
        if found:
            matches = {(int(found.group(1)), int(found.group(2)))}
        else:
            matches = {key for key, name in names.items() if item in (name, name.split(".")[0])}
        if not matches:
            raise InputError(f"held layer {item} is not a layer of the kit's layer properties")
        selected[item] = sorted(matches | {key for key in keys if base_name(names, key) == item})
    return selected


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def text_layers(layout):
    """Layers on which each cell or anything below it carries text"""
    found = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = set()
        for layer_index in layout.layer_indexes():
            if next(iter(cell.shapes(layer_index).each(db.Shapes.STexts)), None) is not None:
                info = layout.get_info(layer_index)
                layers.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            layers |= found[child]
        found[cell_index] = layers
    return found


def label_differences(old, old_top, new, new_top):
    """Hierarchical count of text and placement differences on each layer"""
    counts = {}
    state = {"layer": None, "placements": []}

    def count_text(*_):
        if state["layer"] is not None:
            counts[state["layer"]] = counts.get(state["layer"], 0) + 1

    def begin_layer(info, *_):
        state["layer"] = (info.layer, info.datatype)

    def end_layer(*_):
        state["layer"] = None

    comparison = db.LayoutDiff()
    comparison.on_begin_layer(begin_layer)
    comparison.on_end_layer(end_layer)
    comparison.on_text_in_a_only(count_text)
    comparison.on_text_in_b_only(count_text)
    comparison.on_instance_in_a_only(lambda instance, *_: state["placements"].append((old, instance.cell_index)))
    comparison.on_instance_in_b_only(lambda instance, *_: state["placements"].append((new, instance.cell_index)))
    comparison.compare(old_top, new_top, db.LayoutDiff.Verbose)

    # Charge a moved, added or removed instance to every layer on which its cell carries text
    if state["placements"]:
        carriers = {id(old): text_layers(old), id(new): text_layers(new)}
        for layout, cell_index in state["placements"]:
            for key in carriers[id(layout)][cell_index]:
                counts[key] = counts.get(key, 0) + 1
    return counts


def flat_counts(layout, top):
    """Flat count of shapes and of texts on each layer below the top cell"""
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count:
            for instance in layout.cell(cell_index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = 0
        texts = 0
        for cell_index, count in placements.items():
            own = layout.cell(cell_index).shapes(layer_index)
            own_texts = sum(1 for _ in own.each(db.Shapes.STexts))
            shapes += count * (own.size() - own_texts)
            texts += count * own_texts
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def xor_layer(key):
    """XOR area in um2 and merged polygon count of one layer"""
    old, old_top, new, new_top = WORK["layouts"]
    if "store" not in WORK:
        WORK["store"] = db.DeepShapeStore()
    old_region = db.Region(old_top.begin_shapes_rec(old.layer(*key)), WORK["store"])
    new_region = db.Region(new_top.begin_shapes_rec(new.layer(*key)), WORK["store"])
    difference = old_region ^ new_region

    # Merge the XOR flat, because the store cuts large polygons into pieces
    if not difference.is_empty():
        difference.flatten()
        difference.merge()
    return key, difference.area() * old.dbu * old.dbu, difference.count()


def compare(old, old_top, new, new_top, keys, names, threads, progress):
    """XOR results, label differences and flat counts of every layer"""

    # Compare texts and instances by cell
    labels = label_differences(old, old_top, new, new_top)
    progress("labels and instances compared")

    # Count shapes and texts flat
    old_counts = flat_counts(old, old_top)
    new_counts = flat_counts(new, new_top)
    progress("shapes counted")

    # Take missing layers as empty, only after the cell compare, which would see them
    for layout in (old, new):
        for key in keys:
            layout.layer(*key)

    # XOR the layers in worker processes, the routing layers first
    # The deep XOR visits each cell once, and took under two minutes on one thread
    # for revision E's GDS, where the flat tiled XOR took six to eight minutes on four.
    # Most of the time goes to the routing, drawn in the top cell itself.
    WORK["layouts"] = (old, old_top, new, new_top)
    order = sorted(keys, key=lambda key: -(old_top.shapes(old.layer(*key)).size()
                                           + new_top.shapes(new.layer(*key)).size()))
    results = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max(1, threads), mp_context=context) as pool:
        for future in concurrent.futures.as_completed([pool.submit(xor_layer, key) for key in order]):
            key, area, polygons = future.result()
            results[key] = (area, polygons)
            progress(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}: "
                     f"XOR {AREA_FORMAT.format(area)} um2 in {polygons} polygons")
    return results, labels, old_counts, new_counts


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--old-name", required=True)
    parser.add_argument("--new-name", required=True)
    parser.add_argument("--held", action="append", default=[], metavar="LAYER")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_PROPERTIES))
    args = parser.parse_args()
    revisions = f"{args.old_name} against {args.new_name}"
    start = time.time()

    def say(text):
        print(f"{PROGRAM}: {revisions}: {text}", flush=True)

    def progress(text):
        say(f"{text} ({time.time() - start:.0f} s)")

    # Read both layouts and the kit's layer names
    try:
        names = read_layer_names(args.layer_properties)
        progress(f"reading {args.old}")
        old, old_top = read_layout(args.old, args.top)
        progress(f"reading {args.new}")
        new, new_top = read_layout(args.new, args.top)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise InputError(f"database units differ ({old.dbu} and {new.dbu} um)")
        if old_top.name != new_top.name:
            raise InputError(f"top cells differ ({old_top.name} and {new_top.name}), name one with --top")
        keys = sorted(layer_keys(old) | layer_keys(new))
        held = held_keys(args.held, names, keys)
    except InputError as error:
        say(f"ERROR {error}")
        return 2
    progress(f"top cell {old_top.name}, {len(keys)} layers")

    # Compare texts and instances, count shapes and XOR every layer
    try:
        results, labels, old_counts, new_counts = compare(old, old_top, new, new_top, keys, names,
                                                          args.threads, progress)
    except (RuntimeError, OSError, MemoryError, concurrent.futures.process.BrokenProcessPool) as error:
        say(f"ERROR the compare did not finish: {error}")
        return 2

    rows = []
    for key in keys:
        row = {
            "key": key,
            "name": names.get(key, "unnamed"),
            "shapes": (old_counts.get(key, (0, 0))[0], new_counts.get(key, (0, 0))[0]),
            "texts": (old_counts.get(key, (0, 0))[1], new_counts.get(key, (0, 0))[1]),
            "area": results[key][0],
            "polygons": results[key][1],
            "labels": labels.get(key, 0),
        }
        row["text_only"] = row["shapes"] == (0, 0)
        row["geometry"] = row["polygons"] > 0
        row["label"] = row["labels"] > 0 or row["texts"][0] != row["texts"][1]
        rows.append(row)

    # Print the table
    header = ["layer", "datatype", "name", "shapes old", "shapes new", "texts old", "texts new",
              "XOR um2", "XOR polygons", "label diffs", "changed"]
    table = []
    for row in rows:
        changed = "yes" if row["geometry"] else "labels" if row["label"] else "no"
        name = row["name"] + (" (text only)" if row["text_only"] and any(row["texts"]) else "")
        table.append([str(row["key"][0]), str(row["key"][1]), name, str(row["shapes"][0]), str(row["shapes"][1]),
                      str(row["texts"][0]), str(row["texts"][1]), AREA_FORMAT.format(row["area"]),
                      str(row["polygons"]), str(row["labels"]), changed])
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    print(f"\nOld {args.old_name}: {args.old}\nNew {args.new_name}: {args.new}\n")
    for line in [header] + table:
        print("  ".join(text.ljust(width) if column == 2 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))))
    print()

    # Summarize masks and labels by layer name, in layer number order
    masks = []
    relabelled = []
    for row in rows:
        name = base_name(names, row["key"])
        if row["geometry"] and name not in masks:
            masks.append(name)
        if row["label"] and name not in relabelled:
            relabelled.append(name)
    say(f"masks changed: {', '.join(masks) or 'none'}")
    say(f"labels changed: {', '.join(relabelled) or 'none'}")

    # Hold the named layers, geometry and labels alike
    failures = 0
    for item, members in held.items():
        for row in rows:
            if row["key"] in members and (row["geometry"] or row["label"]):
                failures += 1
                say(f"FAIL held layer {item} changed on {row['key'][0]}/{row['key'][1]} {row['name']}: "
                    f"XOR {AREA_FORMAT.format(row['area'])} um2 in {row['polygons']} polygons, "
                    f"texts {row['texts'][0]} and {row['texts'][1]}, {row['labels']} label differences")
    if held and not failures:
        say(f"held layers unchanged: {', '.join(held)}")
    progress("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
