#!/usr/bin/env python3
# ============================================================================
# make_off_chain_bad.py : writes faulty off-chain lists for the checks
# ============================================================================

import argparse
import os
import re
import sys

ABSENT = "spare_spi_registers_0_dfrbp_9"
VERILOG_SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", re.M)
DEF_SCAN_FLOP = re.compile(r"^\s*-\s+(\S+)\s+sg13g2_sdf\w+", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write off-chain lists that the scan checks must refuse.")
    parser.add_argument("list", help="the off-chain list in use")
    parser.add_argument("design", help="netlist (.v) or DEF (.def) that the checks read")
    parser.add_argument("out")
    arguments = parser.parse_args()

    lines = open(arguments.list).read().splitlines()
    banner = [line for line in lines if not line.strip() or line.startswith("#")]
    entries = [line for line in lines if line.strip() and not line.startswith("#")]
    if not entries:
        print(f"make_off_chain_bad: {arguments.list} lists no flop")
        return 2
    text = open(arguments.design).read()
    if re.search(rf"(^|\s|\\){re.escape(ABSENT)}\s", text):
        print(f"make_off_chain_bad: {ABSENT} is in {arguments.design}, so it cannot stand for a missing flop")
        return 2
    pattern = DEF_SCAN_FLOP if arguments.design.endswith(".def") else VERILOG_SCAN_FLOP
    match = pattern.search(text)
    if not match:
        print(f"make_off_chain_bad: no scan flop in {arguments.design}")
        return 2
    chained = match.group(1).replace("\\", "")
    os.makedirs(arguments.out, exist_ok=True)

    # Every entry removed, so the flop in use counts as without scan
    with open(os.path.join(arguments.out, "empty.txt"), "w") as handle:
        handle.write("\n".join(banner) + "\n")
    print("make_off_chain_bad: empty.txt: the banner alone")

    # The entries in use and one flop that the layout does not hold
    with open(os.path.join(arguments.out, "absent.txt"), "w") as handle:
        handle.write("\n".join(lines + [f"{ABSENT}  a flop that the layout does not hold"]) + "\n")
    print(f"make_off_chain_bad: absent.txt: {ABSENT} added")

    # The entries in use and a scan flop of the chains
    with open(os.path.join(arguments.out, "chained.txt"), "w") as handle:
        handle.write("\n".join(lines + [f"{chained}  a flop that stands on a chain"]) + "\n")
    print(f"make_off_chain_bad: chained.txt: {chained} added")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"make_off_chain_bad: stopped by {type(error).__name__}: {error}")
        sys.exit(2)
