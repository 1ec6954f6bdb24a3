#!/usr/bin/env python3
"""Held-layer route of a metal-only change: the DEF side.

Two steps around the router's session (eco/metal/metal_route.tcl):

  prune   Each changed net of the patched DEF keeps the paths of its old wire
          that still reach a pin that it keeps: paths on a pin that left the
          net go, then every branch that no longer reaches a kept pin. Its
          wire on Metal5 and Via4 is thereby kept wherever it still serves.
  splice  Write the final DEF: the patched DEF, every net that the change
          leaves alone with its wire as it was, and each changed or released
          net with its wire from the router's session. Each such net's wire
          on a held layer is compared, path for path, with the start DEF's.

A path that this script cannot read, a pin without a LEF shape, or a net
that the router left without wire stops it with exit code 1.
"""
import argparse
import re
import sys

# Layers that the change holds, and the cut layers between them
HELD_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
HELD_VIA = re.compile(r"^(Via4|TopVia1|TopVia2)_")
# A routed path of the writer's own form: one segment, one via or one patch
PATH = re.compile(
    r"^(?:\+ ROUTED|NEW) (?P<layer>\S+)(?: TAPER)?(?: TAPERRULE \S+)?"
    r" \( (?P<x>-?\d+) (?P<y>-?\d+)(?: -?\d+)? \)"
    r"(?: (?P<second>\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \))"
    r"| (?P<via>[A-Za-z]\S*)"
    r"| (?P<rect>RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)))$"
)


class DefError(Exception):
    pass


def nets_section(text, path):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise DefError(f"{path}: no NETS section")
    return start.end(), end.start()


def split_nets(body, path):
    """Each net's entry as (name, text), in order; an entry ends in ' ;'."""
    entries = []
    for match in re.finditer(r"^\s*- (\S+)(.*?)\s;\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0).lstrip("\n")))
    if not entries and body.strip():
        raise DefError(f"{path}: no net entries could be read")
    return entries


def routing(entry, name, path):
    """Connections part and list of routed paths of a net's entry."""
    text = entry.rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    at = text.find("+ ROUTED")
    if at < 0:
        return text, []
    head = text[:at].rstrip()
    paths = []
    for line in re.split(r"\n", text[at:]):
        line = line.strip()
        if not line:
            continue
        if not PATH.match(line):
            raise DefError(f"{path}: net {name}: unread path '{line}'")
        paths.append(line)
    rest = text[at:]
    if "+" in rest.replace("+ ROUTED", "", 1):
        raise DefError(f"{path}: net {name}: property after the routing")
    return head, paths


def held(paths):
    """Paths on a held layer or through a held via, as NEW paths."""
    out = []
    for line in paths:
        match = PATH.match(line)
        via = match.group("via")
        if match.group("layer") in HELD_LAYERS or (via and HELD_VIA.match(via)):
            out.append(re.sub(r"^\+ ROUTED", "NEW", line))
    return out


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    begin, end = nets_section(text, path)
    entries = split_nets(text[begin:end], path)
    return text, begin, end, entries


def changed_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError(f"{path}: no changed nets")
    return names


# Geometry for pruning: layer widths and vias from the technology LEF, pin
# shapes from the cells' LEF and the DEF's placements, all in DEF units.
class Geometry:
    def __init__(self, lefs, dbu):
        self.dbu = dbu
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in lefs:
            self.read_lef(path)

    def read_lef(self, path):
        scale = self.dbu
        with open(path) as handle:
            lines = [line.split("#")[0].strip() for line in handle]
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if len(words) >= 2 and words[0] == "LAYER" and not words[-1] == ";":
                name = words[1]
                routing = False
                width = None
                i += 1
                while i < len(lines) and not lines[i].startswith("END " + name):
                    w = lines[i].replace(";", " ").split()
                    if w[:2] == ["TYPE", "ROUTING"]:
                        routing = True
                    if w and w[0] == "WIDTH" and len(w) >= 2 and width is None:
                        width = round(float(w[1]) * scale)
                    i += 1
                if routing and width:
                    self.width[name] = width
            elif len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                rects = []
                layer = None
                i += 1
                while i < len(lines) and not re.match(r"END\s+" + re.escape(name) + r"\b", lines[i]):
                    w = lines[i].replace(";", " ").split()
                    if w and w[0] == "LAYER":
                        layer = w[1]
                    elif w and w[0] == "RECT" and layer:
                        x1, y1, x2, y2 = (round(float(v) * scale) for v in w[1:5])
                        rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    i += 1
                self.vias[name] = rects
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                size = (0, 0)
                pins = {}
                i += 1
                while i < len(lines) and lines[i] != "END " + name:
                    w = lines[i].replace(";", " ").split()
                    if w and w[0] == "SIZE":
                        size = (round(float(w[1]) * scale), round(float(w[3]) * scale))
                    elif len(w) == 2 and w[0] == "PIN":
                        pin = w[1]
                        shapes = []
                        layer = None
                        i += 1
                        while i < len(lines) and lines[i] != "END " + pin:
                            v = lines[i].replace(";", " ").split()
                            if v and v[0] == "LAYER":
                                layer = v[1]
                            elif v and v[0] in ("RECT", "POLYGON") and layer:
                                nums = [round(float(n) * scale) for n in v[1:]]
                                xs, ys = nums[0::2], nums[1::2]
                                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                            i += 1
                        pins[pin] = shapes
                    i += 1
                self.macros[name] = (size, pins)
            i += 1

    def pin_shapes(self, master, pin, x, y, orient):
        if master not in self.macros or pin not in self.macros[master][1]:
            raise DefError(f"no LEF shape for {master}/{pin}")
        (w, h), pins = self.macros[master]
        out = []
        for layer, a, b, c, d in pins[pin]:
            corners = [self.orient(px, py, w, h, orient) for px, py in ((a, b), (c, d))]
            xs = [p[0] for p in corners]
            ys = [p[1] for p in corners]
            out.append((layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
        return out

    @staticmethod
    def orient(x, y, w, h, orient):
        return {
            "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
            "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
        }[orient]

    def path_shapes(self, line):
        """Metal shapes of one routed path of the writer's form."""
        match = PATH.match(line)
        if not match:
            raise DefError(f"unread path '{line}'")
        layer = match.group("layer")
        x, y = int(match.group("x")), int(match.group("y"))
        if match.group("via"):
            name = match.group("via")
            if name not in self.vias:
                raise DefError(f"via {name} is not in the LEF")
            return [(l, x + a, y + b, x + c, y + d) for l, a, b, c, d in self.vias[name]]
        if match.group("rect"):
            dx1, dy1, dx2, dy2 = (int(v) for v in re.findall(r"-?\d+", match.group("rect")))
            return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
        second = re.findall(r"-?\d+|\*", match.group("second"))
        x2 = x if second[0] == "*" else int(second[0])
        y2 = y if second[1] == "*" else int(second[1])
        ext = re.findall(r"\( -?\d+ -?\d+ (-?\d+) \)", line)
        half = self.width[layer] // 2
        e = int(ext[0]) if ext else half
        return [(layer, min(x, x2) - (e if x != x2 else half), min(y, y2) - (e if y != y2 else half),
                 max(x, x2) + (e if x != x2 else half), max(y, y2) + (e if y != y2 else half))]


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def components(text):
    out = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        out[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return out


def connections(head):
    return set(re.findall(r"\( (\S+) (\S+) \)", head))


def prune(args):
    start_text, _, _, start_entries = read_def(args.start)
    start = dict(start_entries)
    text, begin, end, patched_entries = read_def(args.patched)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    geometry = Geometry(args.lef, dbu)
    places = components(text)
    names = set(changed_names(args.changed))
    out = []
    report = []
    kept_total = removed_total = held_removed = 0
    for name, entry in patched_entries:
        if name not in names:
            out.append(entry)
            continue
        head, paths = routing(entry, name, args.patched)
        before = connections(routing(start[name], name, args.start)[0]) if name in start else set()
        after = connections(head)
        if any(inst == "PIN" for inst, _ in before | after):
            raise DefError(f"changed net {name} has a port")
        if "NONDEFAULTRULE" in head:
            raise DefError(f"changed net {name} has a non-default rule")
        kept_pins = [pin_shapes(geometry, places, i, p) for i, p in before & after]
        gone_pins = [pin_shapes(geometry, places, i, p) for i, p in before - after]
        shapes = [geometry.path_shapes(line) for line in paths]
        metal = [[r for r in group if r[0] in geometry.width] for group in shapes]
        n = len(paths)
        near = [set() for _ in range(n)]
        for a in range(n):
            for b in range(a + 1, n):
                if any(touch(r, q) for r in metal[a] for q in metal[b]):
                    near[a].add(b)
                    near[b].add(a)
        terminal = [any(touch(r, q) for r in metal[a] for pin in kept_pins for q in pin) for a in range(n)]
        # Paths on a pin that left the net go first, then every branch that
        # no longer reaches a kept pin
        gone = {a for a in range(n) if any(touch(r, q) for r in metal[a] for pin in gone_pins for q in pin)}
        alive = set(range(n)) - gone
        changed = True
        while changed:
            changed = False
            for a in list(alive):
                if not terminal[a] and len(near[a] & alive) <= 1:
                    alive.discard(a)
                    changed = True
        # Pieces of the kept wire, which the router joins again
        pieces = 0
        seen = set()
        for a in sorted(alive):
            if a in seen:
                continue
            pieces += 1
            stack = [a]
            seen.add(a)
            while stack:
                for b in near[stack.pop()] & alive:
                    if b not in seen:
                        seen.add(b)
                        stack.append(b)
        keep = [paths[a] for a in sorted(alive)]
        dropped = [paths[a] for a in range(n) if a not in alive]
        held_gone = held(dropped)
        kept_total += len(keep)
        removed_total += len(dropped)
        held_removed += len(held_gone)
        report.append(f"{name},{len(before & after)},{len(before - after)},{len(after - before)},{len(keep)},{len(dropped)},{len(held_gone)},{pieces}")
        if keep:
            keep[0] = re.sub(r"^NEW", "+ ROUTED", keep[0])
            keep[1:] = [re.sub(r"^\+ ROUTED", "NEW", line) for line in keep[1:]]
            out.append(head + "\n      " + "\n      ".join(keep) + " ;")
        else:
            out.append(head + " ;")
    section = "\n" + "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text[:begin] + section + text[end:])
    with open(args.report, "w") as handle:
        handle.write("net,pins_kept,pins_left,pins_added,paths_kept,paths_removed,held_paths_removed,pieces\n")
        handle.write("\n".join(report) + "\n")
    print(f"metal_splice: {len(report)} changed nets pruned to the pins they keep: {kept_total} paths kept, "
          f"{removed_total} removed, {held_removed} of them on a held layer")
    return 0


def pin_shapes(geometry, places, inst, pin):
    if inst not in places:
        raise DefError(f"instance {inst} is not placed")
    master, x, y, orient = places[inst]
    return geometry.pin_shapes(master, pin, x, y, orient)


def splice(args):
    _, _, _, start_entries = read_def(args.start)
    start = dict(start_entries)
    _, _, _, routed_entries = read_def(args.routed)
    routed = dict(routed_entries)
    text, begin, end, patched_entries = read_def(args.patched)
    names = changed_names(args.changed)
    released = set()
    if args.released:
        with open(args.released) as handle:
            released = {line.strip() for line in handle if line.strip()}
        if released & set(names):
            raise DefError(f"{args.released}: names a changed net")
    wanted = set(names) | released
    out = []
    paths_total = 0
    held_added = held_lost = 0
    moved = []
    for name, entry in patched_entries:
        if name not in wanted:
            out.append(entry)
            continue
        head, _ = routing(entry, name, args.patched)
        if name not in routed:
            raise DefError(f"{args.routed}: net {name} is missing")
        _, new = routing(routed[name], name, args.routed)
        if not new and len(connections(head)) > 1:
            raise DefError(f"{args.routed}: net {name} has no wire")
        # Held wire of the net before the change and after the route
        before = {re.sub(r"^\+ ROUTED", "NEW", line) for line in held(routing(start[name], name, args.start)[1])} \
            if name in start else set()
        after = {re.sub(r"^\+ ROUTED", "NEW", line) for line in held(new)}
        if before != after:
            moved.append(name)
            held_added += len(after - before)
            held_lost += len(before - after)
        paths_total += len(new)
        out.append(head + "\n      " + "\n      ".join(new) + " ;" if new else head + " ;")
        wanted.discard(name)
    if wanted:
        raise DefError(f"{args.patched}: nets missing: {', '.join(sorted(wanted)[:5])}")
    # Entries are rejoined one a line; DEF reads any white space alike
    section = "\n" + "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text[:begin] + section + text[end:])
    print(f"metal_splice: {len(names)} changed and {len(released)} released nets, {paths_total} paths taken from the route")
    if moved:
        print(f"metal_splice: held wire differs on {len(moved)} nets ({held_added} paths added, {held_lost} lost): "
              f"{' '.join(moved[:10])}")
    else:
        print("metal_splice: held wire of every changed and released net as before the change")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    cut = sub.add_parser("prune")
    cut.add_argument("--start", required=True)
    cut.add_argument("--patched", required=True)
    cut.add_argument("--changed", required=True)
    cut.add_argument("--lef", action="append", required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--report", required=True)
    two = sub.add_parser("splice")
    two.add_argument("--start", required=True)
    two.add_argument("--patched", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--changed", required=True)
    two.add_argument("--released", help="nets released around the spares' pins, routed again")
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"prune": prune, "splice": splice}[args.step](args)
    except (DefError, OSError) as error:
        print(f"metal_splice: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
