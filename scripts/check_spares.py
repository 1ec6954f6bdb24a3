#!/usr/bin/env python3
"""Spare cell clusters of revision F: count, mix, ties and spacing"""

import argparse
import math
import re
import sys

import check_floorplan as released
from check_floorplan import InputError, Report

PROGRAM = "check_spares"

# Cells of one cluster, by kind, with their master and count
MIX = {
    "dff": ("sg13g2_dfrbpq_1", 2),
    "gate": ("sg13g2_lgcp_1", 1),
    "inv": ("sg13g2_inv_1", 2),
    "nand": ("sg13g2_nand2_1", 1),
    "nor": ("sg13g2_nor2_1", 1),
    "and": ("sg13g2_and2_1", 1),
    "or": ("sg13g2_or2_1", 1),
    "aoi": ("sg13g2_a21oi_1", 1),
    "oai": ("sg13g2_o21ai_1", 1),
    "mux": ("sg13g2_mux2_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_2", 2),
    "tielo": ("sg13g2_tielo", 3),
    "tiehi": ("sg13g2_tiehi", 1),
}
TIE_FANOUT = 8
SHARE_MAX = 0.03
REACH_UM = 106.0
SAMPLE_UM = 10.0
CLOCK_PORT = "clk"
SPARE_CELL = re.compile(r"^(spare_\d+_\d+)_([a-z]+)(\d+)$")
TIE_OUTPUTS = {"L_LO", "L_HI"}


def macro_rows(design, masters):
    """Macro boxes sorted into rows by the core edge that they touch"""
    core = design["core"]
    rows = {"north": [], "middle": [], "south": []}
    for component in design["components"].values():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        shape = released.box(component, masters)
        if abs(shape[3] - core[3]) < 0.001:
            rows["north"].append(shape)
        elif abs(shape[1] - core[1]) < 0.001:
            rows["south"].append(shape)
        else:
            rows["middle"].append(shape)
    for name, shapes in rows.items():
        if not shapes:
            raise InputError(f"no macro in the {name} row")
        shapes.sort()
    return rows


def band_rows(design, masters, halo):
    """Free row intervals of bands A and B, outside the macros, halos and channels"""
    site_height = released.masters_site_height(design, masters)
    rows = macro_rows(design, masters)
    keepouts = []
    for shapes in rows.values():
        keepouts += [(s[0] - halo, s[1] - halo, s[2] + halo, s[3] + halo) for s in shapes]
        keepouts += [(left[2], min(left[1], right[1]), right[0], max(left[3], right[3]))
                     for left, right in zip(shapes, shapes[1:])]
    middle_low = min(s[1] for s in rows["middle"])
    middle_high = max(s[3] for s in rows["middle"])
    split = (middle_low + middle_high) / 2
    strips = {"A": min(s[1] for s in rows["north"]) - middle_high,
              "B": middle_low - max(s[3] for s in rows["south"])}
    design["split"] = split

    bands = {"A": [], "B": []}
    for _, x, y, count, step in design["rows"]:
        free = [(x, x + count * step)]
        for k in keepouts:
            if k[1] >= y + site_height - 0.001 or k[3] <= y + 0.001:
                continue
            free = [piece for start, end in free
                    for piece in ((start, min(end, k[0])), (max(start, k[2]), end)) if piece[1] - piece[0] > 0.001]
        band = "A" if y + site_height / 2 >= split else "B"
        bands[band] += [(start, end, y, y + site_height) for start, end in free]
    return bands, strips


def clusters_of(design):
    """Spare cells grouped by cluster, keyed by kind and index"""
    clusters = {}
    for name, component in design["components"].items():
        match = SPARE_CELL.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[(match.group(2), int(match.group(3)))] = name
    return clusters


def driver(design, masters, net):
    """Instance and pin that drive a net, or else the port on it"""
    terminals = design["nets"].get(net, [])
    for inst, pin in terminals:
        if inst != "PIN" and masters[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
            return inst, pin
    ports = [(inst, pin) for inst, pin in terminals if inst == "PIN"]
    return ports[0] if ports else (None, None)


CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")


def traces_to(design, masters, pin_net, net, target):
    """Whether a net is driven by the target (instance, pin) through buffers, inverters and clock gates only"""
    for _ in range(64):
        inst, pin = driver(design, masters, net)
        if inst is None:
            return False
        if (inst, pin) == target:
            return True
        if inst != "PIN" and CLOCK_GATE.match(design["components"][inst]["master"]):
            net = pin_net.get((inst, "CLK"))
            continue
        if inst == "PIN" or not released.REPEATER.match(design["components"][inst]["master"]):
            return False
        net = pin_net.get((inst, "A"))
    return False


def check_mix(design, masters, clusters, expected, report):
    print("Count and mix")
    components = design["components"]
    report.check("count", len(clusters) == expected, f"{len(clusters)} clusters (target {expected})")
    wanted = sum(count for _, count in MIX.values())
    for prefix, cells in sorted(clusters.items()):
        problems = []
        for kind, (master, count) in MIX.items():
            found = sorted(index for cell_kind, index in cells if cell_kind == kind)
            if found != list(range(count)):
                problems.append(f"{len(found)} {kind} of {count}")
        for (kind, index), name in cells.items():
            component = components[name]
            if kind not in MIX:
                problems.append(f"{name} of unknown kind")
            elif component["master"] != MIX[kind][0]:
                problems.append(f"{name} is a {component['master']}")
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}")
        if problems:
            report.check("mix", False, f"{prefix}: {', '.join(problems)}")
    report.check("mix", all(len(cells) == wanted for cells in clusters.values()),
                 f"every cluster holds the {wanted} cells of the mix, FIXED")


def check_connections(design, masters, clusters, before_tree, report):
    print("Ties, clocks and outputs")
    components = design["components"]
    nets = design["nets"]
    pin_net = {terminal: net for net, terminals in nets.items() for terminal in terminals}
    scan_flops = {name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    if CLOCK_PORT not in design["pins"]:
        raise InputError(f"no port {CLOCK_PORT}")

    fanout = 0
    untied = []
    clocks = []
    outputs = []
    scan = []
    for prefix, cells in sorted(clusters.items()):
        names = set(cells.values())
        gate = cells.get(("gate", 0))
        for name in sorted(names):
            master = components[name]["master"]
            for pin, direction in masters[master]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and pin == "CLK":
                    target = ("PIN", CLOCK_PORT) if name == gate else (gate, "GCLK")
                    if name == gate and net is None and before_tree:
                        continue
                    if net is None or not traces_to(design, masters, pin_net, net, target):
                        clocks.append(f"{name}/{pin}")
                elif direction == "INPUT":
                    source, source_pin = driver(design, masters, net) if net else (None, None)
                    if source not in names or source_pin not in TIE_OUTPUTS:
                        untied.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and pin in TIE_OUTPUTS:
                    loads = [t for t in nets.get(net, []) if t != (name, pin)]
                    fanout = max(fanout, len(loads))
                    untied += [f"{name}/{pin} drives {inst}/{load} outside {prefix}"
                               for inst, load in loads if inst not in names]
                elif direction == "OUTPUT" and pin != "GCLK":
                    if net is not None and len(nets.get(net, [])) > 1:
                        outputs.append(f"{name}/{pin}")
            if master == MIX["dff"][0]:
                for pin in masters[master]["pins"]:
                    shared = [t for t in nets.get(pin_net.get((name, pin)), [])
                              if t[0] in scan_flops or (t[0] == "PIN" and t[1].startswith("scan_"))]
                    if shared:
                        scan.append(f"{name}/{pin}")
    for label, found in (("not tied within the cluster", untied),
                         ("clock pins off the tree or their gate", clocks),
                         ("outputs with loads", outputs)):
        for item in found[:5]:
            print(f"  {label}: {item}")
    report.check("ties", not untied, f"{len(untied)} spare inputs or tie loads not tied within their own cluster")
    report.check("ties", fanout <= TIE_FANOUT, f"greatest tie fanout {fanout} (at most {TIE_FANOUT})")
    report.check("clock", not clocks, f"{len(clocks)} clock pins not reached from port {CLOCK_PORT} "
                 f"or from their cluster's clock gate through buffers")
    report.check("outputs", not outputs, f"{len(outputs)} spare outputs drive a net")
    scan_master = bool(masters[MIX["dff"][0]]["pins"].get("SCD"))
    report.check("scan", not scan and not scan_master,
                 f"spare flip-flops are {MIX['dff'][0]}, {len(scan)} of their pins on a scan flop's or scan port's net")


def check_share(design, masters, clusters, report):
    print("Area")
    spare = {name for cells in clusters.values() for name in cells.values()}
    spare_area = other_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or master["fill"]:
            continue
        area = master["width"] * master["height"]
        if name in spare:
            spare_area += area
        else:
            other_area += area
    if other_area == 0:
        raise InputError("no standard cells besides the spares")
    share = spare_area / other_area
    report.check("share", share <= SHARE_MAX,
                 f"{len(spare)} spare cells take {spare_area:.0f} um2, {100 * share:.2f}% of the other "
                 f"{other_area:.0f} um2 of standard cells (at most {100 * SHARE_MAX:.0f}%)")


def grid(low, high, origin):
    """Sample coordinates SAMPLE_UM apart from the origin within [low, high)"""
    first = math.ceil((low - origin) / SAMPLE_UM - 0.5)
    last = math.ceil((high - origin) / SAMPLE_UM - 0.5)
    return [origin + SAMPLE_UM * (index + 0.5) for index in range(first, last)]


def check_spacing(design, masters, clusters, halo, report):
    print("Spacing")
    bands, strips = band_rows(design, masters, halo)
    centres = []
    for cells in clusters.values():
        shapes = [released.box(design["components"][name], masters) for name in cells.values()]
        centres.append(((min(s[0] for s in shapes) + max(s[2] for s in shapes)) / 2,
                        (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2))
    core = design["core"]
    for band, pieces in bands.items():
        count = sum((y >= design["split"]) == (band == "A") for _, y in centres)
        worst = (0.0, None)
        route = 0.0
        samples = 0
        for start, end, low, high in pieces:
            for y in grid(low, high, core[1]):
                for x in grid(start, end, core[0]):
                    samples += 1
                    straight = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                    if straight > worst[0]:
                        worst = (straight, (x, y))
                    route = max(route, min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
        if not samples:
            raise InputError(f"band {band} has no free rows")
        report.check("spacing", worst[0] <= REACH_UM,
                     f"band {band} ({strips[band]:.2f} um between the macro rows, {count} clusters): greatest distance "
                     f"to a cluster {worst[0]:.1f} um at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) over {samples} points "
                     f"{SAMPLE_UM:.0f} um apart (at most {REACH_UM:.0f} um), {route:.1f} um along the route")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings (config.mk), repeated, the later file taking precedence")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--lef-dir", help="folder of the SRAM LEF views")
    parser.add_argument("--before-tree", action="store_true",
                        help="a layout ahead of the clock tree, whose spare clock gates are not yet joined to it")
    args = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in args.config:
            print(f"Reading {path}")
            settings.update(released.read_settings(path))
        halo = float(settings["MACRO_HALO"])
        lefs = list(args.lef)
        if args.lef_dir:
            lefs += [f"{args.lef_dir}/{master}.lef" for master in
                     sorted({master for _, members in released.MACRO_ROWS.values() for _, master in members})]
        print(f"Reading {len(lefs)} LEF files")
        masters = released.read_lef(lefs)
        technology = released.read_lef_vias(lefs)
        print(f"Reading {args.def_file}")
        design = released.read_def(args.def_file, technology if technology[0] else None)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(sorted(unknown))}")
        site_height = released.masters_site_height(design, masters)
        design["core"] = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
                          max(row[1] + row[3] * row[4] for row in design["rows"]),
                          max(row[2] for row in design["rows"]) + site_height]
        clusters = clusters_of(design)
        if not clusters:
            raise InputError("no spare cells found")

        check_mix(design, masters, clusters, int(settings["SPARE_CLUSTERS"]), report)
        check_connections(design, masters, clusters, args.before_tree, report)
        check_share(design, masters, clusters, report)
        check_spacing(design, masters, clusters, halo, report)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"{PROGRAM}: ERROR {error}")
        return 2

    if report.failures:
        print(f"{PROGRAM}: {report.failures} targets missed")
        return 1
    print(f"{PROGRAM}: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
