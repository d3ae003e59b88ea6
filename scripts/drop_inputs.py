#!/usr/bin/env python3
"""Inputs of the drop estimate: instance power and feed points of each rail."""
import argparse
import csv
import pathlib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", default="signoff/rrp.limits.toml")
    parser.add_argument("--sources", default="signoff/power_sources.toml")
    parser.add_argument("--pad", action="append", default=[], metavar="NET,X,Y",
                        help="an added 16 um pad, fed at three points on each strap of its net it covers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # INSTANCE POWER
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    adders = {cell: milliwatts / 1000.0 for cell, milliwatts in limits["power"]["macro_mw"].items()}
    total = 0.0
    with open(args.instances) as table, open(out / "power.tsv", "w") as powers:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"]) + adders.get(row["cell"], 0.0)
            total += watts
            powers.write(f"{row['instance']}\t{watts!r}\n")
    if total <= 0.0:
        sys.exit(f"no power read from {args.instances}")
    print(f"power {total * 1000:.1f} mW")

    # FEED POINTS
    sources = tomllib.loads(pathlib.Path(args.sources).read_text())["power"]["sources"]
    volts = {"VDD": 0.7, "VSS": 0.0}
    strap_x = {net: sorted({point[1] for point in points}) for net, points in sources.items()}
    for net, points in sources.items():
        lines = [f"{x}, {y}, 2.0, {volts[net]}" for layer, x, y in points]
        for pad in args.pad:
            pad_net, pad_x, pad_y = pad.split(",")
            if pad_net != net:
                continue
            for x in strap_x[net]:
                if abs(x - float(pad_x)) <= 8.0:
                    lines += [f"{x}, {float(pad_y) + dy:.3f}, 2.0, {volts[net]}" for dy in (-6.0, 0.0, 6.0)]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(lines)} feed points")


if __name__ == "__main__":
    main()
