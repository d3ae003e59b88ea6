import argparse
import os
import sys


def read_session(path):
    """Fields of a session report, or None if it is missing or was not closed by its last line."""
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        return None
    fields = {"into": [], "out": [], "unannotated_pin": [], "partial_pin": []}
    for line in lines[:-1]:
        key, _, value = line.partition("\t")
        if key in ("into", "out", "unannotated_pin", "partial_pin"):
            fields[key].append(value.split("\t"))
        else:
            fields[key] = value
    return fields


def last_error(path):
    if not os.path.isfile(path):
        return "no log"
    with open(path, errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    return errors[-1] if errors else f"see {path}"


def number(fields, key, kind):
    try:
        return kind(fields[key])
    except (KeyError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--reports", required=True, help="folder of the session reports flat_MODE_CORNER.txt")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    args = parser.parse_args()

    problems = []
    for path in args.inputs:
        if not os.path.isfile(path):
            problems.append(f"missing input {path}")

    # TABLE
    header = ("mode", "corner", "check", "WNS ps", "TNS ps", "violating endpoints", "unannotated nets")
    rows = []
    crossings = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"flat_{mode}_{corner}"
            fields = read_session(os.path.join(args.reports, name + ".txt"))
            if fields is None:
                rows.append((mode, corner, "-", "-", "-", "-", "-"))
                problems.append(f"{name}: no complete report ({last_error(os.path.join(args.logs, name + '.log'))})")
                continue
            worst = number(fields, "worst", float)
            total = number(fields, "tns", float)
            violations = number(fields, "violations", int)
            unannotated = number(fields, "unannotated", int)
            partial = number(fields, "partial", int)
            if None in (worst, total, violations, unannotated, partial):
                problems.append(f"{name}: unreadable report")
                rows.append((mode, corner, fields.get("check", "-"), "-", "-", "-", "-"))
                continue
            rows.append((mode, corner, fields.get("check", "-"), f"{worst:.1f}", f"{total:.1f}",
                         str(violations), str(unannotated + partial)))
            if worst < 0 or violations:
                problems.append(f"{name}: {violations} violating endpoints, worst slack {worst:.1f} ps")
            if unannotated or partial:
                pins = [row[0] for row in fields["unannotated_pin"] + fields["partial_pin"]]
                problems.append(f"{name}: {unannotated} loaded nets without parasitics and {partial} in part "
                                f"(first: {', '.join(pins[:3])})")
            instances = fields.get("instances", "0").split("\t")[0]
            if instances != "0" and not (fields["into"] or fields["out"]):
                problems.append(f"{name}: no path across a partition boundary was found")
            for direction in ("into", "out"):
                for row in fields[direction]:
                    crossings.append((mode, corner, direction, *row))

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]

    # BOUNDARY PATHS
    lines.append("")
    lines.append("Worst paths across a partition boundary (into: ends inside, out: starts inside), slack in ps")
    for mode, corner, direction, slack, start, end in crossings:
        lines.append(f"{mode:<8} {corner:<3} {direction:<4} {slack:>8}  {start} -> {end}")

    lines.append("")
    for problem in problems:
        lines.append(f"fail: {problem}")
    lines.append("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
