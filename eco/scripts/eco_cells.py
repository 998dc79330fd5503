#!/usr/bin/env python3
# ============================================================================
# eco_cells.py : cells that a patch adds to one netlist module
# ============================================================================
"""Compare one module of two gate netlists by the logic behind each net.

Names of combinational cells and nets change with every synthesis, so each
net is known by a signature: a port, a register output or a constant, else
its driving cell type with the signatures of its inputs. Buffers pass their
input's signature on. A cell of the patched netlist whose output signature
the reference lacks is new. Its inputs are named by the reference net of the
same signature where there is one, so that the list can be followed on the
released layout. A register whose input signature differs has its logic
built another way, which need not be another function.
"""

import argparse
import collections
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SYMMETRIC = re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor)\d")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
REGISTER = re.compile(r"sg13g2_s?df|sg13g2_dl")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORTS = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, path, module):
        text = open(path).read()
        match = re.search(r"^module %s\(.*?^endmodule" % re.escape(module), text, re.S | re.M)
        if not match:
            sys.exit("eco_cells: no module %s in %s" % (module, path))
        body = match.group(0)

        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORTS.findall(body):
            bits = [name] if not high else ["%s[%d]" % (name, i) for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        # cells[name] = (type, {pin: net}), driver[net] = (cell, pin)
        self.cells = {}
        self.driver = {}
        for cell_type, name, pins in INSTANCE.findall(body):
            connections = {pin: normal(net) for pin, net in PIN.findall(pins)}
            self.cells[name] = (cell_type, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        if not self.cells:
            sys.exit("eco_cells: no cells read from module %s in %s" % (module, path))

        self.signatures = {}

    def registers(self):
        return {register_name(name): name for name, (cell_type, _) in self.cells.items()
                if REGISTER.match(cell_type)}

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            missing = [net_in for net_in in self.inputs_of(current) if net_in not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            self.signatures[current] = self.compute(current)
            stack.pop()
        return self.signatures[net]

    def inputs_of(self, net):
        if net not in self.driver:
            return []
        cell, _ = self.driver[net]
        cell_type, connections = self.cells[cell]
        if REGISTER.match(cell_type):
            return []
        return [connected for pin, connected in connections.items() if pin not in OUTPUT_PINS]

    def compute(self, net):
        if net.startswith("1'b"):
            return "const:" + net
        if net not in self.driver:
            return "port:" + net if net in self.inputs else "undriven:" + net
        cell, pin = self.driver[net]
        cell_type, connections = self.cells[cell]
        if REGISTER.match(cell_type):
            return "reg:%s.%s" % (register_name(cell), pin)
        inputs = {p: self.signatures[n] for p, n in connections.items() if p not in OUTPUT_PINS}
        if BUFFER.match(cell_type):
            return inputs["A"]
        groups = collections.defaultdict(list)
        for p, value in inputs.items():
            groups[pin_class(cell_type, p)].append(value)
        text = "%s.%s(%s)" % (cell_kind(cell_type), pin,
                              ";".join("%s=%s" % (group, ",".join(sorted(values)))
                                       for group, values in sorted(groups.items())))
        return "cell:" + hashlib.sha1(text.encode()).hexdigest()[:16]


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance.lstrip("\\").strip())


def cell_kind(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


def pin_class(cell_type, pin):
    if SYMMETRIC.match(cell_type) and not pin.endswith("_N"):
        return "in"
    return re.sub(r"\d+$", "", pin)


def describe(netlist, reference, net):
    """A net by its name, or by the reference net with the same logic."""
    value = netlist.signature(net)
    if value.startswith(("reg:", "port:", "const:")):
        return value.split(":", 1)[1]
    if value in reference.by_signature:
        return "%s (reference)" % reference.by_signature[value]
    return "%s (new)" % net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    release = Netlist(options.release, options.module)
    patched = Netlist(options.patched, options.module)
    for netlist in (release, patched):
        netlist.by_signature = {}
        for net in sorted(netlist.driver):
            netlist.by_signature.setdefault(netlist.signature(net), net)

    lines = ["# generated by scripts/eco_cells.py", "# module %s" % options.module,
             "# reference %s" % options.release, "# patched   %s" % options.patched, ""]

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    old_registers = release.registers()
    new_registers = patched.registers()
    lines.append("== registers added")
    for name in sorted(set(new_registers) - set(old_registers)):
        cell_type, connections = patched.cells[new_registers[name]]
        lines.append("%-40s %-18s D <- %s" % (name, cell_type, describe(patched, release, connections["D"])))
    lines.append("== registers removed")
    for name in sorted(set(old_registers) - set(new_registers)):
        lines.append("%-40s %s" % (name, release.cells[old_registers[name]][0]))
    lines.append("== registers whose input logic differs")
    changed_registers = 0
    for name in sorted(set(old_registers) & set(new_registers)):
        old_d = release.signature(release.cells[old_registers[name]][1]["D"])
        new_d = patched.signature(patched.cells[new_registers[name]][1]["D"])
        if old_d != new_d:
            changed_registers += 1
            lines.append("%-40s D <- %s" % (name, describe(patched, release,
                                                            patched.cells[new_registers[name]][1]["D"])))

    # ------------------------------------------------------------------------
    # Combinational cells
    # ------------------------------------------------------------------------
    # A cell of the same name, type and output net in both is the released
    # cell: rewired where an input net changed, else only behind a change.
    old_count = collections.Counter(release.signature(net) for net in release.driver
                                    if not REGISTER.match(release.cells[release.driver[net][0]][0]))
    unmatched = []
    for net in sorted(patched.driver):
        cell, pin = patched.driver[net]
        cell_type, connections = patched.cells[cell]
        if REGISTER.match(cell_type) or BUFFER.match(cell_type):
            continue
        value = patched.signature(net)
        if old_count[value] > 0:
            old_count[value] -= 1
            continue
        unmatched.append((cell, pin, net))

    new_values = collections.Counter(patched.signature(net) for net in patched.driver)
    gone = {}
    for net in sorted(release.driver):
        cell, pin = release.driver[net]
        cell_type, _ = release.cells[cell]
        if REGISTER.match(cell_type) or BUFFER.match(cell_type):
            continue
        value = release.signature(net)
        if new_values[value] > 0:
            new_values[value] -= 1
            continue
        gone[cell] = (pin, net)

    added = []
    rewired = []
    behind = 0
    for cell, pin, net in unmatched:
        cell_type, connections = patched.cells[cell]
        old = release.cells.get(cell)
        if cell in gone and old[0] == cell_type and gone[cell] == (pin, net):
            del gone[cell]
            changes = ["%s=%s (was %s)" % (p, describe(patched, release, n), old[1].get(p))
                       for p, n in sorted(connections.items()) if old[1].get(p) != n]
            if changes:
                rewired.append("%-14s %-18s %s" % (cell, cell_type, ", ".join(changes)))
            else:
                behind += 1
            continue
        inputs = ", ".join("%s=%s" % (p, describe(patched, release, n))
                           for p, n in sorted(connections.items()) if p not in OUTPUT_PINS)
        added.append("%-14s %-18s %s=%s <- %s" % (cell, cell_type, pin, net, inputs))
    removed = ["%-14s %-18s %s=%s" % (cell, release.cells[cell][0], pin, net)
               for cell, (pin, net) in sorted(gone.items())]

    lines.append("== cells added")
    lines.extend(added)
    lines.append("== cells rewired")
    lines.extend(rewired)
    lines.append("== cells removed")
    lines.extend(removed)
    lines.append("== cells unchanged behind a change: %d" % behind)

    lines.append("== outputs with new logic")
    for port in sorted(patched.outputs):
        if port in patched.driver and port in release.driver and \
                patched.signature(port) != release.signature(port):
            lines.append(port)

    summary = ("eco_cells: %d registers added, %d removed, %d with other input logic, "
               "%d cells added, %d rewired, %d removed" %
               (len(set(new_registers) - set(old_registers)), len(set(old_registers) - set(new_registers)),
                changed_registers, len(added), len(rewired), len(removed)))
    lines.append("")
    lines.append(summary)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
