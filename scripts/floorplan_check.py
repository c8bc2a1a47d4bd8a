#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SITE = (0.054, 0.27)

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
SENSOR = "thermal_sensor"
SENSOR_SUPPLY = "VDDS"
SENSOR_STRAP_REACH = 60.0
SENSOR_CENTRE = (0.4, 0.5)
SENSOR_TOLERANCE = 0.5
SENSOR_HALO = 5.0
SENSOR_BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6"]
PIN_STRIP_MAX = 1.0
PARTITIONS = ["rdv_match", "rdv_release"]
TOP_LAYER = {"huesca_rdv": 7, "rdv_match": 6, "rdv_release": 6}
CHAINS = {"huesca_rdv": 8, "rdv_match": 1, "rdv_release": 2}
SRAM_PREFIXES = ("fakeram", "fakeregfile")

# Spare groups, named GROUP_KIND_N by the flow, with the mix of each
SPARE_GROUP = re.compile(r"(spare_g\d+)_(\w+?)_\d+$")
SPARE_MIX = {"inv": 2, "nand2": 2, "nor2": 2, "nand4": 1, "nor4": 2, "aoi22": 1, "oai22": 1, "ao22": 1, "flop": 1}
SPARE_REACH = 25.0
SPARE_SHARE = 0.01

# Port patterns with their edge and, at the top, the stretch of that edge
PIN_SIDES = {
    "huesca_rdv": [
        (r"clk|rst_n", "N", "centre"),
        (r"hq_hdr_.*", "N", "column"),
        (r"hq_desc_.*", "N", "release"),
        (r"wr_grant_.*|cr_.*", "S", "column"),
        (r"wr_desc_.*", "S", "release"),
        (r"scan_.*", "S", "west_end"),
        (r"ring_.*|ts_alarm", "W", None),
    ],
    "rdv_match": [
        (r"clk|rst_n|scan_.*|hdr_.*|grant_.*|post_done", "N", None),
        (r"note_.*|op_.*", "S", None),
    ],
    "rdv_release": [
        (r"desc_in_valid|desc_in_ready|desc_in_data", "N", None),
        (r"desc_out_.*", "S", None),
        (r"slot_.*|post_.*|cover_.*|retry_.*|eager_done_.*", "W", "north_band"),
        (r"n[01]_.*|op[0-3]_.*", "W", "south_band"),
    ],
}

misses = 0


def report(ok, item, detail):
    global misses
    print(f"{'ok  ' if ok else 'MISS'} {item}: {detail}")
    misses += not ok


# READING
def read_lef(path, macros):
    macro = pin = layer = None
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = macros[words[1]] = {"class": "", "size": (0.0, 0.0), "pins": {}, "layers": set()}
            pin = None
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro["pins"][words[1]] = {"direction": "", "use": "SIGNAL", "rects": []}
        elif key == "OBS":
            pin = None
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            layer = words[1]
            macro["layers"].add(layer)
        elif key == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, words[1:5])))


def read_def(path):
    text = open(path, errors="replace").read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    design = {"unit": unit, "components": {}, "pins": {}, "nets": [], "blockages": []}
    design["die"] = tuple(int(v) / unit for v in re.search(r"DIEAREA\s*" + point + r"\s*" + point, text).groups())
    parts = {m.group(1): m.group(0) for m in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b.*?^END \1", text, re.M | re.S)}
    for entry in parts.get("COMPONENTS", "").split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*" + point + r"\s*(\S+)", entry)
        if head:
            design["components"][head.group(1)] = {
                "master": head.group(2),
                "at": (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None,
                "orient": place.group(3) if place else "N"}
    for entry in parts.get("PINS", "").split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*" + point, entry)
        if head and "+ SPECIAL" not in entry:
            design["pins"][head.group(1)] = (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None
    for entry in parts.get("NETS", "").split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            body = entry.split("+", 1)
            links = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0][head.end():])
            # A patch (RECT) gives offsets from the point before it, not a point.
            routing = [(piece.split()[0], re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", re.sub(r"RECT\s*\([^)]*\)", "", piece)))
                       for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", body[1] if len(body) > 1 else "")[1:]]
            design["nets"].append({"name": head.group(1), "links": links, "routing": routing})
    design["special"] = {}
    for entry in parts.get("SPECIALNETS", "").split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        wires = []
        for layer, width, points in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)(?:\s*\+\s*SHAPE\s+\S+)?\s*((?:\(\s*[-\d*]+\s+[-\d*]+[^)]*\)\s*)+)", entry):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coords) == 2 and "*" not in coords[0]:
                x0, y0 = (int(v) / unit for v in coords[0])
                x1 = x0 if coords[1][0] == "*" else int(coords[1][0]) / unit
                y1 = y0 if coords[1][1] == "*" else int(coords[1][1]) / unit
                half = int(width) / unit / 2
                wires.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
        design["special"].setdefault(head.group(1), []).extend(wires)
    for entry in parts.get("BLOCKAGES", "").split(";")[1:]:
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        for rect in re.findall(r"RECT\s*" + point + r"\s*" + point, entry):
            design["blockages"].append((layer.group(1) if layer else "PLACEMENT", tuple(int(v) / unit for v in rect)))
    return design


def read_settings(design_name):
    path = os.path.join(ROOT, "flow", design_name, "setup.tcl")
    if not os.path.exists(path):
        return {}, path
    return {name: value.strip().strip("{}").strip() for name, value in re.findall(r"^set\s+(\w+)\s+(.+)$", open(path).read(), re.M)}, path


# GEOMETRY
def is_block(macros, design, name):
    return macros[design["components"][name]["master"]]["class"].startswith("BLOCK")


def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def orient_point(orient, size, point):
    (w, h), (x, y) = size, point
    return {"N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
            "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x)}[orient]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def nearest_edge(point, box):
    gaps = {"W": point[0] - box[0], "E": box[2] - point[0], "S": point[1] - box[1], "N": box[3] - point[1]}
    return min(gaps, key=gaps.get)


def content_area(design, macros):
    """Cells, taps included, and memories and sensor, but no filler; partitions count apart."""
    area = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        if component["master"] not in PARTITIONS and "SPACER" not in master["class"] and not component["master"].startswith(("FILLER", "DECAP")):
            area += master["size"][0] * master["size"][1]
    return area


def core_box(design, settings):
    rows, sites, margin_rows, margin_sites = (int(settings[key]) for key in ("core_rows", "core_sites", "core_margin_rows", "core_margin_sites"))
    x, y = design["die"][0] + margin_sites * SITE[0], design["die"][1] + margin_rows * SITE[1]
    return (x, y, x + sites * SITE[0], y + rows * SITE[1])


# CHECKS
def check_utilization(design, macros, core, parts):
    area = content_area(design, macros)
    for component in design["components"].values():
        if component["master"] in PARTITIONS:
            if component["master"] not in parts:
                report(False, "utilization", f"no placed DEF of {component['master']} (--part)")
                return
            area += parts[component["master"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{100 * share:.1f}% of the core ({area:.0f} of {core_area:.0f} um2), target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_channels(design, macros, boxes):
    partitions = sorted((boxes[n], n) for n, c in design["components"].items() if c["master"] in PARTITIONS)
    others = [b for n, b in boxes.items() if is_block(macros, design, n) and design["components"][n]["master"] not in PARTITIONS]
    cells = [b for n, b in boxes.items() if not is_block(macros, design, n)]
    for (left, west), (right, east) in zip(partitions, partitions[1:]):
        gap = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        if any(overlaps(gap, box) for box in others):
            report(True, f"channel {west}/{east}", f"{gap[2] - gap[0]:.2f} um, a column with macros")
            continue
        plain = not any(overlaps(gap, box) for box in cells)
        report(gap[2] - gap[0] <= CHANNEL_MAX and plain, f"channel {west}/{east}",
               f"{gap[2] - gap[0]:.2f} um (at most {CHANNEL_MAX:g}), {'plain' if plain else 'holds cells'}")


def check_sensor(design, macros, boxes):
    sensors = [n for n, c in design["components"].items() if c["master"] == SENSOR]
    if len(sensors) != 1:
        report(False, "sensor", f"{len(sensors)} instances of {SENSOR}")
        return
    name, die = sensors[0], design["die"]
    box = boxes[name]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    wanted = (die[0] + SENSOR_CENTRE[0] * (die[2] - die[0]), die[1] + SENSOR_CENTRE[1] * (die[3] - die[1]))
    report(max(abs(centre[0] - wanted[0]), abs(centre[1] - wanted[1])) <= SENSOR_TOLERANCE, "sensor place",
           f"centre ({centre[0]:.2f}, {centre[1]:.2f}), wanted ({wanted[0]:.2f}, {wanted[1]:.2f}) within {SENSOR_TOLERANCE:g} um")
    keepout = (box[0] - SENSOR_HALO, box[1] - SENSOR_HALO, box[2] + SENSOR_HALO, box[3] + SENSOR_HALO)
    inside = sorted(n for n, b in boxes.items() if n != name and overlaps(b, keepout))
    report(not inside, "sensor halo", f"{SENSOR_HALO:g} um around it holds {len(inside)} instances {inside[:3]}")

    # M4 and M5 may stay open along the north face, where the pins are.
    for layer in SENSOR_BLOCKED:
        rects = [b for l, b in design["blockages"] if l == layer]
        strip = PIN_STRIP_MAX if layer in ("M4", "M5") else 0.0
        holes = [(x, y) for x in frange(box[0], box[2]) for y in frange(box[1], box[3] - strip)
                 if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)]
        report(not holes, f"sensor blockage {layer}", f"{len(holes)} points of a 0.25 um raster open" + (f", first {holes[0]}" if holes else ""))

    # The quiet supply has straps of its own on M8 and M9 over the sensor,
    # and none of them runs over the logic's supply far from it.
    straps = [(layer, b) for layer, b in design["special"].get(SENSOR_SUPPLY, []) if layer in ("M8", "M9")]
    for layer in ("M8", "M9"):
        over = [b for l, b in straps if l == layer and overlaps(b, box)]
        report(bool(over), f"sensor supply {layer}", f"{len(over)} {SENSOR_SUPPLY} straps over the sensor")
    reach = (box[0] - SENSOR_STRAP_REACH, box[1] - SENSOR_STRAP_REACH, box[2] + SENSOR_STRAP_REACH, box[3] + SENSOR_STRAP_REACH)
    stray = [b for l, b in straps if not overlaps(b, reach)]
    report(not stray, f"sensor supply reach", f"{len(stray)} {SENSOR_SUPPLY} straps further than {SENSOR_STRAP_REACH:g} um from the sensor")


def frange(low, high, step=0.25):
    value = low + step / 2
    while value < high:
        yield round(value, 3)
        value += step


def check_pins(design, rules, spans):
    wrong = []
    for name, at in sorted(design["pins"].items()):
        rule = next((r for r in rules if re.fullmatch(r[0], name.split("[")[0])), None)
        if rule is None:
            continue
        if at is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = nearest_edge(at, design["die"])
        low, high = spans.get(rule[2], (float("-inf"), float("inf")))
        along = at[0] if edge in "NS" else at[1]
        if edge != rule[1] or not low - 0.5 <= along <= high + 0.5:
            wrong.append(f"{name} on edge {edge} at {along:.2f}, wanted {rule[1]} {rule[2] or ''}")
    report(not wrong, "pin sides", f"{len(wrong)} ports off their planned edge {wrong[:3]}")


def check_srams(design, macros, boxes):
    nets_of = {}
    for net in design["nets"]:
        for component, _ in net["links"]:
            nets_of.setdefault(component, []).append(net)
    for name, component in sorted(design["components"].items()):
        if not component["master"].startswith(SRAM_PREFIXES):
            continue
        master = macros[component["master"]]
        points = [((r[1] + r[3]) / 2, (r[2] + r[4]) / 2) for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
        x, y = orient_point(component["orient"], master["size"], (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        box = boxes[name]
        face = nearest_edge((box[0] + x, box[1] + y), box)

        # Clock nets and nets shared with another macro tell nothing of this one's side.
        logic = []
        for net in nets_of.get(name, []):
            others = [o for o, _ in net["links"] if o in boxes]
            if len(net["links"]) > 40 or any(o != name and is_block(macros, design, o) for o in others):
                continue
            logic += [boxes[o] for o in others if not is_block(macros, design, o)]
        if not logic:
            report(False, f"sram {name}", "no placed cell on its nets")
            continue
        cx = sum((b[0] + b[2]) / 2 for b in logic) / len(logic)
        cy = sum((b[1] + b[3]) / 2 for b in logic) / len(logic)
        facing = {"W": cx < box[0], "E": cx > box[2], "S": cy < box[1], "N": cy > box[3]}[face]
        report(facing, f"sram {name}", f"pins on its {face} face, its logic centred at ({cx:.1f}, {cy:.1f})")


def check_layers(design_name, design, macros, boxes, settings):
    limit = TOP_LAYER[design_name]
    span = settings.get("signal_layers", "")
    report(max(map(layer_number, span.split("-"))) == limit, "setting signal_layers", f"'{span}', top layer wanted M{limit}")
    partitions = [b for n, b in boxes.items() if design["components"][n]["master"] in PARTITIONS]
    if design_name not in PARTITIONS:
        for master in PARTITIONS:
            highest = max(map(layer_number, macros[master]["layers"]))
            report(highest <= TOP_LAYER[master], f"layers of {master}", f"its view reaches M{highest}")
    sensors = [b for n, b in boxes.items() if design["components"][n]["master"] == SENSOR]
    pieces = above = across = 0
    over_sensor = []
    for net in design["nets"]:
        for layer, segment in wire_segments(design, net):
            pieces += 1
            above += layer_number(layer) > limit
            horizontal = segment[1] == segment[3] and segment[0] != segment[2]
            if layer == "M7" and horizontal and any(overlaps(widen(segment), box) for box in partitions):
                across += 1
            if layer in SENSOR_BLOCKED:
                for box in sensors:
                    strip = PIN_STRIP_MAX if layer in ("M4", "M5") else 0.0
                    inner = (box[0] + 0.01, box[1] + 0.01, box[2] - 0.01, box[3] - strip - 0.01)
                    if overlaps(widen(segment), inner):
                        over_sensor.append(f"{net['name']} on {layer}")
    if not pieces:
        report(True, "signal wiring", "none yet, so the settings and views stand for it")
        return
    report(above == 0, "signal wiring", f"{above} of {pieces} pieces above M{limit}")
    report(across == 0, "M7 over partitions", f"{across} east-west M7 segments")
    if design_name not in PARTITIONS:
        report(not over_sensor, "wiring over the sensor", f"{len(over_sensor)} pieces on {'/'.join(SENSOR_BLOCKED)} {over_sensor[:3]}")


def wire_segments(design, net):
    """Each routed piece as a layer and a box; a via alone is a box of no size."""
    unit = design["unit"]
    for layer, points in net["routing"]:
        last = None
        for px, py in points:
            here = (last[0] if px == "*" else int(px) / unit, last[1] if py == "*" else int(py) / unit)
            if last is not None:
                yield layer, (min(here[0], last[0]), min(here[1], last[1]), max(here[0], last[0]), max(here[1], last[1]))
            last = here
        if len(points) == 1 and last is not None:
            yield layer, (last[0], last[1], last[0], last[1])


def widen(segment, half=0.01):
    return (segment[0] - half, segment[1] - half, segment[2] + half, segment[3] + half)


def check_spares(design, macros):
    """Every flop of the level's own logic has a complete spare group within reach, and the groups hold about 1% of the placed cells."""
    groups, flops, cells = {}, [], 0
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if component["at"] is None or master["class"].startswith("BLOCK") or "SPACER" in master["class"] \
                or "WELLTAP" in master["class"] or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x0, y0, x1, y1 = footprint(component, macros)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        match = SPARE_GROUP.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((match.group(2), centre))
            continue
        cells += 1
        if component["master"].startswith(("DFF", "SDF")):
            flops.append((name, centre))
    incomplete = []
    places = {}
    for group, members in sorted(groups.items()):
        kinds = {}
        for kind, _ in members:
            kinds[kind] = kinds.get(kind, 0) + 1
        if any(kinds.get(kind, 0) < count for kind, count in SPARE_MIX.items()):
            incomplete.append(group)
        points = [centre for _, centre in members]
        places[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    report(bool(groups) and not incomplete, "spare groups",
           f"{len(groups)} groups, {len(incomplete)} without the full mix {incomplete[:3]}")
    spares = sum(sum(SPARE_MIX.values()) for group in groups if group not in incomplete)
    share = spares / cells if cells else 0.0
    report(share >= SPARE_SHARE * 0.9, "spare share", f"{spares} spare cells, {100 * share:.2f}% of {cells} placed cells")
    if not flops or not places:
        report(False, "spare reach", f"{len(flops)} flops, {len(places)} groups")
        return
    worst, worst_flop = 0.0, None
    far = 0
    for name, (x, y) in flops:
        distance = min(((x - gx) ** 2 + (y - gy) ** 2) ** 0.5 for gx, gy in places.values())
        far += distance > SPARE_REACH
        if distance > worst:
            worst, worst_flop = distance, name
    report(far == 0, "spare reach",
           f"{far} of {len(flops)} flops farther than {SPARE_REACH:.0f} um from a group, largest {worst:.1f} um ({worst_flop})")


def check_chains(design_name, design, macros):
    """Each chain is traced from its scan_in port to a scan_out port, through buffers and partitions."""
    net_of, sinks = {}, {}
    for net in design["nets"]:
        for component, pin in net["links"]:
            net_of[(component, pin)] = net["name"]
            if component == "PIN":
                inward = not pin.startswith("scan_out")
            else:
                inward = macros[design["components"][component]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if not inward:
                sinks.setdefault(net["name"], []).append((component, pin))

    def output_of(component):
        pins = macros[design["components"][component]["master"]]["pins"]
        return next(p for p, d in pins.items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL")

    def next_hop(net):
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for component, pin in sinks.get(current, []):
                if pin == "SI" or pin.startswith(("scan_in", "scan_out")):
                    return component, pin
            for component, pin in sinks.get(current, []):
                if component != "PIN" and re.match(r"(CK)?(BUF|INV|HB)", design["components"][component]["master"]):
                    queue.append(net_of.get((component, output_of(component))))
        return None, None

    complete, broken = 0, []
    for start in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        net = net_of.get(("PIN", start))
        for _ in range(len(design["components"]) + 1):
            component, pin = next_hop(net)
            if component is None or component == "PIN":
                complete += component == "PIN"
                if component is None:
                    broken.append(f"{start} stops at {net}")
                break
            net = net_of.get((component, pin.replace("scan_in", "scan_out") if pin.startswith("scan_in") else output_of(component)))
    wanted = CHAINS[design_name]
    report(complete == wanted, "scan chains", f"{complete} traced from scan_in to scan_out, wanted {wanted} {broken[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("design", choices=sorted(CHAINS))
    parser.add_argument("def_file")
    parser.add_argument("--part", action="append", default=[], metavar="MASTER=DEF", help="a partition's placed DEF, for its content")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF")
    args = parser.parse_args()

    macros = {}
    views = glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + [os.path.join(ROOT, "views", SENSOR, SENSOR + ".lef")]
    views += [os.path.join(ROOT, "build", p, "views", p + ".lef") for p in PARTITIONS if p != args.design]
    for path in sorted(views) + args.lef:
        if os.path.exists(path):
            read_lef(path, macros)
    design = read_def(args.def_file)
    settings, settings_path = read_settings(args.design)
    report(bool(settings), "settings", settings_path)
    unknown = sorted({c["master"] for c in design["components"].values()} - macros.keys())
    report(not unknown, "views", f"no LEF for {unknown[:5]}" if unknown else "a LEF for every master")
    if unknown or not settings:
        return 1
    unplaced = [n for n, c in design["components"].items() if c["at"] is None]
    report(not unplaced, "placement", f"{len(unplaced)} instances unplaced")
    boxes = {n: footprint(c, macros) for n, c in design["components"].items() if c["at"]}
    core = core_box(design, settings)

    if args.design in PARTITIONS:
        share = content_area(design, macros) / ((core[2] - core[0]) * (core[3] - core[1]))
        report(True, "density", f"{100 * share:.1f}% of the partition's core")
        spans = {}
        if "band_height" in settings:
            band, die = float(settings["band_height"]), design["die"]
            spans = {"north_band": (die[3] - band, die[3]), "south_band": (die[1], die[1] + band)}
        check_pins(design, PIN_SIDES[args.design], spans)
    else:
        parts = {}
        for item in args.part:
            master, path = item.split("=", 1)
            parts[master] = content_area(read_def(path), macros)
        check_utilization(design, macros, core, parts)
        check_channels(design, macros, boxes)
        check_sensor(design, macros, boxes)
        matches = sorted(b for n, b in boxes.items() if design["components"][n]["master"] == "rdv_match")
        release = [b for n, b in boxes.items() if design["components"][n]["master"] == "rdv_release"]
        if len(matches) == 4 and len(release) == 1:
            middle = (design["die"][0] + design["die"][2]) / 2
            spans = {"column": (matches[1][2], matches[2][0]), "release": (release[0][0], release[0][2]),
                     "centre": (middle - 5.0, middle + 5.0), "west_end": (design["die"][0], matches[1][0])}
            check_pins(design, PIN_SIDES[args.design], spans)
        else:
            report(False, "pin sides", "four rdv_match and one rdv_release are needed to find the spans")
    check_srams(design, macros, boxes)
    check_layers(args.design, design, macros, boxes, settings)
    check_spares(design, macros)
    check_chains(args.design, design, macros)

    print(f"floorplan check: {misses} miss(es)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
