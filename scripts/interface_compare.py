#!/usr/bin/env python3
"""Interface comparison of a derivative with new pin places"""

import argparse
import csv
import os
import sys

import dropin_compare as released
from dropin_compare import CORNERS, InputError

LIST_FIELDS = ["corner", "pin", "class", "arc", "edge", "related_pin", "old_ns", "new_ns", "move_ns"]
ARC_LABELS = {"setup": "setup", "hold": "hold", "late": "latest", "early": "earliest",
              "max_clock_tree_path": "latest insertion", "min_clock_tree_path": "earliest insertion"}
GROUP_ORDER = ["west inputs", "s_axis_tready", "rst_n", "east outputs", "scan inputs", "scan outputs", "clk"]


def pin_group(name, direction, edge):
    if name in ("clk", "rst_n", "s_axis_tready"):
        return name
    kind = "inputs" if direction == "INPUT" else "outputs"
    if name.startswith("scan_"):
        return f"scan {kind}"
    return f"{edge} {kind}"


def class_rank(label):
    group = next((group for group in GROUP_ORDER if label.startswith(group + " ")), None)
    arc = label[len(group) + 1:] if group else label
    arcs = list(ARC_LABELS.values())
    return (GROUP_ORDER.index(group) if group else len(GROUP_ORDER), arcs.index(arc) if arc in arcs else len(arcs), label)


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


# Pins of the abstract

def pin_centre(pin):
    """Centre of the box around a pin's shapes"""
    boxes = [[float(value) for value in shape[2]] for shape in pin["shapes"] if len(shape) == 3 and shape[1] == "RECT"]
    if not boxes:
        return None
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def signal_rows(rows):
    return [row for row in rows if row[3] != "face"]


def compare_order(old_rows, new_rows, names, faults, notes):
    """Names, directions, edges and order of the signal pins, and the straps' places"""
    old_name, new_name = names
    old_signals = signal_rows(old_rows)
    new_signals = signal_rows(new_rows)
    for before, after in zip(old_signals, new_signals):
        if before[:4] != after[:4]:
            faults.append(f"pin order row {before[0]} is '{','.join(after[1:4])}' in {new_name},"
                          f" '{','.join(before[1:4])}' in {old_name}")
            break
    if len(old_signals) != len(new_signals):
        faults.append(f"pin order has {len(new_signals)} signal pins in {new_name}, {len(old_signals)} in {old_name}")
    for before, after in zip(old_signals, new_signals):
        if before[1] == after[1] and before[4] != after[4]:
            notes.append(f"pin {before[1]} is on {after[4]} in {new_name}, on {before[4]} in {old_name}")

    # Keep the straps at their x places, where the chip's grid meets them
    old_straps = [row[1:] for row in old_rows if row[3] == "face"]
    new_straps = [row[1:] for row in new_rows if row[3] == "face"]
    if old_straps != new_straps:
        moved = [f"{after[0]} {after[3]} at {after[4]} um" for before, after in zip(old_straps, new_straps) if before != after]
        faults.append(f"straps differ: {len(new_straps)} in {new_name}, {len(old_straps)} in {old_name}"
                      + (f", first moved {moved[0]}" if moved else ""))


def compare_pins(old_lef, new_lef, order, names, clock, faults, notes):
    """Pin set, clock gate area and every signal pin's place"""
    old_name, new_name = names
    (old_size, _), old_pins = old_lef
    (new_size, _), new_pins = new_lef
    print(f"interface_compare: die {old_size[0]:g} x {old_size[1]:g} um in {old_name},"
          f" {new_size[0]:g} x {new_size[1]:g} um in {new_name}")
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} of {old_name} is missing in {new_name}")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} of {new_name} is not in {old_name}")

    # Hold the clock pin's gate area to its floor
    pin_name, floor = clock
    if pin_name not in new_pins:
        faults.append(f"{new_name} has no pin {pin_name}")
    else:
        area = max(released.gate_areas(new_pins[pin_name]).values(), default=0.0)
        before = max(released.gate_areas(old_pins.get(pin_name, {"antenna": {}})).values(), default=0.0)
        if area < floor - 1e-6:
            faults.append(f"{pin_name} has {area:.4f} um2 of gate area in {new_name}, less than {floor:.4f} um2"
                          f" ({before:.4f} um2 in {old_name})")
        else:
            print(f"interface_compare: {pin_name} has {area:.4f} um2 of gate area in {new_name}, at least {floor:.4f} um2"
                  f" ({before:.4f} um2 in {old_name})")
    for name in sorted(set(old_pins) & set(new_pins)):
        before = released.gate_areas(old_pins[name])
        after = released.gate_areas(new_pins[name])
        for model, area in sorted(before.items()):
            if name != pin_name and after.get(model, 0.0) < area:
                notes.append(f"pin {name} has {after.get(model, 0.0):g} um2 of gate area ({model}) in {new_name},"
                             f" {area:g} um2 in {old_name}")

    # Give every signal pin's place in both
    print()
    print(f"Pin places, {old_name} against {new_name} (um)")
    print(f"  {'order':>5s} {'pin':20s} {'edge':5s} {'old x':>9s} {'old y':>9s} {'new x':>9s} {'new y':>9s} {'move x':>8s} {'move y':>8s}")
    moves = {}
    for row in order:
        name = row[1]
        if name not in old_pins or name not in new_pins:
            continue
        before = pin_centre(old_pins[name])
        after = pin_centre(new_pins[name])
        if before is None or after is None:
            faults.append(f"pin {name} has no rectangle in {old_name if before is None else new_name}")
            continue
        delta = (after[0] - before[0], after[1] - before[1])
        print(f"  {row[0]:>5s} {name:20s} {row[3]:5s} {before[0]:9.3f} {before[1]:9.3f} {after[0]:9.3f} {after[1]:9.3f}"
              f" {delta[0]:+8.3f} {delta[1]:+8.3f}")
        edge = moves.setdefault(row[3], [0, 0, (0.0, 0.0), None])
        edge[0] += 1
        if abs(delta[0]) > 1e-4 or abs(delta[1]) > 1e-4:
            edge[1] += 1
            if max(abs(delta[0]), abs(delta[1])) > max(abs(edge[2][0]), abs(edge[2][1])):
                edge[2] = delta
                edge[3] = name
    print()
    for edge, (count, moved, delta, name) in sorted(moves.items()):
        largest = f", largest {delta[0]:+.3f}, {delta[1]:+.3f} um on {name}" if name else ""
        print(f"interface_compare: {moved} of {count} {edge} pins moved from {old_name} to {new_name}{largest}")


# Timing models

def compare_models(old_folder, new_folder, top, load, classes, names, faults):
    """Every arc that both models give, at each corner"""
    old_name, new_name = names
    arcs = []
    for corner in CORNERS:
        old_lib = os.path.join(old_folder, f"{top}_{corner}.lib")
        new_lib = os.path.join(new_folder, f"{top}_{corner}.lib")
        print(f"interface_compare: reading {corner} models of {old_name} ({old_lib}) and {new_name} ({new_lib})", flush=True)
        old_pins, old_arcs = released.model_arcs(old_lib, top, corner, load)
        new_pins, new_arcs = released.model_arcs(new_lib, top, corner, load)
        for name in sorted(old_pins ^ new_pins):
            owner = old_name if name in old_pins else new_name
            faults.append(f"{corner}: pin {name} is in the model of {owner} alone ({old_name} against {new_name})")
        for key in sorted(set(old_arcs) ^ set(new_arcs)):
            owner = old_name if key in old_arcs else new_name
            faults.append(f"{corner}: {released.describe(*key)} is in the model of {owner} alone"
                          f" ({old_name} against {new_name})")
        for key in set(old_arcs) & set(new_arcs):
            name, kind = key[0], key[1]
            label = f"{classes.get(name, 'other')} {ARC_LABELS.get(kind, kind)}"
            before = round(old_arcs[key], 3) or 0.0
            after = round(new_arcs[key], 3) or 0.0
            arcs.append({"corner": corner, "key": key, "class": label, "old": before, "new": after,
                         "move": round(after - before, 3) or 0.0})
    return arcs


def arc_order(arc, ranks):
    name, kind, edge, related = arc["key"]
    return (CORNERS.index(arc["corner"]), class_rank(arc["class"]), ranks.get(name, len(ranks)), kind, edge, related)


def print_arcs(arcs, limit, names):
    old_name, new_name = names
    for corner in CORNERS:
        rows = [arc for arc in arcs if arc["corner"] == corner]
        beyond = sum(1 for arc in rows if abs(arc["move"]) > limit + 1e-9)
        print()
        print(f"{corner}: {len(rows)} interface arcs, {old_name} (old) against {new_name} (new),"
              f" {beyond} moved beyond {limit:g} ns")
        print(f"  {'class':32s} {'pin':20s} {'arc':20s} {'edge':4s} {'from':6s} {'old ns':>8s} {'new ns':>8s} {'move':>7s}")
        for arc in rows:
            name, kind, edge, related = arc["key"]
            print(f"  {arc['class']:32s} {name:20s} {kind:20s} {edge:4s} {related:6s} {arc['old']:8.3f} {arc['new']:8.3f}"
                  f" {arc['move']:+7.3f}")


def print_classes(arcs, limit, names):
    """Largest move of each pin class at each corner"""
    old_name, new_name = names
    print()
    print(f"Largest moves by pin class, {new_name} less {old_name}")
    for corner in CORNERS:
        groups = {}
        for arc in arcs:
            if arc["corner"] == corner:
                groups.setdefault(arc["class"], []).append(arc)
        print(f"  {corner}")
        for label in sorted(groups, key=class_rank):
            rows = groups[label]
            largest = max(rows, key=lambda arc: (abs(arc["move"]), arc["move"]))
            beyond = sum(1 for arc in rows if abs(arc["move"]) > limit + 1e-9)
            low = min(arc["move"] for arc in rows)
            high = max(arc["move"] for arc in rows)
            name, kind, edge, related = largest["key"]
            source = f" from {related}" if related != "-" else ""
            print(f"    {label:32s} {len(rows):4d} {'arc,' if len(rows) == 1 else 'arcs,':5s} {beyond:4d} beyond {limit:g} ns, {low:+.3f} to {high:+.3f} ns,"
                  f" largest {largest['move']:+.3f} ns on {name} ({edge}){source}:"
                  f" {largest['old']:.3f} ns in {old_name}, {largest['new']:.3f} ns in {new_name}")


# Interface list

def read_list(path):
    text = released.read_text(path)
    rows = [(number, line) for number, line in enumerate(text.splitlines(), 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise InputError(f"{path}: no header")
    header = next(csv.reader([rows[0][1]]))
    if header != LIST_FIELDS:
        raise InputError(f"{path}:{rows[0][0]}: header is not {','.join(LIST_FIELDS)}")
    items = {}
    for number, line in rows[1:]:
        where = f"{path}:{number}"
        fields = next(csv.reader([line]))
        if len(fields) != len(LIST_FIELDS):
            raise InputError(f"{where}: cannot read '{line}'")
        item = dict(zip(LIST_FIELDS, fields))
        if item["corner"] not in CORNERS:
            raise InputError(f"{where}: unknown corner in '{line}'")
        key = (item["corner"], item["pin"], item["arc"], item["edge"], item["related_pin"])
        if key in items:
            raise InputError(f"{where}: arc is listed twice")
        items[key] = (released.number(item["old_ns"], where), released.number(item["new_ns"], where))
    return items


def check_list(arcs, listed, limit, tolerance, names, faults):
    old_name, new_name = names
    unlisted = []
    stale = 0
    measured = set()
    for arc in arcs:
        key = (arc["corner"],) + arc["key"]
        measured.add(key)
        item = listed.get(key)
        matches = item is not None and abs(item[0] - arc["old"]) <= tolerance and abs(item[1] - arc["new"]) <= tolerance
        if abs(arc["move"]) > limit + 1e-9:
            if not matches:
                unlisted.append((arc, item))
        elif item is not None and not matches:
            stale += 1
    unlisted.sort(key=lambda pair: -abs(pair[0]["move"]))
    for arc, item in unlisted[:10]:
        figures = f", listed as {item[0]:.3f} to {item[1]:.3f} ns" if item else ", not listed"
        faults.append(f"{arc['corner']}: {released.describe(*arc['key'])} moved {arc['move']:+.3f} ns"
                      f" ({arc['old']:.3f} ns in {old_name} to {arc['new']:.3f} ns in {new_name}){figures}")
    if len(unlisted) > 10:
        faults.append(f"{len(unlisted) - 10} more arcs beyond {limit:g} ns from {old_name} to {new_name}"
                      f" are missing from the list or listed with other figures")
    gone = sorted(set(listed) - measured)
    for key in gone[:5]:
        print(f"interface_compare: listed arc {','.join(key)} is in neither model of {old_name} and {new_name}")
    if stale:
        print(f"interface_compare: {stale} arcs within {limit:g} ns of {old_name} to {new_name} have other figures in the list")
    return len(unlisted)


def write_list(path, arcs, header):
    with open(path + ".part", "w", newline="") as handle:
        handle.write(f"# {header}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(LIST_FIELDS)
        for arc in arcs:
            name, kind, edge, related = arc["key"]
            writer.writerow([arc["corner"], name, arc["class"], kind, edge, related,
                             f"{arc['old']:.3f}", f"{arc['new']:.3f}", f"{arc['move']:+.3f}"])
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the released revision")
    parser.add_argument("new", help="hand-off folder of the derivative")
    parser.add_argument("--old-name", required=True, help="name of the released revision in every message")
    parser.add_argument("--new-name", required=True, help="name of the derivative in every message")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--list", help="committed interface list to check against")
    action.add_argument("--write", help="interface list to write")
    parser.add_argument("--through", default="scripts/interface_compare.py --write",
                        help="command that writes the list, named in its header")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--clock-gate", type=float, required=True, help="least gate area of the clock pin, um2")
    parser.add_argument("--top", default="bragg")
    parser.add_argument("--limit", type=float, default=0.1, help="ns")
    parser.add_argument("--load", type=float, default=0.010, help="pF outside each output")
    parser.add_argument("--figure-tolerance", type=float, default=0.001, help="ns between a listed and a measured figure")
    options = parser.parse_args()
    names = (options.old_name, options.new_name)
    heading = f"{options.old_name} against {options.new_name}"

    faults = []
    notes = []
    print(f"interface_compare: {heading}, views in {options.old} and {options.new}", flush=True)
    try:
        # Read the pin orders and the abstracts
        old_rows = released.read_order(os.path.join(options.old, "pin_order.csv"))
        new_rows = released.read_order(os.path.join(options.new, "pin_order.csv"))
        compare_order(old_rows, new_rows, names, faults, notes)
        print(f"interface_compare: {len(signal_rows(old_rows))} signal pins in the pin order of {options.old_name},"
              f" {len(signal_rows(new_rows))} in {options.new_name}")
        old_lef = released.read_lef(os.path.join(options.old, f"{options.top}.lef"), options.top)
        new_lef = released.read_lef(os.path.join(options.new, f"{options.top}.lef"), options.top)
        order = signal_rows(old_rows)
        compare_pins(old_lef, new_lef, order, names, (options.clock_pin, options.clock_gate), faults, notes)

        # Compare the timing models
        classes = {row[1]: pin_group(row[1], row[2], row[3]) for row in order}
        ranks = {row[1]: index for index, row in enumerate(order)}
        arcs = compare_models(options.old, options.new, options.top, options.load, classes, names, faults)
        arcs.sort(key=lambda arc: arc_order(arc, ranks))
        print_arcs(arcs, options.limit, names)
        print_classes(arcs, options.limit, names)
        print()

        # Refuse to pass without a list, which is written only once the comparison is read
        if options.list and not os.path.exists(options.list):
            raise InputError(f"no interface list {options.list}, which {options.through} writes")
        listed = read_list(options.list) if options.list else None
    except InputError as error:
        print(f"interface_compare: FAIL {heading}: {error}")
        return 2

    for note in notes[:20]:
        print(f"interface_compare: {note}")
    if len(notes) > 20:
        print(f"interface_compare: {len(notes) - 20} more notes")
    beyond = sum(1 for arc in arcs if abs(arc["move"]) > options.limit + 1e-9)

    # Write the list, only from views whose pins hold
    if options.write:
        if faults:
            for fault in faults:
                print(f"interface_compare: FAIL {heading}: {fault}")
            print(f"interface_compare: FAIL {heading}: list {options.write} not written")
            return 1
        header = (f"Generated by scripts/interface_compare.py through {options.through} from the views of"
                  f" {options.old_name} in {shown_path(options.old)} and of {options.new_name} in {shown_path(options.new)}")
        try:
            write_list(options.write, arcs, header)
        except OSError as error:
            print(f"interface_compare: FAIL {heading}: cannot write {options.write}: {error}")
            return 2
        print(f"interface_compare: wrote {len(arcs)} arcs of {heading} to {options.write},"
              f" {beyond} of them moved beyond {options.limit:g} ns")
        return 0

    # Check the arcs beyond the limit against the committed list
    print(f"interface_compare: {len(listed)} arcs in {options.list}")
    check_list(arcs, listed, options.limit, options.figure_tolerance, names, faults)
    for fault in faults[:40]:
        print(f"interface_compare: FAIL {heading}: {fault}")
    if len(faults) > 40:
        print(f"interface_compare: FAIL {heading}: {len(faults) - 40} more faults")
    if faults:
        return 1
    print(f"interface_compare: PASS {heading}: pins, edges and pin order kept, straps in place,"
          f" {options.clock_pin} gate area at least {options.clock_gate:g} um2,"
          f" {beyond} arc{'' if beyond == 1 else 's'} beyond {options.limit:g} ns listed with both figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
