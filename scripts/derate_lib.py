#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")
GLOBAL_DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$")


def read_derates(paths):
    found = {}
    for path in paths:
        for line in path.read_text().splitlines():
            match = GLOBAL_DERATE.match(line)
            if match:
                side, kind, value = match.groups()
                found[(side, kind)] = float(value)
    if len(found) != 4:
        sys.exit(f"derate_lib: expected early and late derates on cells and nets, found {found}")
    # A model arc holds cell and net delays together, so one factor a side must serve both.
    for side in ("early", "late"):
        if found[(side, "cell")] != found[(side, "net")]:
            sys.exit(f"derate_lib: {side} cell and net derates differ ({found[(side, 'cell')]}, "
                     f"{found[(side, 'net')]}), which one factor a side can't hold")
    return found[("early", "cell")], found[("late", "cell")]


def scale_values(text, factor):
    def scale(match):
        return ",".join(f"{float(value) * factor:.2f}" for value in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: f'"{scale(match)}"', text)


def derate_group(lines, early, late):
    body = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
    if not kind or kind.group(1) not in DELAY_TYPES:
        return lines, None
    kind = kind.group(1)
    # The model writes each delay arc twice, and the early table is the one with an sdf_cond.
    is_early = "sdf_cond" in body or kind == "min_clock_tree_path"
    factor = early if is_early else late
    out = []
    in_table = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(DELAY_TABLES):
            in_table = True
        elif in_table and stripped.startswith("values("):
            line = scale_values(line, factor)
            if stripped.endswith(");"):
                in_table = False
        elif in_table and stripped.startswith('"'):
            line = scale_values(line, factor)
            if stripped.endswith(");"):
                in_table = False
        elif stripped == "}":
            in_table = False
        out.append(line)
    return out, "early" if is_early else "late"


def main():
    parser = argparse.ArgumentParser(description="puts the block's derates on the delay arcs of a timing model")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="Liberty from write_timing_model")
    parser.add_argument("--constraints", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    early, late = read_derates(args.constraints)
    lines = args.model.read_text().splitlines(keepends=True)
    out = []
    counts = {"early": 0, "late": 0}
    group = None
    depth = 0
    for line in lines:
        if group is None:
            if line.strip() == "timing() {":
                group = [line]
                depth = 1
            elif line.startswith("library ("):
                out.append(line)
                out.append(f"  /* Delay arcs carry the block's derates, {early} early and {late} late. */\n")
            else:
                out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            derated, side = derate_group(group, early, late)
            out += derated
            if side:
                counts[side] += 1
            group = None
    if group is not None:
        sys.exit(f"derate_lib: {args.model} ends inside a timing group")
    if not counts["early"] or counts["early"] != counts["late"]:
        sys.exit(f"derate_lib: {args.model} has {counts['early']} early and {counts['late']} late delay arcs")

    args.out.write_text("".join(out))
    print(f"{args.out}: {counts['late']} late arcs times {late}, {counts['early']} early arcs times {early}")


if __name__ == "__main__":
    main()
