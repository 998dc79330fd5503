#!/usr/bin/env python3
# ============================================================================
# make_scan_bad.py : writes the scan shift check's failing netlists
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^(\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^(\s*(sg13g2_df\w+)\s+(spare_\S+)\s*\()(.*?)(\);)", re.M | re.S)


def scan_flops(text):
    """Scan flops in netlist order, with their SCD and Q nets and SCD span."""
    flops = []
    for match in INSTANCE.finditer(text):
        pins = {pin: (net, match.start(4) + pin_match.start(2), match.start(4) + pin_match.end(2))
                for pin_match in PIN.finditer(match.group(4))
                for pin, net in [pin_match.groups()]}
        if "SCD" in pins and "Q" in pins:
            flops.append({"name": match.group(3), "scd": pins["SCD"], "q": pins["Q"][0],
                          "reset": pins.get("RESET_B")})
    return flops


def linked(flops):
    """Flops whose scan input comes straight from another flop's Q, by name."""
    q_nets = {flop["q"] for flop in flops}
    return sorted((flop for flop in flops if flop["scd"][0] in q_nets), key=lambda flop: flop["name"])


def edit(text, changes):
    # An escaped name ends at white space, so one is kept after it.
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + net + (" " if net.startswith("\\") else "") + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write netlists whose scan chains are broken.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    candidates = linked(scan_flops(text))
    if len(candidates) < 4:
        print(f"make_scan_bad: only {len(candidates)} stitched flops in {arguments.netlist}")
        return 2
    os.makedirs(arguments.out, exist_ok=True)

    # One stitch cut: a flop a third of the way down the name order takes
    # its scan input from a constant.
    cut = candidates[len(candidates) // 3]
    _, start, end = cut["scd"]
    with open(os.path.join(arguments.out, "cut.v"), "w") as netlist:
        netlist.write(edit(text, [(start, end, "1'b0")]))
    print(f"make_scan_bad: cut.v: {cut['name']} SCD from 1'b0 in place of {cut['scd'][0]}")

    # Two flops swapped: halfway and three quarters down the name order, each
    # takes the scan input of the other.
    first = candidates[len(candidates) // 2]
    second = candidates[3 * len(candidates) // 4]
    changes = [(first["scd"][1], first["scd"][2], second["scd"][0]),
               (second["scd"][1], second["scd"][2], first["scd"][0])]
    with open(os.path.join(arguments.out, "swap.v"), "w") as netlist:
        netlist.write(edit(text, changes))
    print(f"make_scan_bad: swap.v: {first['name']} and {second['name']} exchange their scan inputs "
          f"({first['scd'][0]}, {second['scd'][0]})")

    # The core reset request without its test-mode gate: while the request
    # register holds a one, the core reset synchronizer is held in reset, as
    # before the fix of shifting through the soft-reset bits.
    flops = scan_flops(text)
    request = [flop for flop in flops if fnmatch.fnmatchcase(flop["name"], "*u_clock_reset[./]core_request$*")]
    stages = [flop for flop in flops if fnmatch.fnmatchcase(flop["name"], "*u_sync_core[./]u_sync[./]stage*")]
    if len(request) != 1 or len(stages) != 2 or not all(stage["reset"] for stage in stages):
        print(f"make_scan_bad: {len(request)} core reset requests and {len(stages)} core synchronizer stages found, "
              "1 and 2 expected")
        return 2
    changes = [(stage["reset"][1], stage["reset"][2], "scan_bad_request_n") for stage in stages]
    bad = edit(text, changes)
    source = request[0]["q"] + (" " if request[0]["q"].startswith("\\") else "")
    gate = (" wire scan_bad_request_n;\n"
            f" sg13g2_inv_1 scan_bad_request (.A({source}),\n"
            "    .Y(scan_bad_request_n));\n")
    end = bad.rindex("endmodule")
    with open(os.path.join(arguments.out, "ungated.v"), "w") as netlist:
        netlist.write(bad[:end] + gate + bad[end:])
    print(f"make_scan_bad: ungated.v: {', '.join(stage['name'] for stage in stages)} reset by "
          f"{request[0]['name']} alone")

    # A spare flop put to use without scan: its clock moves from its tie
    # cell to the clock net of the first stitched flop.
    spares = list(SPARE.finditer(text))
    clock = next((pin.group(2) for match in INSTANCE.finditer(text)
                  for pin in PIN.finditer(match.group(4)) if pin.group(1) == "CLK"), None)
    if not spares or clock is None:
        print(f"make_scan_bad: {len(spares)} spare flops and no clock net found, a spare flop expected")
        return 2
    spare = spares[0]
    pin = next(pin for pin in PIN.finditer(spare.group(4)) if pin.group(1) == "CLK")
    start = spare.start(4) + pin.start(2)
    end = spare.start(4) + pin.end(2)
    with open(os.path.join(arguments.out, "spare.v"), "w") as netlist:
        netlist.write(edit(text, [(start, end, clock)]))
    print(f"make_scan_bad: spare.v: {spare.group(3)} clocked from {clock} in place of {pin.group(2)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"make_scan_bad: stopped by {type(error).__name__}: {error}")
        sys.exit(2)
