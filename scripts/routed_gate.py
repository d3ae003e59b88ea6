#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# PENDING ROWS
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM, as sign-off reads it.
def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, pending):
    name, check, item = key.split(":", 2)
    for row in pending:
        parts = row.split(":", 2)
        if len(parts) < 2 or parts[1] != check:
            continue
        if not (fnmatch.fnmatchcase(name, parts[0]) or fnmatch.fnmatchcase(name, parts[0] + "-*")):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


# REPORTS
def read_rows(path):
    text = Path(path).read_text()
    rows = [line.split("\t") for line in text.splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Unreadable(f"{path}: no end line, so the session did not finish")
    return rows[:-1]


def shown(row):
    return repr("\t".join(row)[:80])


def read_timing(path):
    report = {"worst": {}, "checks": {}, "fails": [], "lifted": {}, "limits": []}
    for row in read_rows(path):
        try:
            if row[0] in ("stage", "mode", "corner") and len(row) == 2:
                report[row[0]] = row[1]
            elif row[0] == "worst" and len(row) == 3 and row[1] in ("max", "min"):
                report["worst"][row[1]] = float(row[2])
            elif row[0] == "check" and len(row) == 4:
                report["checks"][row[1]] = (float(row[2]), row[3])
            elif row[0] == "fail" and len(row) == 4:
                report["fails"].append((row[1], float(row[2]), row[3]))
            elif row[0] == "lifted" and len(row) == 3:
                report["lifted"][row[1]] = int(row[2])
            elif row[0] == "limit" and len(row) == 5 and row[1] in ("max_slew", "max_capacitance"):
                report["limits"].append((row[1], float(row[2]), float(row[3]), row[4]))
            else:
                raise Unreadable(f"{path}: unparsed row {shown(row)}")
        except ValueError as error:
            raise Unreadable(f"{path}: bad number in {shown(row)} ({error})")
    for field in ("mode", "corner"):
        if field not in report:
            raise Unreadable(f"{path}: no {field}")
    for check in ("setup", "hold"):
        if check not in report["checks"]:
            raise Unreadable(f"{path}: no {check} check")
    for delay in ("max", "min"):
        if delay not in report["worst"]:
            raise Unreadable(f"{path}: no worst {delay} slack")
    negative = min(report["worst"].values()) < 0
    if negative != bool(report["fails"]):
        raise Unreadable(f"{path}: the worst slacks and the failing endpoints disagree")
    return report


def read_routing(path):
    nets = unrouted = violations = None
    names = []
    for row in read_rows(path):
        try:
            if row[0] == "nets" and len(row) == 2:
                nets = int(row[1])
            elif row[0] == "unrouted" and len(row) == 2:
                unrouted = int(row[1])
            elif row[0] == "net" and len(row) == 2:
                names.append(row[1])
            elif row[0] == "violations" and len(row) == 3:
                violations = (int(row[1]), row[2])
            elif row[0] != "stage":
                raise Unreadable(f"{path}: unparsed row {shown(row)}")
        except ValueError as error:
            raise Unreadable(f"{path}: bad number in {shown(row)} ({error})")
    if nets is None or unrouted is None or violations is None:
        raise Unreadable(f"{path}: a net or violation count is missing")
    if unrouted != len(names):
        raise Unreadable(f"{path}: {unrouted} unrouted nets counted but {len(names)} named")
    if nets == 0:
        raise Unreadable(f"{path}: no routable nets found")
    return names, violations


# The router writes an empty report when no violation is left. Anything else must be a list of
# "violation type:" entries, each with its sources and one box with its layer.
def read_router(path):
    violations = []
    kind = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("violation type:"):
            if kind is not None:
                raise Unreadable(f"{path}: violation {kind!r} has no layer")
            kind = stripped.split(":", 1)[1].strip()
        elif stripped.startswith("srcs:") and kind is not None:
            continue
        elif stripped.startswith("bbox") and " on Layer " in stripped and kind is not None:
            violations.append((kind, stripped.rsplit(" on Layer ", 1)[1].strip(), stripped))
            kind = None
        else:
            raise Unreadable(f"{path}: unparsed line {stripped[:80]!r}")
    if kind is not None:
        raise Unreadable(f"{path}: violation {kind!r} has no layer")
    return violations


# The flat timing summary of both levels: slack rows per mode, corner and check, and the problems that
# kept a session from being judged.
def read_flat(path, modes, corners):
    slacks = {}
    problems = []
    for row in read_rows(path):
        try:
            if row[0] == "slack" and len(row) == 7 and row[3] in ("setup", "hold"):
                slacks[tuple(row[1:4])] = (float(row[4]), float(row[5]), int(row[6]))
            elif row[0] == "problem" and len(row) == 2:
                problems.append(row[1])
            else:
                raise Unreadable(f"{path}: unparsed row {shown(row)}")
        except ValueError as error:
            raise Unreadable(f"{path}: bad number in {shown(row)} ({error})")
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                if (mode, corner, check) not in slacks and not problems:
                    raise Unreadable(f"{path}: no {check} slack for {mode} at {corner}")
    return slacks, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--router", nargs="+", required=True)
    parser.add_argument("--flat", help="flat timing summary of both levels")
    args = parser.parse_args()

    failures = []
    excused = []
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        pending = []
        failures.append(f"unreadable: {error}")

    def judge(item, text, name=args.name):
        key = f"{name}:{item}"
        (excused if listed(key, pending) else failures).append(f"{key}: {text}")

    def unreadable(text):
        failures.append(f"unreadable: {text}")

    # SLACK
    seen = {}
    for path in args.timing:
        try:
            report = read_timing(path)
        except (OSError, Unreadable) as error:
            unreadable(str(error))
            continue
        scene = (report["mode"], report["corner"])
        if scene in seen:
            unreadable(f"{path}: {scene[0]} at {scene[1]} was also reported by {seen[scene]}")
        seen[scene] = path
        checks = "  ".join(f"{kind} {slack:.2f}" for kind, (slack, _) in sorted(report["checks"].items()))
        print(f"slack {scene[0]:8} {scene[1]:3} {checks}")
        missed = {}
        for kind, slack, pin in report["fails"]:
            worst = missed.setdefault(kind, [slack, pin, 0])
            if slack < worst[0]:
                worst[:2] = [slack, pin]
            worst[2] += 1
        for kind, (slack, pin, count) in sorted(missed.items()):
            judge(f"slack:{kind}/{scene[0]}/{scene[1]}", f"{slack:.2f} ps at {pin}, {count} endpoints below 0")
        lifted = ", ".join(f"{port} ({pins} pins)" for port, pins in sorted(report["lifted"].items()))
        print(f"limits {scene[0]:8} {scene[1]:3} {len(report['limits'])} pins over, trees lifted: {lifted or 'none'}")
        over = {}
        for check, limit, value, pin in report["limits"]:
            worst = over.setdefault(check, [value - limit, limit, value, pin, 0])
            if value - limit > worst[0]:
                worst[:4] = [value - limit, limit, value, pin]
            worst[4] += 1
        for check, (_, limit, value, pin, count) in sorted(over.items()):
            judge(f"limits:{check}/{scene[0]}/{scene[1]}", f"{value:.2f} at {pin} against {limit:.2f}, {count} pins over")
    for mode in args.modes.split():
        for corner in args.corners.split():
            if (mode, corner) not in seen:
                unreadable(f"no timing report for {mode} at {corner}")

    # UNROUTED NETS
    final_count = None
    try:
        names, (final_count, final_report) = read_routing(args.routing)
        print(f"unrouted nets: {len(names)}")
        if names:
            judge("routing:opens", f"{len(names)} unrouted nets, first {names[0]}")
    except (OSError, Unreadable) as error:
        unreadable(str(error))

    # ROUTER VIOLATIONS
    # The final layout's check also gives its count in the routing report, and the two must agree.
    for path in args.router:
        try:
            violations = read_router(path)
        except (OSError, Unreadable) as error:
            unreadable(str(error))
            continue
        print(f"router violations: {len(violations)} in {path}")
        if final_count is not None and Path(path) == Path(final_report) and final_count != len(violations):
            unreadable(f"{path}: {len(violations)} violations read, but the checker counted {final_count}")
        counts = {}
        for kind, layer, box in violations:
            counts.setdefault((kind, layer), []).append(box)
        for (kind, layer), boxes in sorted(counts.items()):
            judge(f"routing:rules/{kind.replace(' ', '_')}/{layer}",
                  f"{len(boxes)} in {Path(path).name}, first {boxes[0]}")
    if final_count is not None and not any(Path(path) == Path(final_report) for path in args.router):
        unreadable(f"{final_report}: the final layout's router report is not among those judged")

    # FLAT TIMING OF BOTH LEVELS
    if args.flat:
        try:
            slacks, problems = read_flat(args.flat, args.modes.split(), args.corners.split())
            for (mode, corner, check), (worst, total, count) in slacks.items():
                print(f"flat {mode:8} {corner:3} {check} {worst:.1f} ps, {count} endpoints below 0")
                if worst < 0 or count:
                    judge(f"{mode}:{corner}:{check}", f"{count} endpoints below 0, worst {worst:.1f} ps, "
                          f"total {total:.1f} ps", name=f"{args.name}-flat")
            for problem in problems:
                unreadable(f"flat timing: {problem}")
        except (OSError, Unreadable) as error:
            unreadable(str(error))

    print()
    for line in excused:
        print(f"pending {line}")
    for line in failures:
        print(f"FAIL {line}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
