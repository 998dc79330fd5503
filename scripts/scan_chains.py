#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace and shift patterns for a netlist
# ============================================================================

import argparse
import fnmatch
import os
import random
import re
import sys

import off_chain_list

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Control registers are the flops whose value, if it ever reached a reset,
# would clear chains while they shift. Each pattern must match exactly the
# count given, so that a renamed register stops the check rather than
# dropping out of the pattern. Located registers are only reported with
# their chain and position.
LEVELS = {
    "herschelite": {
        "chains": 8,
        "scan_in": "ts_main_data[{chain}]",
        "scan_out": "ts_out_data[{chain}]",
        "scan_enable": "scan_en",
        "block": {"instance": "u_tx_model", "module": "tx_model", "chains": [0, 1]},
        "control": [
            ("CONTROL soft resets", "*u_registers[./]soft_resets[[]*", 3),
            ("CONTROL BIST start", "*u_registers[./]bist_start$*", 1),
            ("BIST holds", "*u_bist[./]hold_*", 2),
            ("BIST start of the partition", "*u_bist[./]tx_bist_start$*", 1),
            ("reset requests", "*u_clock_reset[./]*_request$*", 4),
        ],
        "located": [
            ("CONTROL IRQ_ACTIVE_LOW", "*u_registers[./]irq_active_low$*"),
        ],
    },
    "tx_model": {
        "chains": 2,
        "scan_in": "scan_in[{chain}]",
        "scan_out": "scan_out[{chain}]",
        "scan_enable": "scan_en",
        "block": None,
        "control": [],
        "located": [],
    },
}

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_(df\w+|dl[hl]\w*)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w+|clkbuf)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX2 = re.compile(r"^sg13g2_mux2_\d+$")
PAD_IN = re.compile(r"^sg13g2_IOPadIn$")
PAD_OUT = re.compile(r"^sg13g2_IOPad(Out|TriOut)\w+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")

STITCH_LINE = re.compile(r"Scan chain (\d+): (\d+) flops")


class CannotRun(Exception):
    pass


class Netlist:
    """One flat module as the router writes it: ports, instances and nets."""

    TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse(self.tokens(text))
        self.connect()

    def tokens(self, text):
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        return self.TOKEN.findall(text)

    def fail(self, what):
        raise CannotRun(f"{self.path}: {what}")

    def parse(self, tokens):
        position = 0
        count = len(tokens)

        def expect(token):
            nonlocal position
            if position >= count or tokens[position] != token:
                found = tokens[position] if position < count else "the end"
                self.fail(f"'{token}' expected, found '{found}'")
            position += 1

        def take():
            nonlocal position
            if position >= count:
                self.fail("ends inside a statement")
            position += 1
            return tokens[position - 1]

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def reference():
            """A net, a bit of a bus, a constant or a concatenation, MSB first."""
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += reference()
                    token = take()
                    if token == "}":
                        return bits
                    if token != ",":
                        self.fail(f"',' or '}}' expected in a concatenation, found '{token}'")
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower()
                value = value[1:].replace("_", "").lower()
                if base == "b":
                    digits = value.zfill(int(width))
                elif any(digit in "xz" for digit in value):
                    digits = value[-1] * int(width)
                else:
                    digits = bin(int(value, {"h": 16, "d": 10, "o": 8}[base]))[2:].zfill(int(width))
                return [f"1'b{digit}" for digit in digits[-int(width):]]
            net = name(token)
            if position < count and tokens[position] == "[":
                take()
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take()
                    low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            if net in self.widths:
                high, low = self.widths[net]
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            return [net]

        expect("module")
        self.top = name(take())
        while take() != ";":
            pass
        while position < count:
            keyword = take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    width = (high, low)
                while True:
                    net = name(take())
                    if width:
                        self.widths[net] = width
                    if keyword != "wire":
                        self.ports[net] = keyword
                    token = take()
                    if token == ";":
                        break
                    if token != ",":
                        self.fail(f"',' or ';' expected after {net}, found '{token}'")
                continue
            if keyword == "assign":
                target = reference()
                expect("=")
                source = reference()
                expect(";")
                if len(target) != len(source):
                    self.fail(f"assign of {len(source)} bits to {len(target)}")
                self.assigns += list(zip(target, source))
                continue
            master = name(keyword)
            instance = name(take())
            expect("(")
            pins = {}
            if tokens[position] != ")":
                while True:
                    expect(".")
                    pin = take()
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else reference()
                    expect(")")
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        self.fail(f"',' or ')' expected in {instance}, found '{token}'")
            else:
                take()
            expect(";")
            if instance in self.instances:
                self.fail(f"instance {instance} appears twice")
            self.instances[instance] = (master, pins)
        self.fail("no endmodule")

    def connect(self):
        self.pins_on = {}
        for instance, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pins_on.setdefault(net, []).append((instance, label))

    def port_net(self, port):
        base = port.split("[")[0]
        if base not in self.ports:
            self.fail(f"has no port {port}")
        return port

    def pin(self, instance, label):
        _, pins = self.instances[instance]
        if "[" in label:
            pin, bit = label[:-1].split("[")
            bits = pins.get(pin)
            if bits is None or int(bit) >= len(bits):
                return None
            return bits[len(bits) - 1 - int(bit)]
        bits = pins.get(label)
        if not bits:
            return None
        return bits[0]


# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
def idle_flops(netlist):
    """Flops that wait for a change, with the clock on a tie cell and no output in use."""
    idle = set()
    for name, (master, _) in netlist.instances.items():
        if not PLAIN_FLOP.match(master):
            continue
        clock = netlist.pin(name, "CLK")
        tied = any(TIE.match(netlist.instances[inst][0])
                   for inst, _ in netlist.pins_on.get(clock, []) if inst != name)
        used = any(len(netlist.pins_on.get(netlist.pin(name, pin), [])) > 1 for pin in ("Q", "Q_N"))
        if clock and tied and not used:
            idle.add(name)
    return idle


# ----------------------------------------------------------------------------
# Cell pin directions from the kit's models
# ----------------------------------------------------------------------------
def output_pins(model_files):
    outputs = {}
    for path in model_files:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read the cell models {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", match.group(2)):
                names.update(part.strip() for part in declaration.split(","))
            outputs[match.group(1)] = names
    if not outputs:
        raise CannotRun("no cell model found in " + " ".join(model_files))
    return outputs


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist, profile, outputs, block_tracer=None):
        self.netlist = netlist
        self.profile = profile
        self.outputs = outputs
        self.block_tracer = block_tracer
        self.block = profile["block"]
        self.drivers = {}
        for net, pins in netlist.pins_on.items():
            for instance, label in pins:
                if self.drives(instance, label):
                    self.drivers.setdefault(net, []).append((instance, label))
        for target, source in netlist.assigns:
            self.drivers.setdefault(target, []).append(("assign", source))
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in self.port_bits(port):
                    self.drivers.setdefault(net, []).append(("port", net))
        self.enable_nets = self.enable_tree()

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def drives(self, instance, label):
        master = self.netlist.instances[instance][0]
        pin = label.split("[")[0]
        if PAD_OUT.match(master):
            return pin == "pad"
        if self.block and instance == self.block["instance"]:
            return pin in self.block_tracer.block_outputs
        if master not in self.outputs:
            raise CannotRun(f"{self.netlist.path}: no model of {master} ({instance})")
        return pin in self.outputs[master]

    def enable_tree(self):
        """Nets that carry the scan enable, with their polarity."""
        enable = self.profile["scan_enable"]
        polarity = {enable: 0}
        frontier = [enable]
        while frontier:
            net = frontier.pop()
            for instance, label in self.netlist.pins_on.get(net, []):
                master, _ = self.netlist.instances[instance]
                following = None
                if PAD_IN.match(master) and label == "pad":
                    following = (self.netlist.pin(instance, "p2c"), 0)
                elif BUFFER.match(master) and label == "A":
                    following = (self.netlist.pin(instance, "X"), 0)
                elif INVERTER.match(master) and label == "A":
                    following = (self.netlist.pin(instance, "Y"), 1)
                if following and following[0] and following[0] not in polarity:
                    polarity[following[0]] = polarity[net] ^ following[1]
                    frontier.append(following[0])
        return polarity

    def chain(self, index):
        """Flops from scan input to scan output, and whether the chain inverts."""
        start = self.netlist.port_net(self.profile["scan_in"].format(chain=index))
        net = self.netlist.port_net(self.profile["scan_out"].format(chain=index))
        flops = []
        inverted = 0
        crossed = False
        seen = set()
        while net != start:
            if net in seen:
                return flops[::-1], inverted, f"loops back to net {net}"
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return flops[::-1], inverted, f"net {net} has {len(drivers)} drivers"
            instance, label = drivers[0]
            if instance == "port":
                return flops[::-1], inverted, f"starts at input port {net}"
            if instance == "assign":
                net = label
                continue
            master = self.netlist.instances[instance][0]
            following = None
            if SCAN_FLOP.match(master) and label in ("Q", "Q_N"):
                flops.append(instance)
                inverted ^= label == "Q_N"
                following = self.netlist.pin(instance, "SCD")
            elif BUFFER.match(master) and label == "X":
                following = self.netlist.pin(instance, "A")
            elif INVERTER.match(master) and label == "Y":
                inverted ^= 1
                following = self.netlist.pin(instance, "A")
            elif MUX2.match(master) and label == "X":
                select = self.netlist.pin(instance, "S")
                if select not in self.enable_nets:
                    return flops[::-1], inverted, f"passes mux {instance}, whose select is not the scan enable"
                following = self.netlist.pin(instance, "A0" if self.enable_nets[select] else "A1")
            elif PAD_OUT.match(master) and label == "pad":
                following = self.netlist.pin(instance, "c2p")
            elif PAD_IN.match(master) and label == "p2c":
                following = self.netlist.pin(instance, "pad")
            elif self.block and instance == self.block["instance"] and label.startswith("scan_out["):
                through = int(label[len("scan_out["):-1])
                if through != index or index not in self.block["chains"]:
                    return flops[::-1], inverted, f"leaves {instance} at {label}"
                inner, inner_inverted, fault = self.block_tracer.chain(through)
                if fault:
                    return flops[::-1], inverted, f"inside {instance}: {fault}"
                flops += [f"{instance}/{flop}" for flop in reversed(inner)]
                inverted ^= inner_inverted
                crossed = True
                following = self.netlist.pin(instance, f"scan_in[{through}]")
            else:
                return flops[::-1], inverted, f"passes {master} {instance} at {label}, which no chain should"
            if following is None:
                return flops[::-1], inverted, f"{instance} has nothing on the pin before {label}"
            if following.startswith("1'b"):
                return flops[::-1], inverted, f"{instance} is tied to {following} ahead of {label}"
            net = following
        if self.block and index in self.block["chains"] and not crossed:
            return flops[::-1], inverted, f"does not pass through {self.block['instance']}"
        return flops[::-1], inverted, None


class BlockTracer(Tracer):
    def __init__(self, netlist, outputs):
        self.block_outputs = {port for port, direction in netlist.ports.items() if direction == "output"}
        super().__init__(netlist, LEVELS[netlist.top], outputs)


def stitch_counts(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read the stitch log {path}: {error.strerror}")
    counts = {}
    for chain, flops in STITCH_LINE.findall(text):
        counts[int(chain)] = int(flops)
    if not counts:
        raise CannotRun(f"{path} has no 'Scan chain N: M flops' line")
    return counts


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def patterns(lengths, control_positions, seed):
    """One line a cycle: the scan input bits, and a flag for a control check.

    Five segments of the longest chain's length: ones, which leave every flop
    set; random bits arranged so that every control register holds a one at
    the segment's end while the rest of its chain holds random data; zeros;
    random bits; and alternating bits that push the last segment out.
    """
    generator = random.Random(seed)
    chains = len(lengths)
    span = max(lengths)
    cycles = 5 * span
    bits = [[0] * chains for _ in range(cycles)]
    for cycle in range(cycles):
        segment = cycle // span
        for chain in range(chains):
            if segment == 0:
                bits[cycle][chain] = 1
            elif segment in (1, 3):
                bits[cycle][chain] = generator.getrandbits(1)
            elif segment == 4:
                bits[cycle][chain] = (cycle + chain) & 1

    # A flop at position p (0 next to the scan input) holds, when outputs are
    # sampled in cycle c, the bit applied in cycle c - 1 - p.
    checks = {span, 2 * span}
    for chain, position in control_positions:
        bits[2 * span - 1 - position][chain] = 1
    return bits, checks


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write shift patterns.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--block-stitch-log")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--off-chain", help="flip-flops kept off the chains by name, with reasons")
    arguments = parser.parse_args()

    profile = LEVELS[arguments.level]
    try:
        listed = {}
        if arguments.off_chain:
            try:
                listed = off_chain_list.read(arguments.off_chain)
            except off_chain_list.ListError as error:
                raise CannotRun(str(error))
        outputs = output_pins(arguments.models)
        netlist = Netlist(arguments.netlist)
        if netlist.top != arguments.level:
            raise CannotRun(f"{arguments.netlist} holds {netlist.top}, not {arguments.level}")
        block_tracer = None
        expected = stitch_counts(arguments.stitch_log)
        if profile["block"]:
            if not arguments.block_netlist or not arguments.block_stitch_log:
                raise CannotRun(f"{arguments.level} needs the netlist and stitch log of {profile['block']['module']}")
            block = Netlist(arguments.block_netlist)
            if block.top != profile["block"]["module"]:
                raise CannotRun(f"{arguments.block_netlist} holds {block.top}, not {profile['block']['module']}")
            block_tracer = BlockTracer(block, outputs)
            block_counts = stitch_counts(arguments.block_stitch_log)
            for chain in profile["block"]["chains"]:
                if chain not in block_counts or chain not in expected:
                    raise CannotRun(f"the stitch logs give no length for chain {chain}")
                expected[chain] += block_counts[chain]
        missing = [chain for chain in range(profile["chains"]) if chain not in expected]
        if missing:
            raise CannotRun(f"{arguments.stitch_log} gives no length for chains {missing}")
        tracer = Tracer(netlist, profile, outputs, block_tracer)
    except CannotRun as error:
        print(f"scan_chains: {error}")
        return 2

    faults = 0
    report = []

    def line(ok, text):
        nonlocal faults
        faults += not ok
        report.append(f"{'PASS' if ok else 'FAIL'} {text}")

    # Chains, each against the length that the stitch step logged
    traced = {}
    chained = {}
    for chain in range(profile["chains"]):
        flops, inverted, fault = tracer.chain(chain)
        start = profile["scan_in"].format(chain=chain)
        end = profile["scan_out"].format(chain=chain)
        if fault:
            line(False, f"chain {chain} {start} -> {end}: {fault}, {len(flops)} flops traced back from the output")
            continue
        traced[chain] = (flops, inverted)
        through = profile["block"] and chain in profile["block"]["chains"]
        line(len(flops) == expected[chain],
             f"chain {chain} {start} -> {end}: {len(flops)} flops, {expected[chain]} in the stitch log"
             + (f", through {profile['block']['instance']}" if through else "")
             + (", inverting" if inverted else ""))
        for position, flop in enumerate(flops):
            if flop in chained:
                line(False, f"{flop} is on chains {chained[flop][0]} and {chain}")
            chained[flop] = (chain, position)

    netlists = [("", netlist)]
    if block_tracer:
        netlists.append((profile["block"]["instance"] + "/", block_tracer.netlist))

    # Flops listed off the chains
    excepted = set()
    found = set()
    for prefix, each in netlists:
        spares = idle_flops(each)
        for name, (master, _) in each.instances.items():
            full = prefix + name
            if off_chain_list.key(full) not in listed:
                continue
            found.add(off_chain_list.key(full))
            if full in chained:
                line(False, f"{full} is listed off the chains but stands on chain {chained[full][0]}")
            elif SCAN_FLOP.match(master):
                line(False, f"{full} is listed off the chains but is a scan flop ({master})")
            elif not PLAIN_FLOP.match(master):
                line(False, f"{full} is listed off the chains but is a {master}, not a flop")
            elif name in spares:
                line(False, f"{full} is listed off the chains but is an idle spare")
            else:
                excepted.add(full)
    for entry, (name, _) in sorted(listed.items()):
        if entry not in found:
            line(False, f"{name} is listed off the chains but is not in the netlist")
    if arguments.off_chain:
        report.append(f"NOTE {netlist.top}: {len(excepted)} flops without scan accepted by the off-chain list"
                      + (f": {', '.join(sorted(excepted))}" if excepted else ""))

    # Full scan: every flop of each netlist on a chain
    for prefix, each in netlists:
        scan = [prefix + name for name, (master, _) in each.instances.items() if SCAN_FLOP.match(master)]
        spares = idle_flops(each)
        plain = [name for name, (master, _) in each.instances.items()
                 if PLAIN_FLOP.match(master) and name not in spares and prefix + name not in excepted]
        if spares:
            report.append(f"NOTE {each.top}: {len(spares)} idle spare flops (clock tied, outputs unused) left out")
        off_chain = [name for name in scan if name not in chained]
        line(not off_chain and not plain,
             f"{each.top}: {len(scan)} scan flops, {len(scan) - len(off_chain)} on the traced chains, "
             f"{len(plain)} flops or latches without scan"
             + (f" (first off the chains: {off_chain[0]})" if off_chain else "")
             + (f" (first without scan: {plain[0]})" if plain else ""))

    # Control registers and their places
    control = []
    for label, pattern, count in profile["control"]:
        found = sorted(name for name, (master, _) in netlist.instances.items()
                       if SCAN_FLOP.match(master) and fnmatch.fnmatchcase(name, pattern))
        if len(found) != count:
            print(f"scan_chains: {len(found)} flops match '{pattern}' ({label}), {count} expected")
            return 2
        for flop in found:
            if flop not in chained:
                line(False, f"{label}: {flop} is on no traced chain")
                continue
            chain, position = chained[flop]
            control.append((flop, chain, position))
            report.append(f"     {label}: {flop}, chain {chain} position {position}")

    # Other registers whose place on the chains is reported. A netlist that
    # keeps one off the chains, as revision 0x11's spare flop is, gets a note,
    # and the full-scan line above judges it.
    for label, pattern in profile["located"]:
        found = sorted(name for name, (master, _) in netlist.instances.items()
                       if SCAN_FLOP.match(master) and fnmatch.fnmatchcase(name, pattern))
        placed = [flop for flop in found if flop in chained]
        for flop in placed:
            chain, position = chained[flop]
            report.append(f"     {label}: {flop}, chain {chain} position {position}")
        if not placed:
            report.append(f"NOTE {label}: no scan flop on the chains matches '{pattern}'")

    # Files for the testbench
    lengths = [expected[chain] for chain in range(profile["chains"])]
    inverts = [traced[chain][1] if chain in traced else 0 for chain in range(profile["chains"])]
    bits, checks = patterns(lengths, [(chain, position) for _, chain, position in control], arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as chains_file:
        for length, invert in zip(lengths, inverts):
            chains_file.write(f"{length} {invert}\n")
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as stimulus:
        stimulus.write(f"// written by scripts/scan_chains.py, seed {arguments.seed}\n")
        for cycle, row in enumerate(bits):
            flag = "1" if cycle in checks and control else "0"
            stimulus.write(flag + "".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(arguments.out, "scan_control.svh"), "w") as include:
        include.write("// written by scripts/scan_chains.py: control registers of the netlist\n")
        include.write(f"localparam int CONTROL_COUNT = {max(len(control), 1)};\n")
        include.write("wire [CONTROL_COUNT-1:0] control_bits = {\n")
        if control:
            include.write(",\n".join(f"  dut.\\{flop} .Q" for flop, _, _ in control) + "\n")
        else:
            include.write("  1'b1\n")
        include.write("};\n")
    with open(os.path.join(arguments.out, "cycles.txt"), "w") as cycles_file:
        cycles_file.write(f"{len(bits)}\n")

    if control:
        report.append(f"     {len(bits)} shift cycles, {len(control)} control registers checked at cycles "
                      + ", ".join(str(cycle) for cycle in sorted(checks)))
    else:
        report.append(f"     {len(bits)} shift cycles, no control registers at this level")
    with open(os.path.join(arguments.out, "trace.txt"), "w") as trace_file:
        trace_file.write("\n".join(report) + "\n")
    print("\n".join(f"scan_chains: {text}" for text in report))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_chains: stopped by {type(error).__name__}: {error}")
        sys.exit(2)
