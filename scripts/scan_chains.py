#!/usr/bin/env python3
# ===================================================================
# scan_chains.py
# Chain lengths from the stitch report, as plusargs
# ===================================================================

import argparse
import re
import sys

CHAINS = 16
PCLK_CHAIN = 15
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s\w*df\w*_\d+\s", re.M)


def read_report(path):
    """Lines of the report: chain, clock, flops, first flop, last flop."""
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"unexpected line: {line.strip()}")
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write scan chain lengths as plusargs.")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_chains: {args.report}: {error}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {args.report} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, (clock, _) in chains.items():
        expected = "pclk" if chain == PCLK_CHAIN else "clk"
        if clock != expected:
            sys.exit(f"scan_chains: chain {chain} is on {clock}, not {expected}")

    # Every scan flop of the netlist has to be on a chain.
    with open(args.netlist) as netlist:
        scan_flops = len(SCAN_FLOP.findall(netlist.read()))
    listed = sum(flops for _, flops in chains.values())
    if scan_flops != listed:
        sys.exit(f"scan_chains: the report lists {listed} flops, the netlist has {scan_flops} scan flops")

    with open(args.output, "w") as plusargs:
        for chain in range(CHAINS):
            plusargs.write(f"+chain{chain}={chains[chain][1]}\n")
    print(f"scan_chains: {CHAINS} chains, {listed} flops, longest {max(f for _, f in chains.values())}")


if __name__ == "__main__":
    main()
