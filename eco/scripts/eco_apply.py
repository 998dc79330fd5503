#!/usr/bin/env python3
# ============================================================================
# eco_apply.py : gate change list applied to one netlist module
# ============================================================================
"""Apply an ECO list to one module of a gate netlist.

Every instance, pin and net that the list names must exist in the module,
unless a cell of the list drives the net, and every new net must have
exactly one driver. Any other line stops the run with exit 1 and no netlist
is written.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
SIMPLE = re.compile(r"[A-Za-z_]\w*$")


def escaped(name):
    return name if SIMPLE.match(name) else "\\%s " % name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    faults = []
    text = open(options.netlist).read()
    match = re.search(r"^module %s\(.*?^endmodule\n" % re.escape(options.module), text, re.S | re.M)
    if not match:
        sys.exit("eco_apply: FAIL no module %s in %s" % (options.module, options.netlist))
    body = match.group(0)

    # Nets and ports of the module, bus ports by bit
    nets = set(name.strip() for name in re.findall(r"^\s*wire\s+\\?(\S+)\s*;", body, re.M))
    buses = {}
    for high, low, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if high:
            buses[name] = (int(low), int(high))
        else:
            nets.add(name)
    instances = {}
    for cell_type, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        instances[name.lstrip("\\")] = cell_type

    def reference(net):
        bit = re.match(r"(\w+)\[(\d+)\]$", net)
        if bit and bit.group(1) in buses:
            return net
        return escaped(net)

    def known(net):
        bit = re.match(r"(\w+)\[(\d+)\]$", net)
        if bit and bit.group(1) in buses:
            low, high = buses[bit.group(1)]
            return low <= int(bit.group(2)) <= high
        return net in nets

    # ------------------------------------------------------------------------
    # List
    # ------------------------------------------------------------------------
    added = []
    moves = []
    drivers = {}
    for number, line in enumerate(open(options.list), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            pins = [tuple(word.split("=", 1)) for word in words[2 if words[0] == "connect" else 3:]]
            if any(len(pin) != 2 for pin in pins):
                raise ValueError
        except ValueError:
            faults.append("line %d: a pin is not PIN=NET" % number)
            continue
        if words[0] == "add" and len(words) > 3:
            cell_type, name = words[1], words[2]
            if name in instances:
                faults.append("line %d: instance %s exists already" % (number, name))
            added.append((number, cell_type, name, pins))
            for pin, net in pins:
                if pin in OUTPUT_PINS:
                    if known(net) and net not in drivers:
                        faults.append("line %d: %s.%s drives %s, which the module drives already" %
                                      (number, name, pin, net))
                    drivers.setdefault(net, []).append("%s.%s" % (name, pin))
        elif words[0] == "connect" and len(words) == 3:
            name = words[1]
            if name not in instances:
                faults.append("line %d: no instance %s" % (number, name))
            moves.append((number, name, pins[0]))
        else:
            faults.append("line %d: not an add or connect line" % number)

    for net, pins in drivers.items():
        if len(pins) > 1:
            faults.append("net %s has several drivers: %s" % (net, ", ".join(pins)))
    for number, _, name, pins in added:
        for pin, net in pins:
            if pin not in OUTPUT_PINS and not known(net) and net not in drivers:
                faults.append("line %d: %s.%s reads %s, which nothing drives" % (number, name, pin, net))
    for number, name, (pin, net) in moves:
        if not known(net) and net not in drivers:
            faults.append("line %d: %s.%s moves to %s, which nothing drives" % (number, name, pin, net))

    # ------------------------------------------------------------------------
    # Edit
    # ------------------------------------------------------------------------
    for number, name, (pin, net) in moves:
        pattern = re.compile(r"(^\s*sg13g2_\w+\s+%s\s*\((?:(?!\);).)*?\.%s\()[^)]*(\))" %
                             (re.escape(escaped(name).strip()), pin), re.S | re.M)
        body, count = pattern.subn(lambda found: found.group(1) + reference(net) + found.group(2), body, count=1)
        if count != 1:
            faults.append("line %d: instance %s has no pin %s" % (number, name, pin))

    if faults:
        for fault in faults:
            print("eco_apply: FAIL %s" % fault)
        sys.exit(1)

    # New nets are declared ahead of the first cell, new cells at the end
    new_nets = sorted(net for net in drivers if not known(net))
    first_cell = re.search(r"^\s*sg13g2_", body, re.M).start()
    body = body[:first_cell] + "".join("  wire %s;\n" % escaped(net) for net in new_nets) + body[first_cell:]
    lines = ["  %s %s (%s);" % (cell_type, escaped(name), ", ".join(".%s(%s)" % (pin, reference(net))
                                                                    for pin, net in pins))
             for _, cell_type, name, pins in added]
    body = body[:body.rindex("endmodule")] + "\n".join(lines) + "\nendmodule\n"

    with open(options.output, "w") as handle:
        handle.write(text[:match.start()] + body + text[match.end():])
    print("eco_apply: %d cells added, %d pins moved, %d nets added in %s" %
          (len(added), len(moves), len(new_nets), options.module))


if __name__ == "__main__":
    main()
