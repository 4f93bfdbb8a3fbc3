#!/usr/bin/env python3
"""Writes the inputs of the top's scan flush: one netlist with the banks' own netlist and a wrapper that
runs ring_clk from clk, since the flush clocks one port, and one chain file that adds the chains through
the banks, each as long as the bank's chain that it passes, to the top's own."""

import argparse
import re
from pathlib import Path


def module_ports(text, name):
    start = re.search(rf"^module {re.escape(name)}\b", text, re.M)
    if not start:
        raise SystemExit(f"no module {name}")
    body = text[start.end():text.index("endmodule", start.end())]
    return re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--first", type=int, nargs="+", required=True, help="first top chain of each block, in instance order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # wrapper: every port but ring_clk, which follows clk
    text = Path(args.netlist).read_text()
    ports = module_ports(text, args.top)
    names = [name.strip() for _, _, names in ports for name in names.split(",")]
    if "ring_clk" not in names or "clk" not in names:
        raise SystemExit(f"{args.top} lacks clk or ring_clk")
    kept = [name for name in names if name != "ring_clk"]
    wrapper = [f"module {args.top}_flush ({', '.join(kept)});"]
    for direction, width, group in ports:
        for name in group.split(","):
            if name.strip() != "ring_clk":
                wrapper.append(f" {direction} {width.strip() + ' ' if width else ''}{name.strip()};")
    connections = ",\n".join(f"    .{name}({'clk' if name == 'ring_clk' else name})" for name in names)
    wrapper += ["", f" {args.top} flushed (", connections, " );", "endmodule", ""]
    block = Path(args.block_netlist).read_text()
    (out / "netlist.v").write_text(text + "\n" + block + "\n" + "\n".join(wrapper))

    # the block's chains, numbered as the top's ports that reach them
    block_chains = []
    for line in Path(args.block_chains).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            block_chains.append((int(fields[1]), int(fields[4]), fields[5]))
    lines = Path(args.chains).read_text().splitlines()
    for first in args.first:
        for port, length, sense in block_chains:
            chain = first + port
            lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {length} {sense}")
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    print(f"scan flush inputs: {len(args.first)} blocks of {len(block_chains)} chains, wrapper {args.top}_flush")


if __name__ == "__main__":
    main()
