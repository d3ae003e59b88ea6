#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

CHAIN = re.compile(r"^chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]( \w+=\S+)*$")
INVERTING = "Each stage inverts"


def parse(path):
    chains = []
    inverting = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            inverting |= INVERTING in line
            continue
        # The hand-off copy also holds the port values of each mode.
        if line.startswith("mode "):
            continue
        match = CHAIN.match(line)
        if match:
            index, domain, length, scan_in, scan_out = match.groups()[:5]
            chains.append({"index": int(index), "domain": domain, "length": int(length),
                           "in": int(scan_in), "out": int(scan_out), "flops": []})
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["flops"].append(line.strip())
        else:
            # Lock-up latches, inverters or any other element would change the expected data,
            # so a line this parser does not know stops the check.
            sys.exit(f"{path}:{number}: unknown line in the chain description: {line.strip()}")
    return chains, inverting


def verilog_name(name):
    # The database escapes brackets and other special characters with a backslash, whereas the
    # netlist writes the whole name as one escaped identifier. A '/' separates the levels of a
    # netlist whose partitions are modules of their own, and each level is escaped apart.
    return ".".join("\\" + re.sub(r"\\(.)", r"\1", level) + " " for level in name.split("/"))


def probes(chains, top):
    # The cells are read in a function only when the testbench asks, which costs no events during the shift.
    lines = ["// Scan cell outputs of the netlist, in chain order from scan_in.",
             "module rrp_scan_cells;",
             "  function automatic void read_state(int chain, output logic value []);",
             "    case (chain)"]
    for chain in chains:
        lines.append(f"      {chain['index']}: begin")
        lines.append(f"        value = new[{chain['length'] + 1}];")
        for position, name in enumerate(chain["flops"], 1):
            lines.append(f"        value[{position}] = {top}.{verilog_name(name)}.QN;")
        lines.append("      end")
    lines += ["      default: value = new[1];", "    endcase", "  endfunction", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="scan chain description to testbench plusargs and cell probes")
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, required=True, help="scan ports of the block")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="plusargs file")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="probe module of the chain cells")
    parser.add_argument("--top", default="rrp_scan_tb.dut", help="instance path of the netlist")
    parser.add_argument("--unscanned", nargs="*", default=["u_core_occ", "u_dfi_occ", "u_apb_clock_mux"],
                        help="instances whose flops must stay off the chains")
    args = parser.parse_args()

    chains, inverting = parse(args.chains)
    if not inverting:
        sys.exit(f"{args.chains}: the description does not say whether a stage inverts")
    problems = []
    if len(chains) != args.count:
        problems.append(f"{len(chains)} chains for {args.count} scan ports")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            problems.append(f"chain {chain['index']} listed in place {position}")
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} has length {chain['length']} but lists {len(chain['flops'])} flops")
        if chain["length"] < 1:
            problems.append(f"chain {chain['index']} is empty")
    # A clock controller on a chain would take shifted data into its clock selection.
    for chain in chains:
        for name in chain["flops"]:
            plain = re.sub(r"\\(.)", r"\1", name)
            if any(plain.startswith(instance + ".") for instance in args.unscanned):
                problems.append(f"chain {chain['index']} holds {plain}")
    for port in ("in", "out"):
        used = sorted(chain[port] for chain in chains)
        if used != list(range(args.count)):
            problems.append(f"scan_{port} ports used: {used}")
    if problems:
        sys.exit("\n".join(f"{args.chains}: {problem}" for problem in problems))

    lines = [f"+chains={len(chains)}"]
    for chain in chains:
        prefix = f"+chain{chain['index']}_"
        lines += [f"{prefix}length={chain['length']}", f"{prefix}invert={chain['length'] % 2}",
                  f"{prefix}in={chain['in']}", f"{prefix}out={chain['out']}", f"{prefix}domain={chain['domain']}"]
    args.out.write_text("\n".join(lines) + "\n")
    args.cells.write_text(probes(chains, args.top))
    print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, every stage inverting")


if __name__ == "__main__":
    main()
