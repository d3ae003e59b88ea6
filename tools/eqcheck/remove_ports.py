#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--reconnect", action="append", default=[],
                        help="INSTANCE:PIN=NET,NET,... drives a bus pin of an instance from these nets, MSB first")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # TOP MODULE
    start = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # PORT LIST
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"ports not in {args.top}: {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    header = "\n    " + ",\n    ".join(kept)

    # DECLARATIONS
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"output declaration of {port} found {count} times")

    # RECONNECTED PINS
    # Scan segments of the top drive the partitions' scan inputs, which the RTL takes from the scan pins.
    # With scan_en held low those pins feed nothing, so the copy takes them from the scan pins again.
    for item in args.reconnect:
        match = re.fullmatch(r"(\S+):(\w+)=(\S+)", item)
        if not match:
            sys.exit(f"cannot read --reconnect {item}")
        instance, pin, nets = match.groups()
        escaped = "\\" + instance
        at = body.find(escaped + " ")
        if at < 0:
            sys.exit(f"instance {instance} not found in {args.top}")
        end = body.index(");", at)
        connection = re.compile(r"\." + re.escape(pin) + r"\((\{[^}]*\}|[^()]*)\)")
        block, count = connection.subn("." + pin + "({" + ", ".join(nets.split(",")) + "})", body[at:end])
        if count != 1:
            sys.exit(f"pin {pin} of {instance} found {count} times")
        body = body[:at] + block + body[end:]

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
