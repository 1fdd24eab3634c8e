#!/usr/bin/env python3
"""Scan chains of a netlist, as the placement stage reports them.

Walks each chain from scan_in through SI and QN, past buffers, delay cells
and inverters, to scan_out, and writes a line for each chain: its number,
flop count, the inverters passed and its first and last flop.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from metal_netlist import Netlist, next_scan_in, reaches_port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    lines = ["chain  flops   inverters first / last"]
    for chain in range(args.chains):
        net = "scan_in[%d]" % chain
        flops = []
        inverters = 0
        while True:
            found = next_scan_in(netlist, net)
            if found is None:
                break
            cell, _, inverted = found
            flops.append(cell)
            inverters += inverted
            net = netlist.cells[cell].pins.get("QN")
        if not flops or not reaches_port(netlist, net, "scan_out[%d]" % chain):
            sys.exit("chain %d does not reach scan_out (%d flops walked)" % (chain, len(flops)))
        lines.append("%-6d %-7d %-9d %s / %s" % (chain, len(flops), inverters % 2, flops[0], flops[-1]))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
