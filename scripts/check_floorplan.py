#!/usr/bin/env python3

import argparse
import bisect
import glob
import os
import re
import sys
from collections import defaultdict

SIGNAL_TOP_LAYER = 7
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
TAP_DISTANCE_UM = 30.0
MACRO_EDGE_GAP_UM = 14.0
# Macros snap to the M4 tracks, so flush means within one M4 pitch.
FLUSH_UM = 0.048
BANK_CHANNEL_MIN_UM = 35.0
SLVT_SHARE_MAX_PCT = 35.0
UNSCANNED_MODULES = {"rrp_sync", "rrp_reset_sync", "rrp_occ", "rrp_test_clock_mux", "rrp_clock_mux"}
DOMAIN_CLOCKS = {"core": "core_clk", "dfi": "dfi_clk", "apb": "apb_clk"}
# Pins of clock cells that carry no clock.
NON_CLOCK_PINS = {"ENA", "SE", "D", "SI"}


class Results:
    def __init__(self):
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LEF

def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


# DEF

def points_of(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "vias": {}, "blockages": [], "rows": [],
              "special_shapes": [], "net_shapes": [], "die": None, "dbu": 1000}
    with open(path) as handle:
        text = handle.read()

    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, orient, count, _, step = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step), orient))

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layers = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            layers.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", entry)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            width = int(cols) * int(cut_x) + (int(cols) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                half_x = width // 2 + ex
                half_y = height // 2 + ey
                layers.setdefault(layer, []).append((-half_x, -half_y, half_x, half_y))
        design["vias"][name] = layers

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient, status)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][name.group(1)] = {
            "net": name.group(2),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            kind = match.group(2) or "PLACEMENT"
            design["blockages"].append((kind, tuple(int(value) for value in match.groups()[2:])))

    for keyword, target in (("SPECIALNETS", "special_shapes"), ("NETS", "net_shapes")):
        section = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
        if not section:
            continue
        for entry in section.group(1).split(";"):
            header = re.search(r"-\s+(\S+)", entry)
            if not header:
                continue
            net = header.group(1)
            if keyword == "NETS":
                routed_at = entry.find("+ ROUTED")
                connections = entry if routed_at < 0 else entry[:routed_at]
                design["nets"][net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                design[target].append((net, segment))
    return design


def segment_shapes(design, segment):
    """Rectangles (layer, box) of one routed DEF segment, its via included."""
    words = segment.split()
    if not words:
        return []
    layer = words[0]
    width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
    shapes = []
    points = []
    x = y = 0
    for px, py in points_of(segment):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    tail = segment.rsplit(")", 1)[-1].split()
    if points and tail and tail[0] in design["vias"]:
        x, y = points[-1]
        for via_layer, boxes in design["vias"][tail[0]].items():
            for box in boxes:
                shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
    return shapes


def component_box(cells, dbu, master, x, y, orient):
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


# RTL

def unscanned_pattern(rtl_dir, top):
    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?"
    children = {}
    for path in glob.glob(os.path.join(rtl_dir, "*.sv")):
        module = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        children[module] = re.findall(r"\b(rrp_\w+)\s*" + parameters + r"\s*(\w+)\s*\(", text)
    paths = []
    pending = [(top, [])]
    while pending:
        module, path = pending.pop()
        for child, instance in children.get(module, []):
            if child not in children:
                continue
            if child in UNSCANNED_MODULES:
                paths.append(path + [instance])
            else:
                pending.append((child, path + [instance]))
    alternatives = [r"[./](?:[^./]+[./])*".join(re.escape(part) for part in path) for path in paths]
    return re.compile(r"(?:^|[./])(?:" + "|".join(alternatives) + r")[./]")


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="rrp")
    parser.add_argument("--utilization", type=float, required=True, help="floorplan target, percent")
    parser.add_argument("--growth", type=float, default=10.0, help="allowed rise from scan, taps and repair, points")
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--max-density", type=float, default=65.0, help="cell density per region, percent")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", name + ".lef")
             for name in ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64")]
    cells = read_lef_cells(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    results = Results()

    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + round(0.27 * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

    boxes = {}
    macros = {}
    unplaced = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if master not in cells:
            results.check("lef", False, f"{name} has master {master} with no LEF")
            continue
        if x is None:
            unplaced.append(name)
            continue
        boxes[name] = component_box(cells, dbu, master, x, y, orient)
        if cells[master]["class"].startswith("BLOCK"):
            macros[name] = (master, orient, boxes[name])
    results.check("placed", not unplaced, f"{len(unplaced)} unplaced components" +
                  (f", such as {unplaced[0]}" if unplaced else ""))

    # UTILIZATION AND OUTLINE
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if name not in boxes:
            continue
        area = cells[master]["size"][0] * cells[master]["size"][1]
        if cells[master]["class"].startswith("BLOCK"):
            macro_area += area
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"figure die_um {die_width:.3f} x {die_height:.3f}")
    print(f"figure core_area_um2 {core_area:.1f}")
    print(f"figure cell_area_um2 {cell_area:.1f} (taps included)")
    print(f"figure macro_area_um2 {macro_area:.1f}")
    print(f"figure utilization_pct {utilization:.2f}")
    results.check("utilization", args.utilization - 1 <= utilization <= args.utilization + args.growth,
                  f"{utilization:.2f}% against {args.utilization:g}% at the floorplan plus at most {args.growth:g} points")
    aspect = die_width / die_height
    results.check("outline", abs(aspect - args.aspect) <= 0.05 * args.aspect,
                  f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f} against {args.aspect:g}")

    logic = [master for master, *_rest in design["components"].values()
             if master in cells and cells[master]["class"] == "CORE"]
    slvt = 100 * sum(master.endswith("_SL") for master in logic) / max(1, len(logic))
    results.check("slvt_share", slvt <= SLVT_SHARE_MAX_PCT,
                  f"{slvt:.1f}% of {len(logic)} cells are SLVT, at most {SLVT_SHARE_MAX_PCT:g}%")

    # KEEP-OUT
    keepout = (die[2] - round(args.keepout * dbu), die[1], die[2], die[1] + round(args.keepout * dbu))
    inside = [name for name, box in boxes.items() if overlaps(box, keepout)]
    results.check("keepout_cells", not inside, f"{len(inside)} instances inside the keep-out" +
                  (f", such as {inside[0]}" if inside else ""))
    wires = []
    for net, segment in design["special_shapes"] + design["net_shapes"]:
        for layer, box in segment_shapes(design, segment):
            if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
                wires.append(f"{net} on {layer}")
    for name, pin in design["pins"].items():
        if pin["location"] and pin["layer"] in KEEPOUT_LAYERS:
            x, y = pin["location"]
            if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
                wires.append(f"pin {name} on {pin['layer']}")
    results.check("keepout_wires", not wires, f"{len(wires)} M1-M4 shapes inside the keep-out" +
                  (f", such as {wires[0]}" if wires else ""))
    covered = {kind for kind, box in design["blockages"]
               if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    missing = ({"PLACEMENT"} | KEEPOUT_LAYERS) - covered
    results.check("keepout_blockages", not missing,
                  "placement and M1-M4 blockages cover the keep-out" if not missing
                  else f"no blockage for {', '.join(sorted(missing))}")

    # PINS
    def side_of(location):
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def pin_rule(name):
        if re.match(r"dfi_rd0_", name):
            return "south", lambda x, y: x < die[2] / 2
        if re.match(r"dfi_rd1_", name):
            return "south", lambda x, y: die[2] / 2 < x < keepout[0]
        if name in ("dfi_clk", "dfi_rst_n"):
            return "south", lambda x, y: keepout[0] - 20 * dbu <= x <= keepout[0]
        if name.startswith("sch_"):
            return "west", None
        if name.startswith("ret_"):
            return "north", None
        if name in ("core_clk", "core_rst_n"):
            return "north", lambda x, y: abs(x - die[2] / 2) <= 10 * dbu
        if re.match(r"(apb_|scan_|test_mode)", name):
            return "east", None
        return None, None

    wrong = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        side, where = pin_rule(re.sub(r"\[\d+\]$", "", name))
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
        elif side is None:
            wrong.append(f"{name} belongs to no interface")
        elif side_of(pin["location"]) != side or (where and not where(*pin["location"])):
            wrong.append(f"{name} at {pin['location'][0] / dbu:.1f}, {pin['location'][1] / dbu:.1f}")
    results.check("pins", not wrong, f"{len(design['pins'])} pins, {len(wrong)} off their side" +
                  (f", such as {wrong[0]}" if wrong else ""))

    # MACROS
    def channel_of(name):
        match = re.search(r"g_channel\\?\[(\d+)\\?\]", name)
        return int(match.group(1)) if match else None

    wrong = [f"{name} {orient}" for name, (master, orient, box) in macros.items() if orient not in ("N", "FN")]
    results.check("macro_orientation", not wrong, f"{len(macros)} macros, {len(wrong)} neither R0 nor MY" +
                  (f", such as {wrong[0]}" if wrong else ""))

    edge_gap = MACRO_EDGE_GAP_UM * dbu
    flush = FLUSH_UM * dbu

    def is_flush(a, b):
        return abs(a - b) <= flush

    wrong = []
    for name, (master, orient, box) in macros.items():
        gaps = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if any(gap < 0 or flush < gap < edge_gap for gap in gaps):
            wrong.append(name)
    results.check("macro_edges", not wrong, "every macro flush with the core edge or at least 14 um from it"
                  if not wrong else f"{len(wrong)} macros too near the core edge, such as {wrong[0]}")

    wrong = []
    for channel in (0, 1):
        banks = [(box, orient) for name, (master, orient, box) in macros.items()
                 if master == "fakeram7_64x256" and channel_of(name) == channel]
        columns = defaultdict(list)
        for box, orient in banks:
            columns[box[0]].append((box, orient))
        if len(banks) != 4 or len(columns) != 2:
            wrong.append(f"channel {channel} banks are not two columns of two")
            continue
        west, east = (columns[x] for x in sorted(columns))
        if {orient for _, orient in west} != {"FN"} or {orient for _, orient in east} != {"N"}:
            wrong.append(f"channel {channel} columns are not MY (west) and R0 (east)")
        if not is_flush(max(box[3] for box, _ in banks), core[3]):
            wrong.append(f"channel {channel} banks not flush with the north edge")
        gap = min(box[0] for box, _ in east) - max(box[2] for box, _ in west)
        if gap < BANK_CHANNEL_MIN_UM * dbu:
            wrong.append(f"channel {channel} logic between the columns is {gap / dbu:.1f} um")
        if channel == 0 and not is_flush(min(box[0] for box, _ in west), core[0]):
            wrong.append("channel 0 banks not flush with the west edge")
        if channel == 1 and not is_flush(max(box[2] for box, _ in east), core[2]):
            wrong.append("channel 1 banks not flush with the east edge")
        for master in ("fakeram7_256x32", "fakeram_256x64"):
            for name, (other, orient, box) in macros.items():
                if other == master and channel_of(name) == channel and orient != ("FN", "N")[channel]:
                    wrong.append(f"{name} is {orient}")
        fifos = [box for name, (master, orient, box) in macros.items()
                 if master == "fakeregfile_64x64" and channel_of(name) == channel]
        if len(fifos) != 5 or not all(is_flush(box[1], core[1]) for box in fifos):
            wrong.append(f"channel {channel} FIFOs are not five flush with the south edge")
        elif (max(box[2] for box in fifos) <= die[2] / 2) != (channel == 0):
            wrong.append(f"channel {channel} FIFOs on the wrong half")
    results.check("macro_plan", not wrong, "banks, tag, command and FIFO memories as planned"
                  if not wrong else "; ".join(wrong))

    # CELL DENSITY PER REGION
    bank_bottom = min(box[1] for master, orient, box in macros.values() if master == "fakeram7_64x256")
    fifo_top = max(box[3] for master, orient, box in macros.values() if master == "fakeregfile_64x64")
    west_edge = max(box[2] for name, (master, orient, box) in macros.items()
                    if master == "fakeram7_64x256" and channel_of(name) == 0)
    east_edge = min(box[0] for name, (master, orient, box) in macros.items()
                    if master == "fakeram7_64x256" and channel_of(name) == 1)
    regions = {
        "south": (core[0], core[1], core[2], fifo_top),
        "middle": (core[0], fifo_top, core[2], bank_bottom),
        "north_west": (core[0], bank_bottom, west_edge, core[3]),
        "north_centre": (west_edge, bank_bottom, east_edge, core[3]),
        "north_east": (east_edge, bank_bottom, core[2], core[3]),
    }

    def intersection(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return max(0, width) * max(0, height)

    crowded = []
    for region, box in regions.items():
        free = intersection(box, box) - sum(intersection(box, macro[2]) for macro in macros.values())
        free -= intersection(box, keepout)
        used = 0
        for name, cell_box in boxes.items():
            master = design["components"][name][0]
            if name in macros or re.match(r"(FILLER|DECAP)", master):
                continue
            centre = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                used += (cell_box[2] - cell_box[0]) * (cell_box[3] - cell_box[1])
        density = 100 * used / free if free > 0 else 0
        print(f"figure density_{region}_pct {density:.1f} ({used / dbu ** 2:.0f} of {free / dbu ** 2:.0f} um2)")
        if density > args.max_density:
            crowded.append(f"{region} {density:.1f}%")
    results.check("density", not crowded, f"every region at most {args.max_density:g}% cells"
                  if not crowded else "over the limit: " + ", ".join(crowded))

    # TAPS
    taps_by_row = defaultdict(list)
    for name, (master, x, y, orient, status) in design["components"].items():
        if x is not None and cells.get(master, {}).get("class") == "CORE WELLTAP":
            taps_by_row[y].append(x + round(cells[master]["size"][0] * dbu / 2))
    for row in taps_by_row.values():
        row.sort()
    row_pitch = round(0.27 * dbu)
    limit = TAP_DISTANCE_UM * dbu

    def nearest(row_y, x):
        row = taps_by_row.get(row_y, [])
        at = bisect.bisect_left(row, x)
        candidates = row[max(0, at - 1):at + 1]
        return min((abs(x - tap) for tap in candidates), default=float("inf"))

    far = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if x is None or cells[master]["class"] != "CORE" or name in macros:
            continue
        centre = x + round(cells[master]["size"][0] * dbu / 2)
        same = nearest(y, centre)
        above = min(same, nearest(y + row_pitch, centre))
        below = min(same, nearest(y - row_pitch, centre))
        if max(above, below) > limit:
            far.append(name)
    results.check("taps", not far, f"every cell within {TAP_DISTANCE_UM:g} um of a tap along both wells"
                  if not far else f"{len(far)} cells beyond, such as {far[0]}")

    # ROUTING LAYERS
    high = []
    for net, segment in design["net_shapes"]:
        for layer, box in segment_shapes(design, segment):
            number = layer_number(layer)
            if number and number > SIGNAL_TOP_LAYER:
                high.append(f"{net} on {layer}")
    for name, pin in design["pins"].items():
        number = layer_number(pin["layer"] or "")
        if pin["net"] not in ("VDD", "VSS") and number and number > SIGNAL_TOP_LAYER:
            high.append(f"pin {name} on {pin['layer']}")
    results.check("routing_layers", not high, "no signal wire or pin above M7"
                  if not high else f"{len(high)} above M7, such as {high[0]}")

    # SCAN CHAINS
    chains = []
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            else:
                chains[-1]["flops"].append(words[0])

    results.check("chain_count", len(chains) == args.chain_count and
                  sorted(chain["index"] for chain in chains) == list(range(args.chain_count)),
                  f"{len(chains)} chains against {args.chain_count}")

    pins_on = defaultdict(set)
    driver_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_on[net].add((inst, pin))
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = (inst, pin)
            elif inst in design["components"]:
                master = design["components"][inst][0]
                if cells[master]["pins"].get(pin) == "OUTPUT":
                    driver_of[net] = (inst, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    clock_ports = {}

    def ports_behind(net, depth=0):
        if net in clock_ports:
            return clock_ports[net]
        found = set()
        driver = driver_of.get(net)
        if driver and depth < 40:
            inst, pin = driver
            if inst == "PIN":
                found.add(pin)
            else:
                master = design["components"][inst][0]
                for input_pin, direction in cells[master]["pins"].items():
                    if direction == "INPUT" and input_pin not in NON_CLOCK_PINS and (inst, input_pin) in net_of:
                        found |= ports_behind(net_of[(inst, input_pin)], depth + 1)
        clock_ports[net] = found
        return found

    def reaches(net, sink, inverted=False, depth=0):
        # Repair may put buffers or inverter pairs on a link; the sink must see the link's own polarity.
        if sink in pins_on[net] and not inverted:
            return True
        for inst, pin in pins_on[net]:
            master = design["components"].get(inst, ("",))[0]
            if depth < 100 and re.match(r"(BUF|HB|INV)", master) and cells[master]["pins"].get(pin) == "INPUT":
                flips = inverted != master.startswith("INV")
                if (inst, "Y") in net_of and reaches(net_of[(inst, "Y")], sink, flips, depth + 1):
                    return True
        return False

    unscanned = unscanned_pattern(args.rtl, args.top)
    broken = []
    mixed = []
    synchronizers = []
    stitched = set()
    for chain in chains:
        flops = chain["flops"]
        stitched.update(flops)
        if len(flops) != chain["length"]:
            broken.append(f"chain {chain['index']} lists {len(flops)} flops for {chain['length']}")
        links = [(("PIN", chain["scan_in"]), (flops[0], "SI"))] if flops else []
        links += [((a, "QN"), (b, "SI")) for a, b in zip(flops, flops[1:])]
        links += [((flops[-1], "QN"), ("PIN", chain["scan_out"]))] if flops else []
        for source, sink in links:
            net = net_of.get(source)
            if net is None or not reaches(net, sink):
                broken.append(f"chain {chain['index']} {source[0]}/{source[1]} does not reach {sink[0]}/{sink[1]}")
                break
        for flop in flops:
            ports = ports_behind(net_of.get((flop, "CLK"), ""))
            if DOMAIN_CLOCKS.get(chain["domain"]) not in ports:
                mixed.append(f"{flop} in chain {chain['index']} ({chain['domain']}) is clocked from {sorted(ports)}")
                break
        for flop in flops:
            if unscanned.search(flop):
                synchronizers.append(f"{flop} in chain {chain['index']}")
    results.check("chain_links", not broken, "every chain is connected from scan_in through SI and QN to scan_out"
                  if not broken else f"{len(broken)} breaks, such as {broken[0]}")
    results.check("chain_domains", not mixed, "each chain is clocked from its own domain"
                  if not mixed else f"{len(mixed)} chains mix, such as {mixed[0]}")
    results.check("chain_synchronizers", not synchronizers,
                  "no synchronizer or clock controller flop in a chain, so none at an end"
                  if not synchronizers else f"{len(synchronizers)} found, such as {synchronizers[0]}")

    scan_flops = {name for name, (master, *_rest) in design["components"].items() if master.startswith("SDF")}
    left_out = scan_flops - stitched
    results.check("chain_coverage", not left_out and stitched <= scan_flops,
                  f"{len(scan_flops)} scan flops, {len(left_out)} in no chain" +
                  (f", such as {sorted(left_out)[0]}" if left_out else ""))

    lengths = defaultdict(list)
    for chain in chains:
        lengths[chain["domain"]].append(len(chain["flops"]))
    total = sum(sum(values) for values in lengths.values())
    unbalanced = []
    for domain, values in sorted(lengths.items()):
        spread = (max(values) - min(values)) / max(values)
        share = args.chain_count * sum(values) / total
        print(f"figure chains_{domain} {len(values)} chains of {min(values)} to {max(values)} flops"
              f" (proportional share {share:.2f})")
        if spread > 0.10:
            unbalanced.append(f"{domain} spread {100 * spread:.1f}%")

    # Shared by flop count: moving one chain from a domain to another must not shorten the longest chain.
    counts = {domain: len(values) for domain, values in lengths.items()}
    flops = {domain: sum(values) for domain, values in lengths.items()}

    def longest(allocation):
        return max(-(-flops[domain] // allocation[domain]) for domain in allocation)

    for source in counts:
        for target in counts:
            if source == target or counts[source] < 2:
                continue
            moved = dict(counts)
            moved[source] -= 1
            moved[target] += 1
            if longest(moved) < longest(counts):
                unbalanced.append(f"a chain moved from {source} to {target} shortens the longest chain")
    results.check("chain_balance", not unbalanced, "chains within 10% inside each domain, shared by flop count"
                  if not unbalanced else "; ".join(unbalanced))

    print(f"result {'FAIL' if results.failures else 'pass'}: {len(results.failures)} checks missed"
          + (f" ({', '.join(results.failures)})" if results.failures else ""))
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
