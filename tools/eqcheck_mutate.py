#!/usr/bin/env python3
# ============================================================================
# eqcheck_mutate.py : one fault, the equivalence check's bad input
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Each gate and its complement, with the output pin of each
COMPLEMENTS = [
    ("sg13g2_and2_1", "X", "sg13g2_nand2_1", "Y"),
    ("sg13g2_and2_2", "X", "sg13g2_nand2_2", "Y"),
    ("sg13g2_or2_1", "X", "sg13g2_nor2_1", "Y"),
    ("sg13g2_or2_2", "X", "sg13g2_nor2_2", "Y"),
    ("sg13g2_xor2_1", "X", "sg13g2_xnor2_1", "Y"),
    ("sg13g2_buf_1", "X", "sg13g2_inv_1", "Y"),
    ("sg13g2_buf_2", "X", "sg13g2_inv_2", "Y"),
    ("sg13g2_buf_4", "X", "sg13g2_inv_4", "Y"),
]
SWAPS = {}
for first, first_pin, second, second_pin in COMPLEMENTS:
    SWAPS[first] = (first_pin, second, second_pin)
    SWAPS[second] = (second_pin, first, first_pin)
BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+")
PADS = re.compile(r"sg13g2_IOPad\w+")

# Pins that drive their net, and cells that hold state
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|s?dl|slgcp|lgcp|sighold)\w*")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--fault", choices=("invert", "stitch", "spare"), default="invert")
parser.add_argument("--boxes", default=r"RM_IHPSG13_\w+")
parser.add_argument("--spares", default=r"spare_\w+_inv_\d+")
parser.add_argument("--tails", default=r"scan_out_mux_\d+")
parser.add_argument("--index", type=int, default=0)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eqcheck_mutate.py: {message}")


text = Path(args.netlist).read_text()
top = re.search(rf"\bmodule\s+{re.escape(args.top)}\b", text)
if not top:
    fail(f"module {args.top} not found in {args.netlist}")
body_start = top.end()
body = text[body_start:text.find("endmodule", body_start)]

# ----------------------------------------------------------------------------
# Instances and nets of the top
# ----------------------------------------------------------------------------
instances = []
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
    cell, name, pins = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    connections = []
    for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
        for net in value.strip("{} \n").split(","):
            connections.append((pin, net.strip()))
    instances.append((match, cell, name, connections))

drivers = {}
for index, (_, cell, _, connections) in enumerate(instances):
    for pin, net in connections:
        if pin in OUTPUT_PINS or (pin == "pad" and "IOPadOut" in cell):
            drivers[net] = index

outputs = []
for width, name in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):\d+\]\s*)?(\w+)\s*;", body, re.M):
    outputs.append(name)
    outputs += [f"{name}[{bit}]" for bit in range(int(width or -1) + 1)]


# ----------------------------------------------------------------------------
# Gates seen at the compare points in the same clock
# ----------------------------------------------------------------------------
# The compare points are the outputs and the input pins of macros, which
# eqcheck compares at their pins. An inverted gate just before one differs
# in every state, so a trace from the reset shows it at once. A change
# that differs in few states, or lies behind registers, was seen to leave
# the check without an answer on the chip.
def cone(starts):
    depth = {}
    level = starts
    distance = 0
    while level:
        following = []
        for net in sorted(set(level)):
            index = drivers[net]
            _, cell, _, connections = instances[index]
            if SEQUENTIAL.fullmatch(cell) or index in depth:
                continue
            depth[index] = distance
            following += [source for _, source in connections if source in drivers]
        level = following
        distance += 1
    return depth


# A macro pin whose net a cell drives is one of its inputs.
boxes = re.compile(args.boxes)
macro_pins = []
for _, cell, _, connections in instances:
    if boxes.fullmatch(cell):
        macro_pins += [net for _, net in connections if net in drivers]

ranks = {}
for kind, starts in enumerate(([net for net in outputs if net in drivers], macro_pins)):
    for index, distance in cone(starts).items():
        ranks.setdefault(index, (distance, kind))

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def pin_text(pin, net):
    # An escaped name ends at white space, so one is kept after it.
    space = " " if net.startswith("\\") else ""
    return f".{pin}({net}{space})"


def with_pins(match, changes):
    def replace(found):
        pin = found.group(1)
        return pin_text(pin, changes[pin]) if pin in changes else found.group(0)
    return re.sub(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", replace, match.group(0))


def pick(candidates, what):
    if len(candidates) <= args.index:
        fail(f"{args.top} has {len(candidates)} {what}")
    return candidates[args.index]


def nearness(index):
    distance, kind = ranks[index]
    return f"{distance} gates before {('an output', 'a macro pin')[kind]}"


# One gate changed to its complement, logic before buffers, the nearest
# first, then the netlist's order
def invert():
    chosen = sorted((bool(BUFFERS.fullmatch(instances[index][1])), ranks[index], index)
                    for index in ranks if instances[index][1] in SWAPS)
    _, _, index = pick(chosen, "gates that can be inverted in the same clock as a compare point")
    match, cell, name, _ = instances[index]
    pin, complement, complement_pin = SWAPS[cell]
    line = re.sub(rf"\.{pin}(\s*\()", rf".{complement_pin}\1", match.group(0), count=1)
    line = line.replace(cell, complement, 1)
    return [(match, line)], [], (f"instance {name} changed from {cell} to {complement}, {nearness(index)}, "
                                 f"one of {len(chosen)} candidates")


# A chain's tail mux with its two inputs exchanged, so that the output pad
# shows the chain in functional mode. A flop with its D and SCD nets
# exchanged is no sure bad input: the flops nearest a compare point are
# BIST registers, and on one of them the check gave no answer.
def stitch():
    tails = [index for index, (_, cell, name, _) in enumerate(instances)
             if re.fullmatch(args.tails, name) and re.fullmatch(r"sg13g2_mux2_\d+", cell)]
    index = pick(tails, f"tail muxes named {args.tails}")
    match, cell, name, connections = instances[index]
    pins = dict(connections)
    line = with_pins(match, {"A0": pins["A1"], "A1": pins["A0"]})
    return [(match, line)], [], (f"tail mux {name} ({cell}) with A0 on {pins['A1']} and A1 on {pins['A0']}, "
                                 f"one of {len(tails)} candidates")


# A spare inverter taken off its tie and spliced after a logic gate that
# drives a compare point, which then differs in every state. A spare's
# constant output on one input of such a gate differs in few states, and
# the check gave no answer on the chip.
def spare():
    spares = [index for index, (_, cell, name, _) in enumerate(instances)
              if re.fullmatch(args.spares, name) and re.fullmatch(r"sg13g2_inv_\d+", cell)]
    if not spares:
        fail(f"no spare inverter of {args.top} matches {args.spares}")
    spare_match, spare_cell, spare_name, _ = instances[spares[0]]
    chosen = sorted((ranks[index], index) for index in ranks
                    if ranks[index][0] == 0 and not re.fullmatch(args.spares, instances[index][2])
                    and not any(kind.fullmatch(instances[index][1]) for kind in (BUFFERS, SEQUENTIAL, PADS)))
    _, index = pick(chosen, "logic gates that drive a compare point")
    match, cell, name, connections = instances[index]
    pin, net = next((pin, net) for pin, net in connections if pin in OUTPUT_PINS)
    splice = "bad_spare_input"
    spare_line = with_pins(spare_match, {"A": splice})
    spare_line = spare_line.replace("(", f"({pin_text('Y', net)},\n    ", 1)
    return [(spare_match, spare_line), (match, with_pins(match, {pin: splice}))], [splice], \
        (f"spare {spare_name} ({spare_cell}) spliced after {name} ({cell}), driving {net}, "
         f"{nearness(index)}, one of {len(chosen)} candidates")


# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
changes, wires, description = {"invert": invert, "stitch": stitch, "spare": spare}[args.fault]()
for match, line in sorted(changes, key=lambda change: change[0].start(), reverse=True):
    start = body_start + match.start()
    text = text[:start] + line + text[body_start + match.end():]
if wires:
    header_end = text.index(";", body_start) + 1
    text = text[:header_end] + "".join(f"\n wire {wire};" for wire in wires) + text[header_end:]
Path(args.output).write_text(text)
print(f"{args.output}: {description}")
