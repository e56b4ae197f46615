#!/usr/bin/env python3
# ==============================================================================
# q_delay.py - clock-to-output delay on every flop of a netlist, for simulation
# ==============================================================================
"""Copy a flat netlist with a delay behind the Q pin of every flop.

The kit's Verilog models switch a flop's Q in zero time. Icarus then orders
two flops on one clock edge only by the delta cycles of their clock paths,
and a flop whose clock passes more buffers than its neighbour's takes the
neighbour's new value. On the routed layout of run ps the port-capture
registers sit behind up to four extra clock buffers (port_skew.tcl), and
the scan-shift run lost 21 bits of chain 30 that way. With a clock-to-output
delay, as every real flop has, the order follows the clock instead.

Usage: q_delay.py NETLIST OUTPUT [DELAY_NS]
"""

import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df[a-z]*_[0-9]+)\s")
Q_PIN = re.compile(r"\.Q\((\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target = sys.argv[1], sys.argv[2]
    delay = float(sys.argv[3]) if len(sys.argv) == 4 else 0.1

    with open(source) as handle:
        lines = handle.read().split("\n")

    out = []
    assigns = []
    in_flop = False
    flops = 0
    for line in lines:
        if FLOP.match(line):
            in_flop = True
            flops += 1
            found = False
        if in_flop:
            match = Q_PIN.search(line)
            if match:
                name = f"yk_q_{len(assigns)}"
                assigns.append((name, match.group(1)))
                line = line[:match.start()] + f".Q({name})" + line[match.end():]
                found = True
            if line.rstrip().endswith(");"):
                in_flop = False
                if not found:
                    sys.exit(f"q_delay.py: a flop without a Q connection ends at: {line.strip()}")
        if line.strip() == "endmodule" and assigns:
            for name, net in assigns:
                out.append(f" assign #{delay} {net} = {name};")
        out.append(line)

    if flops == 0 or len(assigns) != flops:
        sys.exit(f"q_delay.py: {flops} flops, {len(assigns)} Q pins rewritten")

    # Icarus wants a net declared before its first use, so the new wires go
    # right after the module's port list
    header_end = None
    for index, line in enumerate(out):
        if line.lstrip().startswith("module "):
            header_end = index
        if header_end is not None and line.rstrip().endswith(");"):
            header_end = index
            break
    if header_end is None:
        sys.exit("q_delay.py: no module header")
    out[header_end + 1:header_end + 1] = [f" wire {name};" for name, _ in assigns]
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(out))
    print(f"q_delay.py: {flops} flops given {delay} ns from clock to Q")


if __name__ == "__main__":
    main()
