#!/usr/bin/env python3
"""Writes the scan flush testbench of a netlist: every chain of the order file is shifted with scan_en and
test_mode at 1, and each scan_out must show its first data after exactly the chain's length in shifts, then
the scan_in data of that many cycles before, inverted where the chain has an odd length."""

import argparse
import random
import re
from pathlib import Path

WINDOW = 256

# Integrated clock gate, written by hand because the Liberty reader gives the cell no function: a latch
# open while the clock is low holds the enable or the test enable, and the clock passes while it is set.
CLOCK_GATE = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append({"port": int(fields[1]), "length": int(fields[4]), "inverted": fields[5] == "inverted"})
    if not chains:
        raise SystemExit(f"{path}: no chain")
    return chains


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))
    return ports, sorted(set(re.findall(r"^\s*(ICG\w+)\s", text, re.M)))


def cut_link(args):
    """A bad input for the flush itself: one link of one chain is cut, its flop's SI tied low."""
    chain, position = (int(value) for value in args.cut.split(":"))
    flops, current = [], None
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif fields and current == chain:
            flops.append(fields[0].replace("\\", ""))
    flop = flops[position]
    text = Path(args.netlist).read_text()
    name = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop
    found = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"{flop} not found in {args.netlist}")
    start = found.start()
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"{flop} has no SI connection")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist_cut.v").write_text(text[:start] + instance + text[end:])
    print(f"cut chain {chain} before flop {position} ({flop})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", help="CHAIN:POSITION, writes a copy of the netlist whose flop there shifts from a constant")
    args = parser.parse_args()
    if args.cut:
        cut_link(args)
        return

    chains = read_chains(args.chains)
    ports, clock_gates = read_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            raise SystemExit(f"{args.top} has no port {needed}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    generator = random.Random(args.seed)
    cycles = max(chain["length"] for chain in chains) + WINDOW
    lines = ["module scan_flush_tb;", "", "  logic clk = 1'b0;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        if name != "clk":
            lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines.append("")
    for chain in chains:
        bits = "".join(str(generator.randint(0, 1)) for _ in range(cycles))
        lines.append(f"  localparam logic [0:{cycles - 1}] DATA_{chain['port']} = {cycles}'b{bits};")
    lines += ["", "  always #5 clk = ~clk;", ""]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.top} dut (", connections, "  );", ""]

    lines += ["  integer cycle;", "  integer errors;", ""]
    lines += ["  initial begin", "    errors = 0;"]
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "scan_en", "test_mode", "scan_in"):
            lines.append(f"    {name} = '0;")
    lines += ["    scan_en = 1'b1;", "    test_mode = 1'b1;", "    scan_in = '0;"]
    lines += ["    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles]
    for chain in chains:
        lines.append(f"      scan_in[{chain['port']}] = DATA_{chain['port']}[cycle];")
    lines += ["      @(posedge clk);", "      @(negedge clk);"]
    for chain in chains:
        port, length = chain["port"], chain["length"]
        flip = "~" if chain["inverted"] else ""
        lines += [
            f"      if (cycle < {length - 1} && scan_out[{port}] !== 1'bx) begin",
            f"        $error(\"chain {port}: scan_out shows data after %0d shifts, before the {length} of its flops\", cycle + 1);",
            "        errors = errors + 1;",
            "      end",
            f"      if (cycle >= {length - 1} && cycle < {length - 1 + WINDOW} && scan_out[{port}] !== {flip}DATA_{port}[cycle - {length - 1}]) begin",
            f"        $error(\"chain {port}: shift %0d gives %b, expected %b\", cycle + 1, scan_out[{port}], {flip}DATA_{port}[cycle - {length - 1}]);",
            "        errors = errors + 1;",
            "      end",
        ]
    lines += ["    end"]
    lines += ["    if (errors == 0)"]
    summary = ", ".join(f"chain {c['port']} {c['length']} flops {'inverted' if c['inverted'] else 'upright'}" for c in chains)
    lines += [f"      $display(\"scan flush: pass, {len(chains)} chains ({summary}), {WINDOW} bits each\");"]
    lines += ["    else", "      $error(\"scan flush: %0d mismatches\", errors);", "    $finish;", "  end", "", "endmodule", ""]
    (out / "scan_flush_tb.sv").write_text("\n".join(lines))

    gates = "\n".join(CLOCK_GATE.format(name=name) for name in clock_gates)
    (out / "clock_gates.sv").write_text(gates)
    print(f"scan flush testbench: {len(chains)} chains, {cycles} shifts, clock gates {' '.join(clock_gates) or 'none'}")


if __name__ == "__main__":
    main()
