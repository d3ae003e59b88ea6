#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# PARTITION ABSTRACT
def read_lef(path, wanted):
    macros = {}
    macro = pin = None
    in_port = in_obs = in_properties = False
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "PROPERTYDEFINITIONS":
            in_properties = True
        elif head == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
            in_properties = False
        if macro is None:
            if head == "MACRO" and len(words) >= 2 and not in_properties:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
            continue
        try:
            if head == "END":
                if len(words) == 1:
                    in_port = in_obs = False
                elif pin is not None and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif pin is None and words[1] == macro["name"]:
                    macros[macro["name"]] = macro
                    macro = None
            elif in_obs:
                continue
            elif head == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "OBS":
                in_obs = True
            elif head == "PIN" and pin is None:
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif pin is not None and head == "USE":
                pin["use"] = words[1]
            elif pin is not None and head == "PORT":
                in_port = True
            elif pin is not None and in_port and head == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and head in ("RECT", "POLYGON"):
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                numbers = [float(word) for word in values if word != ";"]
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise ValueError("odd coordinate list")
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{path}:{number}: unparsed line {line.strip()[:80]!r} ({error})")
    if wanted not in macros:
        raise Unreadable(f"{path}: no macro {wanted} (found {', '.join(sorted(macros)) or 'none'})")
    found = macros[wanted]
    if found["size"] is None:
        raise Unreadable(f"{path}: macro {wanted} has no SIZE")
    supplies = {name: pin for name, pin in found["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not any(pin["use"] == "POWER" for pin in supplies.values()) or \
            not any(pin["use"] == "GROUND" for pin in supplies.values()):
        raise Unreadable(f"{path}: macro {wanted} lacks a power or a ground pin")
    for name, pin in supplies.items():
        if not pin["shapes"]:
            raise Unreadable(f"{path}: supply pin {name} of {wanted} has no shapes")
    found["supplies"] = supplies
    return found


# PLACEMENT
# DEF orientations map a point of the abstract into the placed box, whose lower left corner is the
# placement point.
ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")


def place_point(orient, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_box(orient, origin, location, box, size):
    (origin_x, origin_y), (place_x, place_y), (width, height) = origin, location, size
    x0, y0, x1, y1 = box
    corners = [place_point(orient, x + origin_x, y + origin_y, width, height) for x, y in ((x0, y0), (x1, y1))]
    xs, ys = [corner[0] + place_x for corner in corners], [corner[1] + place_y for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def distance(box, x, y):
    return ((max(box[0] - x, 0, x - box[2])) ** 2 + (max(box[1] - y, 0, y - box[3])) ** 2) ** 0.5


def read_def(path, master):
    units = None
    instances = {}
    supply_nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("SPECIALNETS "):
                    section = "specialnets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END SPECIALNETS"):
                section = None
                statement = ""
                continue
            if section == "components":
                if stripped.startswith("- "):
                    statement = stripped
                elif statement:
                    statement += " " + stripped
                if statement and statement.endswith(";"):
                    words = statement.split()
                    if len(words) >= 3 and words[2] == master:
                        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                        if not match or match.group(4) not in ORIENTATIONS:
                            raise Unreadable(f"{path}: {words[1]} is not placed in a known orientation")
                        instances[plain(words[1])] = (int(match.group(2)), int(match.group(3)), match.group(4))
                    statement = ""
            elif section == "specialnets":
                # Only the connection list before the first '+' is read; the wires that follow are not.
                if stripped.startswith("- "):
                    statement = stripped
                elif statement:
                    statement += " " + stripped
                else:
                    continue
                if "+" in statement or statement.endswith(";"):
                    head = statement.split("+")[0].rstrip(" ;")
                    words = head.split()
                    net = words[1]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        supply_nets[(plain(instance), pin)] = net
                    statement = ""
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not instances:
        raise Unreadable(f"{path}: no placed instance of {master}")
    placed = {name: ((x / units, y / units), orient) for name, (x, y, orient) in instances.items()}
    return placed, supply_nets


# DROP MAP
MAP_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_map(path, names):
    rows = {}
    count = 0
    extremes = [float("inf"), float("-inf")]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != MAP_HEADER:
            raise Unreadable(f"{path}: header {header!r} is not the drop map's")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Unreadable(f"{path}:{number}: unparsed row {','.join(row)[:80]!r}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: bad number in {','.join(row)[:80]!r}")
            count += 1
            extremes = [min(extremes[0], volts), max(extremes[1], volts)]
            name = plain(row[0])
            if name in names:
                rows.setdefault((name, row[1]), []).append((x, y, volts))
    if count == 0:
        raise Unreadable(f"{path}: no nodes")
    return rows, count, extremes


# The analysis report beside each map gives the rail's own potential: the supply for VDD, 0 V for VSS.
def read_level(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} supply voltage lines, not one")
    return float(found[0])


# PENDING ROWS
def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def measure(args):
    map_dir = Path(args.map_dir)
    if not map_dir.is_dir():
        raise Unreadable(f"{map_dir}: no drop map folder")
    macro = read_lef(args.lef, args.macro)
    placed, supply_nets = read_def(args.def_file, args.macro)

    # RAILS OF EACH SUPPLY PIN
    rails = {}
    for name in placed:
        for pin_name in macro["supplies"]:
            net = supply_nets.get((name, pin_name)) or supply_nets.get(("*", pin_name))
            if net is None:
                raise Unreadable(f"{args.def_file}: pin {pin_name} of {name} is on no supply net")
            rails[(name, pin_name)] = net
    nets = sorted(set(rails.values()))
    levels = {net: read_level(map_dir / f"{net}.log") for net in nets}
    power_nets = {rails[key] for key in rails if macro["supplies"][key[1]]["use"] == "POWER"}
    supplies = {levels[net] for net in power_nets}
    if len(supplies) != 1 or min(supplies) <= 0:
        raise Unreadable(f"{map_dir}: power rails {sorted(power_nets)} give supplies {sorted(supplies)}, not one")
    supply = supplies.pop()

    maps = {}
    for net in nets:
        rows, count, (lowest, highest) = read_map(map_dir / f"{net}.voltage.csv", set(placed))
        # A node beyond the rail's own level in the wrong sense means the map and report disagree.
        if net in power_nets and highest > levels[net] + 1e-6:
            raise Unreadable(f"{map_dir}/{net}.voltage.csv: {highest} V above the supply of {levels[net]} V")
        if net not in power_nets and lowest < levels[net] - 1e-6:
            raise Unreadable(f"{map_dir}/{net}.voltage.csv: {lowest} V below the ground of {levels[net]} V")
        maps[net] = (rows, count)

    # NODES ON EACH PIN
    # A node counts for a pin when the map names the instance and the pin, and it lies within the reach
    # of one of the pin's placed shapes or of the centre of their bounding box. The analysis joins all
    # shapes of a block's supply pin in one terminal node at that centre, so the map holds one node per
    # pin, and a node elsewhere means that the map and the DEF are of different layouts.
    results = []
    for name, (location, orient) in sorted(placed.items()):
        for pin_name, pin in sorted(macro["supplies"].items()):
            net = rails[(name, pin_name)]
            boxes = [place_box(orient, macro["origin"], location, shape[1:], macro["size"]) for shape in pin["shapes"]]
            centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                      (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
            nodes = maps[net][0].get((name, pin_name), [])
            if not nodes:
                raise Unreadable(f"{map_dir}/{net}.voltage.csv: no node of {name} pin {pin_name}")
            for x, y, volts in nodes:
                to_shape = min(distance(box, x, y) for box in boxes)
                to_centre = distance((*centre, *centre), x, y)
                if min(to_shape, to_centre) > args.reach:
                    raise Unreadable(f"{map_dir}/{net}.voltage.csv: node of {name} pin {pin_name} at ({x}, {y}) "
                                     f"lies {to_shape:.3f} um from the pin's nearest shape and {to_centre:.3f} um "
                                     f"from their centre ({centre[0]:.3f}, {centre[1]:.3f})")
            if pin["use"] == "POWER":
                worst = min(nodes, key=lambda node: node[2])
                drop = levels[net] - worst[2]
            else:
                worst = max(nodes, key=lambda node: node[2])
                drop = worst[2] - levels[net]
            results.append({"instance": name, "orient": orient, "pin": pin_name, "net": net, "shapes": len(boxes),
                            "nodes": len(nodes), "at": worst[:2], "volts": worst[2], "drop_mv": 1000 * drop,
                            "drop_pct": 100 * drop / supply})
    return results, supply, {net: count for net, (rows, count) in maps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map-dir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--macro", required=True, help="the partition's master name")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--reach", type=float, default=1.0, help="um around a pin's shapes in which a node counts")
    parser.add_argument("--pending", help="pending file whose row KEY excuses a miss")
    parser.add_argument("--key", help="the pending row that excuses a miss")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.key):
        parser.error("--pending and --key go together")

    try:
        results, supply, counts = measure(args)
        pending = pending_keys(args.pending) if args.pending else set()
    except (OSError, Unreadable) as error:
        print(f"unreadable: {error}")
        print("PARTITION PIN DROP FAIL")
        return 2

    print(f"map {args.map_dir}: " + ", ".join(f"{net} {count} nodes" for net, count in sorted(counts.items())))
    print(f"supply {supply:.3f} V, limit {args.limit_pct:.2f}% ({10 * args.limit_pct * supply:.2f} mV)")
    print()
    print(f"{'instance':28} {'orient':6} {'pin':4} {'net':4} {'shapes':>6} {'nodes':>5} "
          f"{'node at (um)':>20} {'volts':>9} {'mV':>6} {'%':>6}")
    misses = []
    for result in results:
        missed = result["drop_pct"] > args.limit_pct
        if missed:
            misses.append(result)
        at = f"({result['at'][0]:.3f}, {result['at'][1]:.3f})"
        print(f"{result['instance']:28} {result['orient']:6} {result['pin']:4} {result['net']:4} {result['shapes']:>6} "
              f"{result['nodes']:>5} {at:>20} {result['volts']:9.6f} {result['drop_mv']:6.2f} "
              f"{result['drop_pct']:6.3f}" + ("  miss" if missed else ""))
    print()
    for net in sorted({result["net"] for result in results}):
        worst = max((result for result in results if result["net"] == net), key=lambda result: result["drop_pct"])
        print(f"worst {net}: {worst['drop_pct']:.3f}% ({worst['drop_mv']:.2f} mV) at {worst['instance']}")

    listed = args.key in pending
    if misses and listed:
        print(f"{len(misses)} pins over {args.limit_pct}%, listed in {args.pending} as {args.key}")
        print("PARTITION PIN DROP OPEN")
        return 0
    if misses:
        print("PARTITION PIN DROP FAIL")
        return 1
    if listed:
        print(f"{args.pending} lists {args.key}, but nothing misses: take the row out")
        print("PARTITION PIN DROP FAIL")
        return 1
    print("PARTITION PIN DROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
