#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design held to floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

import off_chain_list

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# ------------------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------------------
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 3.0
HALO_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


CHIP = {
    "macros": {
        "fs0": (r"u_frame_builder/u_fs0/u_sram$", "MX"),
        "fs1": (r"u_frame_builder/u_fs1/u_sram$", "MX"),
        "fs2": (r"u_frame_builder/u_fs2/u_sram$", "R0"),
        "fs3": (r"u_frame_builder/u_fs3/u_sram$", "R0"),
        "gm0": (r"u_group_formatter/u_gm0/u_sram$", "R0"),
        "gm1": (r"u_group_formatter/u_gm1/u_sram$", "R0"),
        "gm2": (r"u_group_formatter/u_gm2/u_sram$", "R0"),
        "sb": (r"u_sccc/u_sb/u_sram$", "MX"),
        "tx": (r"^u_tx_model$", "R0"),
    },
    "pads_per_side": 16,
    "pad_signals": {
        "west": ["ts_main_clk"] + bus("ts_main_data", 8) + ["ts_main_valid", "ts_main_sync"],
        "south": ["clk", "ts_ens_clk"] + bus("ts_ens_data", 8) + ["ts_ens_valid", "ts_ens_sync"],
        "east": ["ts_out_clk"] + bus("ts_out_data", 8) + ["ts_out_valid", "ts_out_sync"],
        "north": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "rst_n",
                  "frame_pulse", "status", "test_mode", "scan_en"],
    },
    "pad_supplies": {
        "west": {"VDD": 2, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
        "south": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
        "east": {"VDD": 1, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
        "north": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    },
    "clock_pad": ("clk", "south", "west"),
    "scan_in": bus("ts_main_data", 8),
    "scan_out": bus("ts_out_data", 8),
    "scan_chains": 8,
    "partition": ("u_tx_model", 2),
}

TX_MODEL = {
    "macros": {
        "il0": (r"u_il0/u_sram$", "MX"),
        "il1": (r"u_il1/u_sram$", "R0"),
    },
    "port_sides": {"west", "north"},
    "scan_in": bus("scan_in", 2),
    "scan_out": bus("scan_out", 2),
    "scan_chains": 2,
    "partition": None,
}

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
FLOP = re.compile(r"^sg13g2_s?df\w+_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
PASS = [(re.compile(r"^sg13g2_(buf|dlygate\w+)_\d+$"), ["A"], ["X"]),
        (re.compile(r"^sg13g2_inv_\d+$"), ["A"], ["Y"]),
        (re.compile(r"^sg13g2_mux2_\d+$"), ["A0", "A1"], ["X"])]
NOT_CELL_AREA = re.compile(r"^sg13g2_(fill|decap)_\d+$")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").replace(".", "/")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def flow_settings(config):
    names = ["DESIGN_NAME", "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER",
             "MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "PLATFORM_DIR"]
    printer = "\n".join(f"\t@echo '{n}=$({n})'" for n in names)
    text = (f"include {os.path.abspath(config)}\n"
            "include $(PLATFORM_DIR)/config.mk\n"
            f"settings:\n{printer}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(text)
        makefile = handle.name
    try:
        env = dict(os.environ)
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile, "settings"],
                                capture_output=True, text=True, env=env, cwd=ROOT)
    finally:
        os.unlink(makefile)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        settings[key] = value.strip()
    for name in ["DESIGN_NAME", "CORE_AREA", "MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF"]:
        if not settings.get(name):
            raise CheckError(f"the flow setting {name} is empty")
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = defaultdict(list)


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} does not exist")
        master = None
        pin = None
        use = "SIGNAL"
        direction = "INPUT"
        for raw in open(path, errors="replace"):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif pin is None and words[0] == "CLASS":
                master.cls = " ".join(w for w in words[1:] if w != ";")
            elif pin is None and words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, use, direction = words[1], "SIGNAL", "INPUT"
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                master.pins[pin] = (direction, use)
                pin = None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT":
                master.pin_rects[pin].append(tuple(float(w) for w in words[1:5]))
    return masters


def pin_edges(master):
    """Master edges that hold signal pins."""
    edges = set()
    for pin, rects in master.pin_rects.items():
        if master.pins.get(pin, ("", "SIGNAL"))[1] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in rects:
            if y1 < 1.0:
                edges.add("bottom")
            if y2 > master.height - 1.0:
                edges.add("top")
            if x1 < 1.0:
                edges.add("left")
            if x2 > master.width - 1.0:
                edges.add("right")
    return edges


TURN = {
    "R0": {"bottom": "bottom", "top": "top", "left": "left", "right": "right"},
    "MX": {"bottom": "top", "top": "bottom", "left": "left", "right": "right"},
    "MY": {"bottom": "bottom", "top": "top", "left": "right", "right": "left"},
    "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
}
DEF_ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0.0
        self.orient = "R0"
        self.halo = None
        self.box = None


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} does not exist")
    text = open(path, errors="replace").read()
    design = {"units": 1000.0, "die": None, "components": {}, "nets": {}, "pins": {},
              "blockages": [], "wire_layers": defaultdict(set), "pin_layers": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError("DEF has no DIEAREA rectangle")
    design["die"] = tuple(int(v) / units for v in match.groups())

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = tokens_of(statement)
        if len(words) < 3 or words[0] != "-":
            continue
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                component.status = word
                component.x = int(words[index + 2]) / units
                component.y = int(words[index + 3]) / units
                component.orient = DEF_ORIENT.get(words[index + 5], words[index + 5])
                index += 6
                continue
            if word == "HALO":
                start = index + 1
                if words[start] == "SOFT":
                    start += 1
                component.halo = tuple(int(v) / units for v in words[start:start + 4])
                index = start + 4
                continue
            index += 1
        design["components"][component.name] = component

    for statement in section("PINS").split(";"):
        words = tokens_of(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        layers = [words[i + 1] for i, w in enumerate(words[:-1]) if w == "LAYER"]
        design["pin_layers"][words[1]] = layers
        for i, word in enumerate(words[:-4]):
            if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                design["pins"][words[1]] = (int(words[i + 2]) / units, int(words[i + 3]) / units)

    # Pad nets are written as special nets, so both sections give connections.
    for name in ("SPECIALNETS", "NETS"):
        for statement in re.split(r";\s*\n", section(name)):
            words = tokens_of(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"].setdefault(net, []).extend(connections)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            for i, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    design["wire_layers"][net].add(words[i + 1])

    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            design["blockages"].append(("SOFT" in match.group(1),
                                        tuple(int(v) / units for v in match.groups()[1:])))
    return design


def place_boxes(design, masters):
    for component in design["components"].values():
        master = masters.get(component.master)
        if master is None:
            raise CheckError(f"no LEF for {component.master} ({component.name})")
        if component.status == "UNPLACED":
            continue
        width, height = master.width, master.height
        if component.orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)


def covered(strip, boxes, step=5.0):
    """True when every point of a 5 um lattice over the strip lies in a box."""
    x1, y1, x2, y2 = strip
    nx = max(1, int((x2 - x1) / step))
    ny = max(1, int((y2 - y1) / step))
    for i in range(nx + 1):
        for j in range(ny + 1):
            x = min(x1 + i * step, x2 - 1e-3) if i else x1 + 1e-3
            y = min(y1 + j * step, y2 - 1e-3) if j else y1 + 1e-3
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def line(self, group, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failures += 1

    def note(self, group, text):
        print(f"NOTE {group}: {text}")


def check_area(report, design, masters, core, settings, chip):
    die = design["die"]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    if chip:
        report.line("area", abs(die_w - die_h) < 1e-3, f"square die {die_w:.2f} x {die_h:.2f} um")
        report.line("area", abs(core_w - core_h) < 1e-3, f"square core {core_w:.2f} x {core_h:.2f} um")
    else:
        report.note("area", f"die {die_w:.2f} x {die_h:.2f} um, core {core_w:.2f} x {core_h:.2f} um")
    if settings.get("DIE_AREA"):
        wanted = tuple(float(v) for v in settings["DIE_AREA"].split())
        report.line("area", all(abs(a - b) < 1e-3 for a, b in zip(wanted, die)),
                    f"die matches DIE_AREA ({settings['DIE_AREA']})")
    cells = blocks = 0.0
    count = 0
    for component in design["components"].values():
        master = masters[component.master]
        if master.cls.startswith("BLOCK"):
            blocks += master.width * master.height
        elif master.cls.startswith("CORE") and not NOT_CELL_AREA.match(master.name):
            cells += master.width * master.height
            count += 1
    core_area = core_w * core_h
    utilization = 100.0 * (cells + blocks) / core_area
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE, UTILIZATION_PCT + UTILIZATION_TOLERANCE
    report.line("utilization", low <= utilization <= high,
                f"{utilization:.1f}% (cells {cells / 1e6:.3f} mm2 in {count}, macros {blocks / 1e6:.3f} mm2, "
                f"core {core_area / 1e6:.3f} mm2; target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f})")


def find_macros(report, design, masters, profile):
    found = {}
    for component in design["components"].values():
        if not masters[component.master].cls.startswith("BLOCK"):
            continue
        roles = [role for role, (pattern, _) in profile["macros"].items()
                 if re.search(pattern, plain(component.name))]
        if len(roles) != 1:
            report.line("macros", False, f"{component.name} matches {roles or 'no role'}")
            continue
        if roles[0] in found:
            report.line("macros", False, f"{roles[0]} matched twice")
        found[roles[0]] = component
    for role in profile["macros"]:
        if role not in found:
            report.line("macros", False, f"no macro for {role}")
    return found


def check_macros(report, design, masters, core, found, profile):
    cells = [c for c in design["components"].values()
             if c.box and masters[c.master].cls.startswith("CORE")]
    blocks = [c for c in design["components"].values() if masters[c.master].cls.startswith("BLOCK")]
    for role, component in sorted(found.items()):
        wanted = profile["macros"][role][1]
        name = plain(component.name)
        if component.box is None:
            report.line("macros", False, f"{role} {name} is not placed")
            continue
        report.line("orientation", component.orient == wanted,
                    f"{role} {component.orient}, wanted {wanted}")
        report.line("macros", component.status in ("FIXED", "FIRM"),
                    f"{role} placement {component.status}")
        box = component.box
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and \
            box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.line("macros", inside, f"{role} at ({box[0]:.2f}, {box[1]:.2f}) inside the core")
        for other in blocks:
            if other is not component and other.box and overlap(box, other.box):
                report.line("macros", False, f"{role} overlaps {plain(other.name)}")
        master = masters[component.master]
        turn = TURN.get(component.orient)
        if turn is None:
            report.line("keepout", False, f"{role} turned {component.orient}, which has no rule here")
            continue
        master_edges = sorted(pin_edges(master))
        if not master_edges:
            report.line("keepout", False, f"{role} master {master.name} shows no signal pin edge")
        # A DEF halo is written in the master's own terms and turns with it.
        halo = dict(zip(("left", "bottom", "right", "top"), component.halo or (0.0, 0.0, 0.0, 0.0)))
        for master_edge in master_edges:
            edge = turn[master_edge]
            depth = halo[master_edge]
            strip = {
                "left": (box[0] - HALO_UM, box[1], box[0], box[3]),
                "right": (box[2], box[1], box[2] + HALO_UM, box[3]),
                "bottom": (box[0], box[1] - HALO_UM, box[2], box[1]),
                "top": (box[0], box[3], box[2], box[3] + HALO_UM),
            }[edge]
            blocked = covered(strip, [b for soft, b in design["blockages"] if not soft])
            report.line("keepout", depth >= HALO_UM - 1e-6 or blocked,
                        f"{role} {edge} pin edge kept by a {depth:.1f} um halo"
                        + (" and a hard blockage" if blocked else ", no hard blockage"))
            open_core = strip[0] >= core[0] - 1e-6 and strip[1] >= core[1] - 1e-6 and \
                strip[2] <= core[2] + 1e-6 and strip[3] <= core[3] + 1e-6
            report.line("keepout", open_core, f"{role} {edge} pin edge faces {HALO_UM:.0f} um of core")
            intruders = [c.name for c in cells if overlap(c.box, strip)]
            intruders += [plain(b.name) for b in blocks if b is not component and b.box and overlap(b.box, strip)]
            report.line("keepout", not intruders,
                        f"{role} {edge} keep-out holds {len(intruders)} cells or macros"
                        + (f" (first {plain(intruders[0])})" if intruders else ""))


def check_chip_arrangement(report, design, core, found):
    if not all(role in found and found[role].box for role in
               ("fs0", "fs1", "fs2", "fs3", "gm0", "gm1", "gm2", "sb", "tx")):
        report.line("floorplan", False, "arrangement not judged, macros missing or unplaced")
        return
    box = {role: found[role].box for role in found}
    mid_x, mid_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    frame = [box[r] for r in ("fs0", "fs1", "fs2", "fs3")]
    report.line("floorplan", all(b[2] <= mid_x + 300 and b[3] <= mid_y + 300 for b in frame)
                and min(b[0] for b in frame) - core[0] < 100 and min(b[1] for b in frame) - core[1] < 100,
                "frame store 2 x 2 in the southwest")
    aligned = abs(box["fs0"][1] - box["fs1"][1]) < 1e-3 and abs(box["fs2"][1] - box["fs3"][1]) < 1e-3 \
        and abs(box["fs0"][0] - box["fs2"][0]) < 1e-3 and abs(box["fs1"][0] - box["fs3"][0]) < 1e-3 \
        and box["fs0"][0] < box["fs1"][0]
    report.line("floorplan", aligned, "frame store rows and columns aligned, FS0 and FS2 to the west")
    channel = box["fs2"][1] - box["fs0"][3]
    report.line("floorplan", 270.0 <= channel <= 330.0, f"frame-store channel {channel:.1f} um (300 +- 30)")
    top = max(abs(box[r][3] - core[3]) for r in ("gm0", "gm1", "gm2"))
    report.line("floorplan", top < 1.0, f"group memory on the north edge (largest gap {top:.2f} um)")
    frame_top = max(box["fs2"][3], box["fs3"][3])
    report.line("floorplan", box["sb"][1] >= frame_top - 1e-6 and box["sb"][0] < box["fs3"][2]
                and box["sb"][2] > box["fs2"][0], "SCCC block above the frame store")
    report.line("floorplan", abs(box["tx"][2] - core[2]) < 1.0 and abs(box["tx"][1] - core[1]) < 1.0,
                "tx_model in the southeast corner")
    east = max(box["fs0"][2], box["fs1"][2])
    mouth = (east - 20.0, box["fs0"][3] + HALO_UM, east, box["fs2"][1] - HALO_UM)
    soft = [b for is_soft, b in design["blockages"] if is_soft and overlap(b, mouth)]
    report.line("floorplan", bool(soft), f"{len(soft)} soft placement blockages at the frame-store channel's east mouth")


def side_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2],
            "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def check_pads(report, design, profile):
    die = design["die"]
    pads = defaultdict(list)
    nets_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            nets_of[inst][pin] = net
    corners = fillers = bonds = 0
    for component in design["components"].values():
        if component.master == "sg13g2_Corner":
            corners += 1
        elif component.master.startswith("sg13g2_Filler"):
            fillers += 1
        elif component.master.startswith("bondpad"):
            bonds += 1
        if not component.master.startswith("sg13g2_IOPad"):
            continue
        if component.box is None:
            report.line("pads", False, f"{component.name} is not placed")
            continue
        side = side_of(component.box, die)
        if component.master in SUPPLY_PADS:
            kind = SUPPLY_PADS[component.master]
        else:
            kind = nets_of[component.name].get("pad", "")
        pads[side].append((component, kind))
    report.line("pads", corners == 4, f"{corners} corner cells")
    report.line("pads", bonds == sum(len(v) for v in pads.values()), f"{bonds} bond pads")
    for side in ("west", "south", "east", "north"):
        entries = pads[side]
        report.line("pads", len(entries) == profile["pads_per_side"], f"{side}: {len(entries)} pads")
        signals = sorted(kind for _, kind in entries if kind not in SUPPLY_PADS.values())
        wanted = sorted(profile["pad_signals"][side])
        missing = sorted(set(wanted) - set(signals))
        extra = sorted(set(signals) - set(wanted))
        report.line("pads", not missing and not extra,
                    f"{side}: {len(signals)} signal pads" + (f", missing {missing}" if missing else "")
                    + (f", not of this side {extra}" if extra else ""))
        supplies = defaultdict(int)
        for _, kind in entries:
            if kind in SUPPLY_PADS.values():
                supplies[kind] += 1
        wanted_supplies = profile["pad_supplies"][side]
        report.line("pads", dict(supplies) == wanted_supplies,
                    f"{side}: supplies {dict(sorted(supplies.items()))}, wanted {dict(sorted(wanted_supplies.items()))}")
        horizontal = side in ("south", "north")
        ordered = sorted(entries, key=lambda e: e[0].box[0] if horizontal else e[0].box[1])
        for (first, kind_a), (second, kind_b) in zip(ordered, ordered[1:]):
            gap = (second.box[0] - first.box[2]) if horizontal else (second.box[1] - first.box[3])
            if kind_a in SUPPLY_PADS.values() and kind_b in SUPPLY_PADS.values() and gap < 1.0 - 1e-6:
                report.line("pads", False, f"{first.name} and {second.name} abut with no I/O filler")
    pad_name, side, corner = profile["clock_pad"]
    entries = pads[side]
    horizontal = side in ("south", "north")
    if entries:
        ordered = sorted(entries, key=lambda e: e[0].box[0] if horizontal else e[0].box[1])
        if corner in ("east", "north"):
            ordered.reverse()
        report.line("pads", ordered[0][1] == pad_name,
                    f"{pad_name} pad next to the {side}{corner} corner (first is {ordered[0][1] or ordered[0][0].name})")
    report.note("pads", f"{fillers} I/O fillers")


def check_layers(report, design, settings, chip):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    report.line("layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                f"flow routes signals on {low} to {high}")
    above = sorted(net for net, layers in design["wire_layers"].items()
                   if layers - set(SIGNAL_LAYERS))
    wired = sum(1 for layers in design["wire_layers"].values() if layers)
    report.line("layers", not above, f"{wired} routed signal nets, {len(above)} above Metal5"
                + (f" (first {above[0]})" if above else ""))
    if not wired:
        report.note("layers", "no signal wiring yet, only the settings are judged")
    ports_above = sorted(p for p, layers in design["pin_layers"].items()
                         if any(layer not in SIGNAL_LAYERS for layer in layers))
    if chip:
        report.note("layers", f"{len(ports_above)} ports sit on bond pads above Metal5")
    else:
        supplies = {"VDD", "VSS"}
        wrong = [p for p in ports_above if p not in supplies]
        report.line("layers", not wrong, f"{len(wrong)} signal ports above Metal5")


def check_port_sides(report, design, profile):
    die = design["die"]
    wrong, unplaced = [], []
    for port in design["pin_layers"]:
        if port in ("VDD", "VSS"):
            continue
        if port not in design["pins"]:
            unplaced.append(port)
            continue
        x, y = design["pins"][port]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(gaps, key=gaps.get) not in profile["port_sides"]:
            wrong.append(port)
    report.line("pads", not unplaced, f"{len(unplaced)} signal ports unplaced")
    report.line("pads", not wrong, f"{len(wrong)} signal ports off the {' and '.join(sorted(profile['port_sides']))} edges"
                + (f" (first {wrong[0]})" if wrong else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_scan(report, design, masters, profile, chip, listed=None):
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    components = design["components"]

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT"
        master = masters[components[inst].master]
        return master.pins.get(pin, ("INPUT", "SIGNAL"))[0]

    def pass_rule(master):
        for pattern, inputs, outputs in PASS:
            if pattern.match(master):
                return inputs, outputs
        return None

    scan_out_nets = {}
    scan_in_nets = {}
    if chip:
        for component in components.values():
            if not component.master.startswith("sg13g2_IOPad"):
                continue
            port = pins_of[component.name].get("pad")
            if port in profile["scan_out"] and "c2p" in pins_of[component.name]:
                scan_out_nets[pins_of[component.name]["c2p"]] = port
            if port in profile["scan_in"] and "p2c" in pins_of[component.name]:
                scan_in_nets[port] = pins_of[component.name]["p2c"]
    else:
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN" and pin in profile["scan_out"]:
                    scan_out_nets[net] = pin
                if inst == "PIN" and pin in profile["scan_in"]:
                    scan_in_nets[pin] = net
    for port in profile["scan_in"]:
        if port not in scan_in_nets:
            report.line("scan", False, f"scan input {port} has no net")
    partition = profile["partition"]

    def next_links(net):
        """Scan elements and scan outputs reached from a net through buffers and muxes."""
        # Repair can leave long strings of buffers and inverter pairs on a
        # high-fanout net, so the search goes deep.
        links, outputs, seen, frontier = [], [], {net}, [net]
        for _ in range(64):
            following = []
            for current in frontier:
                if current in scan_out_nets:
                    outputs.append(scan_out_nets[current])
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" or direction(inst, pin) != "INPUT":
                        continue
                    master = components[inst].master
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        links.append(("flop", inst))
                    elif LOCKUP.match(master) and pin == "D":
                        links.append(("latch", inst))
                    elif partition and inst == partition[0] and pin.startswith("scan_in["):
                        links.append(("partition", pin))
                    else:
                        rule = pass_rule(master)
                        if rule and pin in rule[0]:
                            for out in rule[1]:
                                out_net = pins_of[inst].get(out)
                                if out_net and out_net not in seen:
                                    seen.add(out_net)
                                    following.append(out_net)
            frontier = following
            if not frontier:
                break
        return links, outputs

    chains = []
    chained = set()
    partition_pins = []
    for port in profile["scan_in"]:
        if port not in scan_in_nets:
            continue
        net = scan_in_nets[port]
        flops = 0
        crossings = []
        end = None
        fault = None
        for _ in range(200000):
            links, outputs = next_links(net)
            if len(links) > 1:
                fault = f"forks to {len(links)} scan inputs"
                break
            if not links:
                if len(outputs) == 1:
                    end = outputs[0]
                else:
                    fault = f"ends after {flops} flops without reaching a scan output"
                break
            kind, item = links[0]
            if kind == "partition":
                crossings.append(item)
                net = pins_of[partition[0]].get(item.replace("scan_in", "scan_out"))
            else:
                if item in chained:
                    fault = f"meets {item} a second time"
                    break
                chained.add(item)
                if kind == "flop":
                    flops += 1
                outputs_of = [pins_of[item].get(p) for p in ("Q", "Q_N")]
                net = next((n for n in outputs_of if n and design["nets"].get(n)), None)
            if net is None:
                fault = f"stops at {plain(item)}, whose output is on no net"
                break
        chains.append((port, end, flops, crossings, fault))
        partition_pins += crossings

    for port, end, flops, crossings, fault in chains:
        text = f"{port} -> {end or '?'}: {flops} flops" + (f", through {', '.join(crossings)}" if crossings else "")
        report.line("scan", fault is None, text + (f", {fault}" if fault else ""))
    ends = [end for _, end, _, _, fault in chains if fault is None]
    report.line("scan", len(ends) == profile["scan_chains"] and sorted(ends) == sorted(profile["scan_out"]),
                f"{len(ends)} complete chains of {profile['scan_chains']}, each scan output used once")
    if partition:
        wanted = [f"scan_in[{i}]" for i in range(partition[1])]
        through = [c for c in chains if c[3]]
        report.line("scan", sorted(partition_pins) == wanted and len(through) == partition[1],
                    f"{len(through)} chains through {partition[0]} ({', '.join(sorted(partition_pins)) or 'none'})")
    # A spare flop waits with its clock on a tie cell and its outputs unused.
    # It holds nothing that the design reads, so it needs no scan.
    def idle(name):
        clock = pins_of[name].get("CLK")
        drivers = [inst for inst, _ in design["nets"].get(clock, [])
                   if inst != "PIN" and TIE.match(components[inst].master)]
        used = [pin for pin in ("Q", "Q_N")
                if len(design["nets"].get(pins_of[name].get(pin), [])) > 1]
        return bool(drivers) and not used

    flops = [c.name for c in components.values() if FLOP.match(c.master)]
    spares = [name for name in flops if not SCAN_FLOP.match(components[name].master) and idle(name)]

    # Flops listed off the chains
    excepted = []
    if listed is not None:
        found = set()
        for component in components.values():
            entry = off_chain_list.key(component.name)
            if entry not in listed:
                continue
            found.add(entry)
            name = plain(component.name)
            if component.name in chained:
                report.line("scan", False, f"{name} is listed off the chains but stands on a chain")
            elif SCAN_FLOP.match(component.master):
                report.line("scan", False, f"{name} is listed off the chains but is a scan flop ({component.master})")
            elif not FLOP.match(component.master):
                report.line("scan", False, f"{name} is listed off the chains but is a {component.master}, not a flop")
            elif component.name in spares:
                report.line("scan", False, f"{name} is listed off the chains but is an idle spare")
            else:
                excepted.append(component.name)
        for entry, (name, _) in sorted(listed.items()):
            if entry not in found:
                report.line("scan", False, f"{name} is listed off the chains but is not in the design")
        report.note("scan", f"{len(excepted)} flops without scan accepted by the off-chain list"
                    + (f": {', '.join(sorted(plain(name) for name in excepted))}" if excepted else ""))
    flops = [name for name in flops if name not in spares and name not in excepted]
    plain_flops = [name for name in flops if not SCAN_FLOP.match(components[name].master)]
    unchained = [name for name in flops if name not in chained]
    if spares:
        report.note("scan", f"{len(spares)} idle spare flops (clock tied, outputs unused) left out")
    report.line("scan", not plain_flops, f"{len(flops)} flops, {len(plain_flops)} without a scan input")
    report.line("scan", not unchained, f"{len(unchained)} flops in no chain"
                + (f" (first {plain(unchained[0])})" if unchained else ""))
    lengths = [c[2] for c in chains if c[4] is None]
    if lengths:
        report.note("scan", f"chain lengths {min(lengths)} to {max(lengths)} flops")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
GROUPS = ["area", "macros", "pads", "layers", "scan"]


def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan and scan targets.")
    parser.add_argument("def_file", help="DEF of the floorplan or of the placed design")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "herschelite", "config.mk"),
                        help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a partition's")
    parser.add_argument("--scan", choices=["stitched", "unstitched"], default="stitched",
                        help="'unstitched' leaves the chains unjudged, for a DEF from before stitching")
    parser.add_argument("--off-chain", help="flip-flops kept off the chains by name, with reasons")
    parser.add_argument("--only", default=",".join(GROUPS),
                        help=f"comma-separated groups to judge, of {','.join(GROUPS)}")
    args = parser.parse_args()
    groups = [g for g in args.only.split(",") if g]
    unknown = [g for g in groups if g not in GROUPS]
    if unknown:
        parser.error(f"unknown groups {unknown}")

    report = Report()
    try:
        listed = None
        if args.off_chain:
            if "scan" not in groups or args.scan == "unstitched":
                raise CheckError("an off-chain list needs the scan group judged on stitched chains")
            try:
                listed = off_chain_list.read(args.off_chain)
            except off_chain_list.ListError as error:
                raise CheckError(str(error))
        settings = flow_settings(args.config)
        chip = settings["DESIGN_NAME"] == "herschelite"
        if not chip and settings["DESIGN_NAME"] != "tx_model":
            raise CheckError(f"no targets for level {settings['DESIGN_NAME']}")
        profile = CHIP if chip else TX_MODEL
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings.get("ADDITIONAL_LEFS", "").split() + args.lef
        if chip:
            platform = settings["PLATFORM_DIR"]
            lefs += [os.path.join(platform, "lef", "sg13g2_io.lef"), os.path.join(platform, "lef", "bondpad_70x70.lef")]
        masters = read_lef(dict.fromkeys(lefs))
        design = read_def(args.def_file)
        place_boxes(design, masters)
        core = tuple(float(v) for v in settings["CORE_AREA"].split())
        print(f"level {settings['DESIGN_NAME']}, {len(design['components'])} components, "
              f"{len(design['nets'])} nets, from {args.def_file}")
        for group in GROUPS:
            if group not in groups:
                report.note(group, "not judged in this run (--only)")
        if "area" in groups:
            check_area(report, design, masters, core, settings, chip)
        if "macros" in groups:
            found = find_macros(report, design, masters, profile)
            check_macros(report, design, masters, core, found, profile)
            if chip:
                check_chip_arrangement(report, design, core, found)
        if "pads" in groups:
            if chip:
                check_pads(report, design, profile)
            else:
                check_port_sides(report, design, profile)
        if "layers" in groups:
            check_layers(report, design, settings, chip)
        if "scan" in groups:
            if args.scan == "unstitched":
                report.note("scan", "not judged, the chains are stitched after the first global placement")
            else:
                check_scan(report, design, masters, profile, chip, listed)
    except CheckError as error:
        print(f"FAIL check: {error}")
        return 2
    if report.failures:
        print(f"floorplan check FAILED: {report.failures} items")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
