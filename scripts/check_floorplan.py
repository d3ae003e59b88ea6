#!/usr/bin/env python3

import argparse
import bisect
import glob
import os
import re
import sys
import traceback
from collections import defaultdict

SIGNAL_TOP_LAYER = 7
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
TAP_DISTANCE_UM = 30.0
MACRO_EDGE_GAP_UM = 14.0
# Macros snap to the M4 tracks, so flush means within one M4 pitch.
FLUSH_UM = 0.048
SLVT_SHARE_MAX_PCT = 35.0
UTILIZATION_TOLERANCE_PT = 1.0
ROW_HEIGHT_UM = 0.27
# M4 (horizontal) and M5 (vertical) tracks share this pitch and offset.
TRACK_PITCH_UM = 0.048
TRACK_OFFSET_UM = 0.012
KIT_MEMORIES = ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64")
UNSCANNED_MODULES = {"rrp_sync", "rrp_sync_word", "rrp_reset_sync", "rrp_occ", "rrp_test_clock_mux", "rrp_clock_mux"}
DOMAIN_CLOCKS = {
    "rrp": {"core": "core_clk", "dfi": "dfi_clk", "apb": "apb_clk"},
    "rrp_reorder": {"core": "clk"},
}
# Pins of clock cells that carry no clock.
NON_CLOCK_PINS = {"ENA", "SE", "D", "SI"}

# TOP LEVEL
PARTITION_MASTER = "rrp_reorder"
FIFO = "fakeregfile_64x64"
CENTRE_PIN_REACH_UM = 10.0
FIFOS_PER_CHANNEL = 5
FIFO_ROW_TOLERANCE_UM = 2.0
# Stand-in bumps as in flow/setup.tcl (bump_sites).
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
PAD_HALF_UM = 8.0

# REORDER PARTITION
BANK = "fakeram7_64x256"
TAG_MEMORY = "fakeram7_256x32"
COMMAND_MEMORY = "fakeram_256x64"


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


def such_as(items):
    return f", such as {items[0]}" if items else ""


def bus_of(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF

def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        complete = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["END", "LIBRARY"]:
                    complete = True
                elif words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "shapes": {}, "lef": path}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                    cells[name]["shapes"][pin] = []
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?", line)[-4:]]
                    cells[name]["shapes"][pin].append((layer, tuple(numbers)))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
        if not complete:
            raise ValueError(f"{path} has no END LIBRARY, so it is cut short")
    return cells


# DEF

def points_of(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "vias": {}, "blockages": [], "rows": [],
              "special_shapes": [], "net_shapes": [], "die": None, "dbu": 1000}
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise ValueError(f"{path} has no END DESIGN, so it is cut short")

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
            kind = match.group(2) or ("PARTIAL" if "+ PARTIAL" in entry else "PLACEMENT")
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


def pin_centre(cells, dbu, component, pin):
    """Centre (layer, x, y) of a macro pin's first shape as placed, or None when rotated or shapeless."""
    master, x, y, orient, _status = component
    shapes = cells[master]["shapes"].get(pin)
    if not shapes or x is None:
        return None
    layer, (x1, y1, x2, y2) = shapes[0]
    width, height = (round(value * dbu) for value in cells[master]["size"])
    along = round((x1 + x2) / 2 * dbu)
    up = round((y1 + y2) / 2 * dbu)
    flips = {"N": (along, up), "FN": (width - along, up), "S": (width - along, height - up), "FS": (along, height - up)}
    if orient not in flips:
        return None
    return layer, x + flips[orient][0], y + flips[orient][1]


# NETLIST

class Connectivity:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.pins_on = defaultdict(set)
        self.driver_of = {}
        self.net_of = {}
        self.clock_ports = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pins_on[net].add((inst, pin))
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver_of[net] = (inst, pin)
                elif inst in design["components"]:
                    master = design["components"][inst][0]
                    if cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                        self.driver_of[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"].get(inst, ("",))[0]

    def ports_behind(self, net, depth=0):
        if net in self.clock_ports:
            return self.clock_ports[net]
        found = set()
        driver = self.driver_of.get(net)
        if driver and depth < 40:
            inst, pin = driver
            if inst == "PIN":
                found.add(pin)
            else:
                master = self.master(inst)
                for input_pin, direction in self.cells[master]["pins"].items():
                    if direction == "INPUT" and input_pin not in NON_CLOCK_PINS and (inst, input_pin) in self.net_of:
                        found |= self.ports_behind(self.net_of[(inst, input_pin)], depth + 1)
        self.clock_ports[net] = found
        return found

    def reaches(self, net, sink, inverted=False, depth=0):
        # Repair may put buffers or inverter pairs on a link; the sink must see the link's own polarity.
        if sink in self.pins_on[net] and not inverted:
            return True
        for inst, pin in self.pins_on[net]:
            master = self.master(inst)
            if depth < 100 and re.match(r"(BUF|HB|INV|CKINV)", master) and self.cells[master]["pins"].get(pin) == "INPUT":
                flips = inverted != bool(re.match(r"(INV|CKINV)", master))
                if (inst, "Y") in self.net_of and self.reaches(self.net_of[(inst, "Y")], sink, flips, depth + 1):
                    return True
        return False

    def source(self, net):
        """First driver of a net that is no buffer, and whether the buffers between invert."""
        inverted = False
        for _ in range(100):
            driver = self.driver_of.get(net)
            if driver is None or driver[0] == "PIN" or not re.match(r"(BUF|HB|INV|CKINV)", self.master(driver[0])):
                return driver, inverted
            inverted = inverted != bool(re.match(r"(INV|CKINV)", self.master(driver[0])))
            net = self.net_of.get((driver[0], "A"))
        return None, inverted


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
    # An empty alternation would still match names holding two separators in a row.
    if not paths:
        return re.compile(r"(?!)")
    alternatives = [r"[./](?:[^./]+[./])*".join(re.escape(part) for part in path) for path in paths]
    return re.compile(r"(?:^|[./])(?:" + "|".join(alternatives) + r")[./]")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith(("#", "mode ")) or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and len(words) >= 6 and words[1].isdigit() and words[3].isdigit():
                chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            elif chains and line.startswith("  ") and len(words) == 1:
                chains[-1]["flops"].append(words[0])
            else:
                raise ValueError(f"{path}:{number}: unknown line in the chain description: {line.strip()}")
    return chains


def split_level(name):
    """Instance and flop of a partition flop named INSTANCE/FLOP, or (None, name) at the top."""
    instance, separator, flop = name.partition("/")
    return (instance, flop) if separator else (None, name)


# REGIONS

def read_regions(path, die, dbu):
    regions = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] != "region" or len(words) != 6:
                    raise ValueError
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[2:])
            except ValueError:
                raise ValueError(f"{path}:{number}: expected 'region NAME XMIN YMIN XMAX YMAX': {line.strip()}")
            if not (die[0] <= x1 < x2 <= die[2] and die[1] <= y1 < y2 <= die[3]):
                raise ValueError(f"{path}:{number}: region {words[1]} is empty or leaves the die: {line.strip()}")
            regions[words[1]].append((x1, y1, x2, y2))
    if not regions:
        raise ValueError(f"{path} names no region")
    return regions


def free_area(boxes, obstacles):
    """Area of the union of boxes less the union of obstacles, on a grid of their edges."""
    xs = sorted({value for box in boxes + obstacles for value in (box[0], box[2])})
    ys = sorted({value for box in boxes + obstacles for value in (box[1], box[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2

            def inside(box):
                return box[0] <= x < box[2] and box[1] <= y < box[3]

            if any(inside(box) for box in boxes) and not any(inside(box) for box in obstacles):
                area += (x2 - x1) * (y2 - y1)
    return area


# INPUTS

def missing_inputs(args):
    missing = []
    files = [args.def_file, args.chains] + args.macro_lef
    for optional in (args.floorplan_def, args.partition_chains, args.partition_def, args.partition_floorplan_def,
                     args.regions):
        if optional:
            files.append(optional)
    if not args.floorplan_def:
        missing.append("--floorplan-def (the floorplan stage's layout, for the starting utilization)")
    files += [os.path.join(args.platform, "lef", name + ".lef") for name in KIT_MEMORIES]
    files.append(os.path.join(args.rtl, args.top + ".sv"))
    for path in files:
        if not (os.path.isfile(path) and os.access(path, os.R_OK)):
            missing.append(path)
    if not glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")):
        missing.append(f"cell LEFs in {args.platform}/lef")
    if args.top == "rrp":
        if not args.macro_lef:
            missing.append("--macro-lef (the partition's abstract)")
        if not args.partition_def:
            missing.append("--partition-def")
        if not args.partition_chains:
            missing.append("--partition-chains (the partition's chain list)")
        if not args.partition_floorplan_def:
            missing.append("--partition-floorplan-def (the partition's floorplan stage, for its content)")
        if not args.regions:
            missing.append("--regions (the floorplan's density regions)")
        if args.keepout <= 0:
            missing.append("--keepout (the top holds the PHY monitor keep-out)")
    return missing


# CHECKS


def content_area(design, cells):
    """Cells and memories of a layout, placed or not, fill and decap cells aside; a partition counts by its size."""
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master, *_rest in design["components"].values():
        if master not in cells:
            unknown.add(master)
        elif cells[master]["class"].startswith("BLOCK"):
            macro_area += cells[master]["size"][0] * cells[master]["size"][1]
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += cells[master]["size"][0] * cells[master]["size"][1]
    if unknown:
        raise ValueError(f"{len(unknown)} masters with no LEF, such as {sorted(unknown)[0]}")
    return cell_area, macro_area


def core_of(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("the layout has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(ROW_HEIGHT_UM * design["dbu"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", help="floorplan stage's layout, after the scan swap and before buffering")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="rrp", choices=sorted(DOMAIN_CLOCKS))
    parser.add_argument("--utilization", type=float, required=True, help="target at the floorplan, percent")
    parser.add_argument("--aspect", type=float, help="die width over height, checked when no --size is given")
    parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size, um")
    parser.add_argument("--keepout", type=float, default=0.0, help="south-east keep-out side, um (0 for none)")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--regions", help="density regions of the floorplan, lines 'region NAME XMIN YMIN XMAX YMAX' in um")
    parser.add_argument("--region-density", type=float, default=65.0, help="cell density limit per region, percent")
    parser.add_argument("--macro-lef", action="append", default=[], help="abstract of a hardened partition")
    parser.add_argument("--partition-chains", help="chain list of the partition placed at the top")
    parser.add_argument("--partition-def", help="placed layout of the partition, for the chains inside it")
    parser.add_argument("--partition-floorplan-def", help="floorplan stage of the partition, whose content counts at the top")
    parser.add_argument("--bank-channel", type=float, default=30.0, help="least gap between bank columns, um")
    parser.add_argument("--pending", help="pending file whose LEVEL-floorplan-CHECK rows excuse a miss")
    parser.add_argument("--edge-gap", type=float, default=MACRO_EDGE_GAP_UM,
                        help="least gap between a macro and the core edge unless flush, um")
    parser.add_argument("--centre-opening", type=float, default=30.0, help="least gap between partitions, um")
    parser.add_argument("--north-strip-rows", type=int, default=0,
                        help="rows of port buffers between the core's north edge and the partitions")
    args = parser.parse_args()
    if args.aspect is None and args.size is None:
        parser.error("give --aspect or --size")

    results = Results()
    missing = missing_inputs(args)
    results.check("inputs", not missing, "every input present" if not missing
                  else f"{len(missing)} missing or unreadable: " + ", ".join(missing))
    if not missing:
        try:
            check_design(args, results)
        except Exception as error:
            traceback.print_exc()
            results.check("completed", False, f"the check stopped at {type(error).__name__}: {error}")

    # A miss listed in the pending file under LEVEL-floorplan-CHECK is reported and does not fail.
    listed = set()
    if args.pending:
        with open(args.pending) as handle:
            keys = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        listed = {name for name in results.failures if f"{args.top}-floorplan-{name}" in keys}
    open_misses = [name for name in results.failures if name not in listed]
    if listed:
        print(f"listed in the pending file: {', '.join(sorted(listed))}")
    print(f"result {'FAIL' if open_misses else 'pass'}: {len(results.failures)} checks missed"
          + (f" ({', '.join(results.failures)})" if results.failures else "")
          + (f", {len(listed)} of them listed as pending" if listed else ""))
    return 1 if open_misses else 0


def check_design(args, results):
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in KIT_MEMORIES]
    cells = read_lef_cells(lefs + args.macro_lef)
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    dbu = design["dbu"]
    partition_level = args.top == PARTITION_MASTER

    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    flush = round(FLUSH_UM * dbu)

    def is_flush(a, b):
        return abs(a - b) <= flush

    strip = round(args.north_strip_rows * ROW_HEIGHT_UM * dbu)

    boxes = {}
    macros = {}
    unplaced = []
    no_lef = sorted({master for master, *_rest in design["components"].values() if master not in cells})
    for name, (master, x, y, orient, status) in design["components"].items():
        if master not in cells:
            continue
        if x is None:
            unplaced.append(name)
            continue
        boxes[name] = component_box(cells, dbu, master, x, y, orient)
        if cells[master]["class"].startswith("BLOCK"):
            macros[name] = (master, orient, boxes[name])
    results.check("lef", not no_lef, f"{len(no_lef)} masters with no LEF"
                  + (": " + ", ".join(no_lef) if no_lef else ""))
    results.check("placed", not unplaced, f"{len(unplaced)} unplaced components" + such_as(unplaced))

    def channel_of(name):
        match = re.search(r"g_channel\\?\[(\d+)\\?\]", name)
        return int(match.group(1)) if match else None

    partitions = {channel_of(name): name for name, (master, orient, box) in macros.items()
                  if master == PARTITION_MASTER}

    # UTILIZATION AND OUTLINE
    # The starting utilization is read at the floorplan stage, after the scan swap and before any
    # buffer, and a partition counts by the cells and memories it holds there, not by its outline.
    floorplan = read_def(args.floorplan_def)
    start_core = core_of(floorplan)
    same = floorplan["die"] == die and start_core == core
    results.check("floorplan_stage", same, f"{args.floorplan_def} has the die and core of {args.def_file}" if same
                  else f"{args.floorplan_def} has another die or core than {args.def_file}")
    start_core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1]) / dbu ** 2
    cell_area, macro_area = content_area(floorplan, cells)
    placed_cells, placed_macros = content_area(design, cells)
    print(f"figure die_um {die_width:.3f} x {die_height:.3f}")
    print(f"figure core_area_um2 {start_core_area:.1f}")
    print(f"figure floorplan_cell_area_um2 {cell_area:.1f} (scan flops and taps included)")
    print(f"figure placed_cell_area_um2 {placed_cells:.1f}")
    partition_count = sum(master == PARTITION_MASTER for master, *_rest in floorplan["components"].values())
    if partition_count:
        width, height = cells[PARTITION_MASTER]["size"]
        partition_area = partition_count * width * height
        content = sum(content_area(read_def(args.partition_floorplan_def), cells))
        placed_content = sum(content_area(read_def(args.partition_def), cells))
        print(f"figure partition_area_um2 {partition_area:.1f} ({partition_count} instances)")
        print(f"figure partition_content_um2 {content:.1f} per instance at its floorplan, {placed_content:.1f} placed")
        outside = start_core_area - partition_area
        print(f"figure utilization_outside_partitions_pct {100 * (cell_area + macro_area - partition_area) / outside:.2f}")
        macro_area += partition_count * content - partition_area
        placed_macros += partition_count * placed_content - partition_area
    print(f"figure macro_area_um2 {macro_area:.1f}" + (" (partitions by their content)" if partition_count else ""))
    utilization = 100 * (cell_area + macro_area) / start_core_area
    print(f"figure utilization_pct {utilization:.2f} at the floorplan")
    print(f"figure placed_utilization_pct {100 * (placed_cells + placed_macros) / core_area:.2f}")
    results.check("utilization", abs(utilization - args.utilization) <= UTILIZATION_TOLERANCE_PT,
                  f"{utilization:.2f}% at the floorplan against {args.utilization:g}%"
                  f" within {UTILIZATION_TOLERANCE_PT:g} point")
    aspect = die_width / die_height
    print(f"figure aspect {aspect:.3f}")
    if args.size:
        size = tuple(round(value * dbu) for value in args.size)
        results.check("outline", (die[2] - die[0], die[3] - die[1]) == size,
                      f"die {die_width:.3f} x {die_height:.3f} um against {args.size[0]:g} x {args.size[1]:g}")
    else:
        results.check("outline", abs(aspect - args.aspect) <= 0.05 * args.aspect,
                      f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f} against {args.aspect:g}")

    logic = [master for master, *_rest in design["components"].values()
             if master in cells and cells[master]["class"] == "CORE"]
    slvt = 100 * sum(master.endswith("_SL") for master in logic) / max(1, len(logic))
    results.check("slvt_share", slvt <= SLVT_SHARE_MAX_PCT,
                  f"{slvt:.1f}% of {len(logic)} cells are SLVT, at most {SLVT_SHARE_MAX_PCT:g}%")

    # KEEP-OUT
    keepout = (die[2] - round(args.keepout * dbu), die[1], die[2], die[1] + round(args.keepout * dbu))
    if args.keepout > 0:
        inside = [name for name, box in boxes.items() if overlaps(box, keepout)]
        results.check("keepout_cells", not inside, f"{len(inside)} instances inside the keep-out" + such_as(inside))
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
        results.check("keepout_wires", not wires, f"{len(wires)} M1-M4 shapes inside the keep-out" + such_as(wires))
        covered = {kind for kind, box in design["blockages"]
                   if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
        missing = ({"PLACEMENT"} | KEEPOUT_LAYERS) - covered
        results.check("keepout_blockages", not missing,
                      "placement and M1-M4 blockages cover the keep-out" if not missing
                      else f"no blockage for {', '.join(sorted(missing))}")
    else:
        results.check("keepout", True, "none at this level")

    # MACRO GEOMETRY
    def boxes_of(master, channel=None):
        return sorted((box, orient, name) for name, (other, orient, box) in macros.items()
                      if other == master and (channel is None or channel_of(name) == channel))

    banks = boxes_of(BANK)
    bank_columns = defaultdict(list)
    for box, orient, name in banks:
        bank_columns[box[0]].append((box, orient))
    west_column = bank_columns[min(bank_columns)] if bank_columns else []
    east_column = bank_columns[max(bank_columns)] if len(bank_columns) > 1 else []
    # The core front's ports take the outer stretch of the south edge, west of every bank write pin.
    bank_write_x = [pin["location"][0] for name, pin in design["pins"].items()
                    if name.startswith("wb_") and pin["location"] is not None]
    front_edge = min(bank_write_x) if bank_write_x else None

    connectivity = Connectivity(design, cells)

    # PINS
    def side_of(location):
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    centre_x = (die[0] + die[2]) / 2

    def top_pin_rule(name):
        if name.startswith("dfi_rd0_"):
            return "south", lambda x, y: x < centre_x
        if name.startswith("dfi_rd1_"):
            return "south", lambda x, y: centre_x < x < keepout[0]
        if name in ("dfi_clk", "dfi_rst_n"):
            return "south", lambda x, y: keepout[0] - 20 * dbu <= x <= keepout[0]
        if name.startswith("sch_"):
            return "west", None
        if name in ("core_clk", "core_rst_n", "ret_valid", "ret_ready", "ret_sector_valid"):
            return "north", lambda x, y: abs(x - centre_x) <= CENTRE_PIN_REACH_UM * dbu
        if name in ("ret_data", "ret_tag", "ret_status"):
            return "north", None
        if re.match(r"(apb_|scan_|test_mode)", name):
            return "east", None
        return None, None

    def partition_pin_rule(name):
        if re.fullmatch(r"acc_\w+|alloc_base|slot_ok|slot_gen", name):
            return "south", lambda x, y: front_edge is not None and x < front_edge
        if name.startswith("wb_"):
            return "south", lambda x, y: front_edge is not None and x >= front_edge
        if name in ("half_data", "half_tag", "half_status"):
            return "north", None
        if name == "clk":
            return "east", lambda x, y: 3 * (y - die[1]) >= 2 * (die[3] - die[1])
        if name in ("ret_ready", "half_valid", "rst_n", "scan_en", "scan_in", "scan_out", "events"):
            return "east", None
        if re.match(r"(rq_|log_)", name):
            return "east", None
        return None, None

    pin_rule = partition_pin_rule if partition_level else top_pin_rule
    wrong = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        side, where = pin_rule(bus_of(name)[0])
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
        elif side is None:
            wrong.append(f"{name} belongs to no interface")
        elif side_of(pin["location"]) != side or (where and not where(*pin["location"])):
            wrong.append(f"{name} at {pin['location'][0] / dbu:.3f}, {pin['location'][1] / dbu:.3f}")
    signal_pins = [name for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")]
    results.check("pins", not wrong, f"{len(signal_pins)} pins, {len(wrong)} off their side or stretch"
                  + such_as(wrong))

    if partition_level:
        positions = defaultdict(list)
        for name in signal_pins:
            bus, bit = bus_of(name)
            location = design["pins"][name]["location"]
            if bit is not None and location:
                along = location[1] if side_of(location) in ("east", "west") else location[0]
                positions[bus].append((bit, along))
        wrong = []
        for bus, bits in sorted(positions.items()):
            bits.sort()
            steps = [b[1] - a[1] for a, b in zip(bits, bits[1:])]
            if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
                wrong.append(bus)
        results.check("pin_order", not wrong, f"{len(positions)} buses, {len(wrong)} out of bit order along their edge"
                      + such_as(wrong))
    else:
        wrong = []
        worst = 0
        returns = [name for name in signal_pins if bus_of(name)[0] in ("ret_data", "ret_tag", "ret_status")]
        for name in returns:
            driver, inverted = connectivity.source(design["pins"][name]["net"])
            if driver is None or driver[0] not in partitions.values() or inverted:
                wrong.append(f"{name} is not driven straight from a partition pin")
                continue
            placed = pin_centre(cells, dbu, design["components"][driver[0]], driver[1])
            location = design["pins"][name]["location"]
            if placed is None or location is None:
                wrong.append(f"{name} or {driver[0]}/{driver[1]} has no position")
                continue
            offset = abs(location[0] - placed[1])
            worst = max(worst, offset)
            if offset > round(TRACK_PITCH_UM * dbu) or side_of(location) != "north":
                wrong.append(f"{name} at x {location[0] / dbu:.3f}, its partition pin {driver[1]}"
                             f" at {placed[1] / dbu:.3f}")
        print(f"figure return_pin_offset_um {worst / dbu:.3f} (largest of {len(returns)})")
        results.check("return_pins", returns and not wrong,
                      f"{len(returns)} return pins, {len(wrong)} not on the north edge within one track of their"
                      f" partition pin" + such_as(wrong))

    # MACROS
    wrong = [f"{name} {orient}" for name, (master, orient, box) in macros.items() if orient not in ("N", "FN")]
    results.check("macro_orientation", not wrong, f"{len(macros)} macros, {len(wrong)} neither R0 nor MY"
                  + such_as(wrong))

    edge_gap = args.edge_gap * dbu
    wrong = []
    for name, (master, orient, box) in macros.items():
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        # A partition under the north strip counts as flush there, since the strip's rows carry taps.
        if master == PARTITION_MASTER and abs(gaps[3] - strip) <= flush:
            gaps[3] = 0
        if any(gap < 0 or flush < gap < edge_gap for gap in gaps):
            wrong.append(name)
    results.check("macro_edges", not wrong, f"every macro flush with the core edge or at least {args.edge_gap:g} um"
                  f" from it" if not wrong else f"{len(wrong)} macros too near the core edge, such as {wrong[0]}")

    wrong = []
    if partition_level:
        if len(banks) != 4 or len(bank_columns) != 2 or any(len(column) != 2 for column in bank_columns.values()):
            wrong.append(f"{len(banks)} banks are not two columns of two")
        else:
            if {orient for _, orient in west_column} != {"FN"} or {orient for _, orient in east_column} != {"N"}:
                wrong.append("bank columns are not MY (west) and R0 (east)")
            for label, column in (("west", west_column), ("east", east_column)):
                if not is_flush(max(box[3] for box, _ in column), core[3]):
                    wrong.append(f"{label} bank column not flush with the north edge")
            channel_west = max(box[2] for box, _ in west_column)
            channel_east = min(box[0] for box, _ in east_column)
            gap = channel_east - channel_west
            print(f"figure bank_channel_um {gap / dbu:.3f}")
            if gap < args.bank_channel * dbu:
                wrong.append(f"bank channel {gap / dbu:.3f} um, under {args.bank_channel:g}")
            # Every bank's pins face the channel, so the bank data pins are centred under it.
            data_x = [pin["location"][0] for name, pin in design["pins"].items()
                      if name.startswith("wb_data") and pin["location"] is not None]
            if not data_x:
                wrong.append("no bank data pins")
            else:
                centre = sum(data_x) / len(data_x)
                print(f"figure bank_data_pin_centre_um {centre / dbu:.3f} (channel {channel_west / dbu:.3f}"
                      f" to {channel_east / dbu:.3f})")
                if not channel_west <= centre <= channel_east:
                    wrong.append(f"bank data pins centred at {centre / dbu:.3f} um, outside the bank channel")
            east_edge = max(box[2] for box, _ in east_column)
            for master in (TAG_MEMORY, COMMAND_MEMORY):
                memories = boxes_of(master)
                if len(memories) != 1:
                    wrong.append(f"{len(memories)} {master} memories")
                for box, orient, name in memories:
                    if orient != "FN":
                        wrong.append(f"{name} is {orient}, not MY")
                    if box[0] < east_edge:
                        wrong.append(f"{name} is not east of the east bank column")
        plan = "banks in MY and R0 columns, tag and command memories MY east of them"
    else:
        west, east = partitions.get(0), partitions.get(1)
        if len(partitions) != 2 or west is None or east is None:
            wrong.append(f"partitions for channels {sorted(partitions)}, not 0 and 1")
        else:
            west_box, east_box = macros[west][2], macros[east][2]
            if macros[west][1] != "N" or macros[east][1] != "FN":
                wrong.append("partitions are not R0 (channel 0) and MY (channel 1)")
            if not (is_flush(west_box[3], core[3] - strip) and is_flush(east_box[3], core[3] - strip)):
                wrong.append(f"partitions not under a north strip of {args.north_strip_rows} rows")
            if not is_flush(west_box[0], core[0]):
                wrong.append("channel 0 partition not flush with the west edge")
            if not is_flush(east_box[2], core[2]):
                wrong.append("channel 1 partition not flush with the east edge")
            opening = east_box[0] - west_box[2]
            print(f"figure centre_opening_um {opening / dbu:.3f}")
            if opening < args.centre_opening * dbu:
                wrong.append(f"centre opening {opening / dbu:.3f} um, under {args.centre_opening:g}")
        fifo_rows = {box[1] for box, orient, name in boxes_of(FIFO)}
        for channel in (0, 1):
            fifos = [box for box, orient, name in boxes_of(FIFO, channel)]
            if len(fifos) != FIFOS_PER_CHANNEL:
                wrong.append(f"channel {channel} has {len(fifos)} FIFO memories")
            elif channel == 0 and max(box[2] for box in fifos) > centre_x:
                wrong.append("channel 0 FIFOs reach into the east half")
            elif channel == 1 and not (centre_x <= min(box[0] for box in fifos)
                                       and max(box[2] for box in fifos) <= keepout[0]):
                wrong.append("channel 1 FIFOs are not in the east half west of the keep-out")
        rows = int((die_height - 2 * PAD_HALF_UM - BUMP_PITCH_UM / 2) / BUMP_PITCH_UM) + 1
        vss_row = (die_height - BUMP_PITCH_UM / 2 - (rows - 1) * BUMP_PITCH_UM) / 2 + BUMP_OFFSET_UM
        print(f"figure first_vss_row_um {vss_row:.3f}")
        if len(fifo_rows) != 1:
            wrong.append(f"FIFO memories on {len(fifo_rows)} rows")
        else:
            fifo_height = round(cells[FIFO]["size"][1] * dbu)
            fifo_centre = (min(fifo_rows) + fifo_height / 2) / dbu
            print(f"figure fifo_row_centre_um {fifo_centre:.3f}")
            if abs(fifo_centre - vss_row) > FIFO_ROW_TOLERANCE_UM:
                wrong.append(f"FIFO row centre {fifo_centre:.3f} um is {abs(fifo_centre - vss_row):.3f} um"
                             f" from the VSS bumps")
        plan = "partitions R0 and MY in the north corners, FIFO rows on the first VSS bump row"
    results.check("macro_plan", not wrong, plan if not wrong else "; ".join(wrong))

    if not partition_level:
        pitch = round(TRACK_PITCH_UM * dbu)
        offset = round(TRACK_OFFSET_UM * dbu)
        wrong = []
        checked = 0
        for channel, name in sorted(partitions.items()):
            master, x, y, orient, _status = design["components"][name]
            grid = (x % pitch, y % pitch)
            if grid != ((0, 0) if orient == "N" else (pitch // 2, 0)):
                wrong.append(f"{name} {orient} origin {x / dbu:.3f}, {y / dbu:.3f}")
            for pin in cells[master]["pins"]:
                placed = pin_centre(cells, dbu, design["components"][name], pin)
                if placed is None or pin in ("VDD", "VSS"):
                    continue
                layer, px, py = placed
                along = {"M5": px, "M4": py}.get(layer)
                if along is None:
                    continue
                checked += 1
                if (along - offset) % pitch:
                    wrong.append(f"{name}/{pin} on {layer} at {px / dbu:.3f}, {py / dbu:.3f}")
        results.check("partition_tracks", checked and not wrong, "no partition pins" if not checked else
                      f"{checked} partition pins, {len(wrong)} off the M4 and M5 tracks or origins off their grid"
                      + such_as(wrong))

    # CELL DENSITY PER REGION
    # A region's area is the union of its boxes less memories, partitions and blockages, and a cell
    # counts in every region that holds its centre.
    regions = {}
    if args.regions:
        # A file that cannot be read fails on a row of its own, which no pending density row excuses.
        try:
            regions = read_regions(args.regions, die, dbu)
            results.check("regions", True, f"{len(regions)} regions in {args.regions}")
        except ValueError as error:
            results.check("regions", False, str(error))
    elif partition_level:
        memories = boxes_of(TAG_MEMORY) + boxes_of(COMMAND_MEMORY)
        if west_column and east_column and memories:
            bank_bottom = min(box[1] for box, _, _ in banks)
            regions = {
                "bank_strip": [(core[0], core[1], core[2], bank_bottom)],
                "bank_channel": [(front_edge, bank_bottom, min(box[0] for box, _ in east_column), core[3])],
                "inner_channel": [(max(box[2] for box, _, _ in memories), bank_bottom, core[2], core[3])],
            }
    # Cells may still stand under a partial blockage, so only hard ones take area from a region.
    obstacles = [macro[2] for macro in macros.values()]
    obstacles += [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    standard_cells = [box for name, box in boxes.items()
                      if name not in macros and not re.match(r"(FILLER|DECAP)", design["components"][name][0])]

    crowded = []
    for region, region_boxes in regions.items():
        free = free_area(region_boxes, obstacles)
        used = 0
        for cell_box in standard_cells:
            x = (cell_box[0] + cell_box[2]) / 2
            y = (cell_box[1] + cell_box[3]) / 2
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in region_boxes):
                used += (cell_box[2] - cell_box[0]) * (cell_box[3] - cell_box[1])
        density = 100 * used / free if free > 0 else float("inf")
        print(f"figure density_{region}_pct {density:.1f} ({used / dbu ** 2:.0f} of {free / dbu ** 2:.0f} um2)")
        if density > args.region_density:
            crowded.append(f"{region} {density:.1f}%")
    if not regions:
        crowded.append("no regions read" if args.regions else "no regions, since the macros are not as planned")
    results.check("density", not crowded, f"{len(regions)} regions, each at most {args.region_density:g}% cells"
                  if not crowded else "over the limit: " + ", ".join(crowded))

    # TAPS
    taps_by_row = defaultdict(list)
    for name, (master, x, y, orient, status) in design["components"].items():
        if x is not None and cells.get(master, {}).get("class") == "CORE WELLTAP":
            taps_by_row[y].append(x + round(cells[master]["size"][0] * dbu / 2))
    for row in taps_by_row.values():
        row.sort()
    row_pitch = round(ROW_HEIGHT_UM * dbu)
    limit = TAP_DISTANCE_UM * dbu

    def nearest(row_y, x):
        row = taps_by_row.get(row_y, [])
        at = bisect.bisect_left(row, x)
        candidates = row[max(0, at - 1):at + 1]
        return min((abs(x - tap) for tap in candidates), default=float("inf"))

    far = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if x is None or master not in cells or cells[master]["class"] != "CORE" or name in macros:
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
    results.check("chain_count", len(chains) == args.chain_count and
                  sorted(chain["index"] for chain in chains) == list(range(args.chain_count)),
                  f"{len(chains)} chains against {args.chain_count}")
    wrong = [f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}" for chain in chains
             if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]")]
    results.check("chain_ports", chains and not wrong, "no chains" if not chains else
                  "every chain i runs from scan_in[i] to scan_out[i]"
                  if not wrong else f"{len(wrong)} chains on other ports, such as {wrong[0]}")

    # A chain through a partition names the partition's flops INSTANCE/FLOP. Those links are followed
    # in the partition's own layout, between its scan ports, and the top joins the ports.
    instances = set(partitions.values())
    inner = None
    inner_chains = []
    inner_flops = set()
    if not partition_level:
        inner_design = read_def(args.partition_def)
        inner = Connectivity(inner_design, cells)
        inner_chains = read_chains(args.partition_chains)
        inner_flops = {name for name, (master, *_rest) in inner_design["components"].items()
                       if master.startswith("SDF")}
    domain_clocks = DOMAIN_CLOCKS[args.top]
    inner_clocks = DOMAIN_CLOCKS[PARTITION_MASTER]
    unscanned = unscanned_pattern(args.rtl, args.top)
    inner_unscanned = unscanned_pattern(args.rtl, PARTITION_MASTER)
    instance_clocks = {name: connectivity.ports_behind(connectivity.net_of.get((name, "clk"), ""))
                       for name in instances}

    broken = []
    mixed = []
    synchronizers = []
    stitched = []
    inner_stitched = defaultdict(list)
    passes = []
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            broken.append(f"chain {chain['index']} lists {len(flops)} flops for {chain['length']}")
        runs = []
        for name in flops:
            instance, flop = split_level(name)
            if runs and runs[-1][0] == instance:
                runs[-1][1].append(flop)
            else:
                runs.append((instance, [flop]))

        links = []
        source = ("PIN", chain["scan_in"])
        clock = domain_clocks.get(chain["domain"])
        for instance, run in runs:
            if instance is None:
                links.append((connectivity, source, (run[0], "SI")))
                links += [(connectivity, (a, "QN"), (b, "SI")) for a, b in zip(run, run[1:])]
                source = (run[-1], "QN")
                stitched += run
                for flop in run:
                    ports = connectivity.ports_behind(connectivity.net_of.get((flop, "CLK"), ""))
                    if clock not in ports:
                        mixed.append(f"{flop} in chain {chain['index']} ({chain['domain']}) is clocked from {sorted(ports)}")
                        break
                synchronizers += [f"{flop} in chain {chain['index']}" for flop in run if unscanned.search(flop)]
                continue

            whole = [own for own in inner_chains if own["flops"] == run]
            if instance not in instances or len(whole) != 1:
                broken.append(f"chain {chain['index']} holds {len(run)} flops of {instance}, which are no whole chain"
                              f" of a placed partition")
                source = None
                break
            own = whole[0]
            passes.append((instance, own["index"], chain["index"]))
            inner_stitched[instance] += run
            links.append((connectivity, source, (instance, own["scan_in"])))
            links.append((inner, ("PIN", own["scan_in"]), (run[0], "SI")))
            links += [(inner, (a, "QN"), (b, "SI")) for a, b in zip(run, run[1:])]
            links.append((inner, (run[-1], "QN"), ("PIN", own["scan_out"])))
            source = (instance, own["scan_out"])
            if clock not in instance_clocks[instance]:
                mixed.append(f"{instance} in chain {chain['index']} ({chain['domain']}) is clocked from"
                             f" {sorted(instance_clocks[instance])}")
            for flop in run:
                ports = inner.ports_behind(inner.net_of.get((flop, "CLK"), ""))
                if inner_clocks.get(chain["domain"]) not in ports:
                    mixed.append(f"{instance}/{flop} in chain {chain['index']} ({chain['domain']}) is clocked from"
                                 f" {sorted(ports)} inside the partition")
                    break
            synchronizers += [f"{instance}/{flop} in chain {chain['index']}" for flop in run
                              if inner_unscanned.search(flop)]
        if source is not None:
            links.append((connectivity, source, ("PIN", chain["scan_out"])))
        for level, source, sink in links:
            net = level.net_of.get(source)
            if net is None or not level.reaches(net, sink):
                where = "" if level is connectivity else " inside the partition"
                broken.append(f"chain {chain['index']} {source[0]}/{source[1]} does not reach {sink[0]}/{sink[1]}{where}")
                break
    results.check("chain_links", not broken, "every chain is connected from scan_in through SI and QN to scan_out"
                  + (", through the partitions' own layout" if instances else "")
                  if not broken else f"{len(broken)} breaks, such as {broken[0]}")
    results.check("chain_domains", not mixed, "each chain is clocked from its own domain"
                  if not mixed else f"{len(mixed)} chains mix, such as {mixed[0]}")
    results.check("chain_synchronizers", not synchronizers,
                  "no synchronizer or clock controller flop in a chain, so none at an end"
                  if not synchronizers else f"{len(synchronizers)} found, such as {synchronizers[0]}")

    scan_flops = {name for name, (master, *_rest) in design["components"].items() if master.startswith("SDF")}
    left_out = sorted(scan_flops - set(stitched))
    doubled = sorted({name for name in stitched if stitched.count(name) > 1}) if len(set(stitched)) < len(stitched) else []
    strangers = sorted(set(stitched) - scan_flops)
    for instance in sorted(instances):
        names = inner_stitched.get(instance, [])
        left_out += [f"{instance}/{name}" for name in sorted(inner_flops - set(names))]
        strangers += [f"{instance}/{name}" for name in sorted(set(names) - inner_flops)]
        if len(set(names)) < len(names):
            doubled.append(f"a flop of {instance}")
    results.check("chain_coverage", not left_out and not doubled and not strangers,
                  f"{len(scan_flops)} scan flops"
                  + (f" at the top and {len(inner_flops)} in each of {len(instances)} partitions" if instances else "")
                  + f", {len(left_out)} in no chain" + such_as(left_out)
                  + (f", {len(doubled)} in two places{such_as(doubled)}" if doubled else "")
                  + (f", {len(strangers)} listed but no scan flop{such_as(strangers)}" if strangers else ""))

    # A partition chain that no top chain carries still counts as a chain of its domain.
    lengths = defaultdict(list)
    for chain in chains:
        lengths[chain["domain"]].append(len(chain["flops"]))
    carried = {(instance, index) for instance, index, _port in passes}
    for instance in sorted(instances):
        for own in inner_chains:
            if (instance, own["index"]) not in carried:
                lengths[own["domain"]].append(len(own["flops"]))
    total = sum(sum(values) for values in lengths.values())
    unbalanced = []
    for domain, values in sorted(lengths.items()):
        spread = (max(values) - min(values)) / max(values)
        share = args.chain_count * sum(values) / total
        print(f"figure chains_{domain} {len(values)} chains of {min(values)} to {max(values)} flops, spread"
              f" {100 * spread:.1f}% (proportional share {share:.2f})")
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
    results.check("chain_balance", chains and not unbalanced, "no chains" if not chains else
                  "chains within 10% inside each domain, shared by flop count"
                  if not unbalanced else "; ".join(unbalanced))

    if partition_level:
        return

    # PARTITION CHAINS
    # Every partition chain stays whole and ends a top chain. They take the top's last scan ports in
    # channel order, each partition's chains in its own port order.
    wrong = []
    first = args.chain_count - len(partitions) * len(inner_chains)
    expected = {}
    for rank, (channel, name) in enumerate(sorted(partitions.items())):
        for own in inner_chains:
            expected[(name, own["index"])] = first + rank * len(inner_chains) + own["index"]
    seen = defaultdict(list)
    for instance, index, port in passes:
        seen[(instance, index)].append(port)
    for key, port in sorted(expected.items()):
        if seen.get(key) != [port]:
            wrong.append(f"chain {key[1]} of {key[0]} on ports {seen.get(key, [])}, planned on {port}")
    if len(partitions) != 2:
        wrong.insert(0, f"{len(partitions)} partitions placed")
    if not inner_chains:
        wrong.insert(0, f"{args.partition_chains} lists no chains")
    results.check("partition_chains", not wrong,
                  f"scan ports {first} to {args.chain_count - 1} each carry one whole partition chain after a top"
                  f" segment" if not wrong else f"{len(wrong)} misses, such as {wrong[0]}")
    inner_lengths = {own["index"]: len(own["flops"]) for own in inner_chains}
    segments = [chain["length"] - inner_lengths[index] for _, index, port in passes
                for chain in chains if chain["index"] == port]
    if segments:
        print(f"figure partition_chain_segments {min(segments)} to {max(segments)} top flops ahead of"
              f" {len(passes)} partition chains of {min(len(own['flops']) for own in inner_chains)} to"
              f" {max(len(own['flops']) for own in inner_chains)}")

if __name__ == "__main__":
    sys.exit(main())
