#!/usr/bin/env python3
# ============================================================================
# board_timing.py : board-timing sheet from the sign-off timing reports
# ============================================================================

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHEET_MODES = ["func", "shift", "capture"]
SHEET_ROLES = ["slow", "fast"]
TOLERANCE_NS = 0.001

# Pins of each interface, by mode. A pin that no interface names in a mode
# where it carries a delay makes the sheet fail, so that none is lost.
INTERFACES = {
    "func": [
        ("Main-service TS input", "in", ["ts_main_data[*]", "ts_main_valid", "ts_main_sync"]),
        ("Ensemble TS input", "in", ["ts_ens_data[*]", "ts_ens_valid", "ts_ens_sync"]),
        ("SPI input", "in", ["spi_cs_n", "spi_mosi"]),
        ("Output TS", "out", ["ts_out_data[*]", "ts_out_valid", "ts_out_sync", "frame_pulse"]),
        ("Forwarded clock", "out", ["ts_out_clk"]),
        ("SPI output", "out", ["spi_miso"]),
        ("Interrupt and status", "out", ["irq", "status"]),
    ],
    "shift": [
        ("Scan inputs", "in", ["ts_main_data[*]"]),
        ("Other inputs", "in", ["*"]),
        ("Scan outputs", "out", ["ts_out_data[*]"]),
        ("Other outputs", "out", ["*"]),
    ],
    "capture": [
        ("Scan inputs", "in", ["ts_main_data[*]"]),
        ("Reset", "in", ["rst_n"]),
        ("Other inputs", "in", ["*"]),
        ("Scan outputs", "out", ["ts_out_data[*]"]),
        ("Other outputs", "out", ["*"]),
    ],
}

# Pins that carry a delay but reach no timed path, by mode
UNTIMED = {
    "func": {
        "ts_out_clk": "The pin is the source of ``ts_out_clk`` itself (section 3).",
    },
    "test": {
        "ts_main_clk": "Its clock mux selects ``clk`` while ``test_mode`` is high.",
        "ts_ens_clk": "Its clock mux selects ``clk`` while ``test_mode`` is high.",
        "spi_sclk": "Its clock mux selects ``clk`` while ``test_mode`` is high.",
        "spi_cs_n": "In test mode the pad reset takes its place as the clear of the SPI serial side.",
    },
}


class SheetError(Exception):
    pass


def fail(message):
    raise SheetError(message)


# ============================================================================
# Sign-off configuration
# ============================================================================
def load_config(path):
    config = {"mode": [], "corner": [], "port": [], "macro_pin": [], "crossing": []}
    seen = set()
    top = (ROOT / path).resolve()

    def merge(file):
        file = (ROOT / file).resolve()
        if file in seen:
            return
        seen.add(file)
        try:
            data = tomllib.loads(file.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {file}: {error}")
        for include in data.get("include", []):
            merge(include)
        if file == top:
            config["name"] = data.get("name", top.stem)
            config["design"] = data.get("design")
        config["mode"] += data.get("mode", [])
        config["crossing"] += data.get("crossing", [])
        for corner in data.get("corner", []):
            known = [c for c in config["corner"] if c["name"] == corner["name"]]
            if known:
                known[0].update(corner)
            else:
                config["corner"].append(dict(corner))
        timing = data.get("timing", {})
        config["port"] += timing.get("port", [])
        config["macro_pin"] += timing.get("macro_pin", [])

    merge(path)
    corners = {}
    for corner in config["corner"]:
        if "role" in corner:
            corners[corner["role"]] = corner["name"]
    for role in SHEET_ROLES:
        if role not in corners:
            fail(f"the sign-off configuration has no {role} corner")
    config["corners"] = corners
    config["modes"] = {mode["name"]: mode["sdc"] for mode in config["mode"]}
    for mode in SHEET_MODES:
        if mode not in config["modes"]:
            fail(f"the sign-off configuration has no mode {mode}")
    config["period"] = design_period(config["design"])
    return config


def design_period(name):
    """The period of clk in the design description, which sets the grade."""
    if not name:
        fail("the sign-off configuration names no design description")
    try:
        design = json.loads((ROOT / name).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {name}: {error}")
    periods = [clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        fail(f"{name} gives no single period of clk")
    return float(periods[0])


def grade(period):
    return f"{1000.0 / period:.0f} MHz"


def names_match(patterns, name):
    if isinstance(patterns, str):
        patterns = [patterns]
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def budget(config, port, mode, key):
    """The specification's [min, max] for a port in a mode: the first entry binds."""
    for entry in config["port"]:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if names_match(entry["name"], port):
            low, high = entry[key]
            return float(low), float(high)
    return None


# ============================================================================
# Reports of the sign-off run
# ============================================================================
TSV_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded",
    "macro_pin", "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference",
    "register", "sdc", "sink", "slack", "unannotated", "warning", "width", "worst",
}
SLACK_ROLES = {"setup", "hold", "recovery", "removal", "output setup", "output hold"}


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_signoff_tsv(path):
    facts = {"slack": [], "port": {}}
    ended = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            where = f"{path}:{count}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                fail(f"{where}: a line after the end record")
            if kind not in TSV_KINDS:
                fail(f"{where}: unparsed line, record '{kind[:40]}'")
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in SLACK_ROLES \
                        or fields[3] not in ("0", "1"):
                    fail(f"{where}: unparsed slack line")
                facts["slack"].append({
                    "side": fields[1], "role": fields[2], "port_end": fields[3] == "1",
                    "slack": number(fields[4], where), "end": fields[5], "start": fields[6]})
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "inout", "tristate") \
                        or any(flag not in ("0", "1") for flag in fields[3:6]):
                    fail(f"{where}: unparsed port line")
                facts["port"][fields[1]] = {"direction": fields[2], "constant": fields[4] == "1",
                                            "clock": fields[5] == "1"}
    if not ended:
        fail(f"{path}: no end record, the report is cut short")
    if not facts["slack"] or not facts["port"]:
        fail(f"{path}: no slack or port records")
    return facts


SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "set_case_analysis",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_timing_derate", "set_units",
}
EXCEPTION_COMMANDS = ["set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
                      "set_min_delay", "set_disable_timing", "set_clock_groups"]


def read_sdc(path):
    """Constraints as written back by the timer: one command a line once joined."""
    constraints = {"input": {}, "output": {}, "uncertainty": {}, "clocks": {}, "case": {},
                   "exceptions": [], "delays": [], "periods": {}, "divided": {}}
    text = Path(path).read_text()
    joined = re.sub(r"\\\n\s*", " ", text)
    for count, line in enumerate(joined.split("\n"), 1):
        where = f"{path}: command {count}"
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        command = words[0]
        if command not in SDC_COMMANDS:
            fail(f"{where}: unparsed line '{line[:60]}'")
        if command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]"
                             r"((?: -min| -max| -add_delay| -clock_fall)*) \[get_ports \{(\S+)\}\]$", line)
            if not match:
                fail(f"{where}: unparsed delay '{line[:60]}'")
            direction, value, clock, flags, port = match.groups()
            if "-clock_fall" in flags:
                fail(f"{where}: a delay against the falling edge is not handled")
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            entry = constraints[direction].setdefault(port, {})
            for side in sides:
                if side in entry and entry[side][1] != clock:
                    fail(f"{where}: {port} has delays against two clocks")
                entry[side] = (float(value), clock)
            constraints["delays"].append(line)
        elif command == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$", line)
            if not match:
                fail(f"{where}: unparsed uncertainty '{line[:60]}'")
            side, value, clock = match.groups()
            constraints["uncertainty"][(clock, side)] = float(value)
        elif command in ("create_clock", "create_generated_clock"):
            match = re.search(r"-name (\S+)", line)
            if not match:
                fail(f"{where}: unparsed clock '{line[:60]}'")
            constraints["clocks"][match.group(1)] = line
            period = re.search(r"-period (\S+)", line)
            divide = re.search(r"-divide_by (\d+)", line)
            source = re.search(r"-source \[get_ports \{(\S+)\}\]", line)
            if period:
                constraints["periods"][match.group(1)] = float(period.group(1))
            elif divide and source:
                constraints["divided"][match.group(1)] = (source.group(1), int(divide.group(1)))
            else:
                fail(f"{where}: unparsed clock '{line[:60]}'")
        elif command == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+) \[get_(ports|pins) \{(\S+)\}\]$", line)
            if not match:
                fail(f"{where}: unparsed case analysis '{line[:60]}'")
            constraints["case"][match.group(3)] = match.group(1)
            constraints["exceptions"].append(line)
        elif command in EXCEPTION_COMMANDS:
            constraints["exceptions"].append(line)
    for name, (source, divide) in constraints["divided"].items():
        clocks = [clock for clock, line in constraints["clocks"].items()
                  if clock in constraints["periods"] and f"[get_ports {{{source}}}]" in line]
        if len(clocks) != 1:
            fail(f"{path}: the source of {name} is not one clock")
        constraints["periods"][name] = constraints["periods"][clocks[0]] * divide
    return constraints


def read_session_inputs(path, run_dir, mode, corner):
    """The libraries, layout and parasitics that the sign-off session read."""
    values = {}
    for line in Path(path).read_text().split("\n"):
        match = re.match(r"set ::so::(here|odb|libs|spef) (.*)$", line)
        if match:
            values[match.group(1)] = re.findall(r'"([^"\\]*)"', match.group(2))
    for key in ("here", "odb", "libs", "spef"):
        if not values.get(key) or key != "libs" and len(values[key]) != 1:
            fail(f"{path}: no '{key}' setting of the sign-off session")
    here = values["here"][0]
    suffix = f"/timing/{mode}/{corner}"
    if not here.endswith(suffix):
        fail(f"{path}: the session ran in {here}, not in a {mode} {corner} folder")
    run_root = here[: -len(suffix)]

    def local(file):
        if file.startswith(run_root + "/"):
            file = str(run_dir / file[len(run_root) + 1:])
        if not Path(file).is_file():
            fail(f"{path}: the session's input {file} is missing")
        return file

    return {"libs": [local(file) for file in values["libs"]], "odb": local(values["odb"][0]),
            "spef": local(values["spef"][0])}


def forwarded_edges(path, clock, master):
    """Launch and capture edge of the first path to a pin of the forwarded clock."""
    text = Path(path).read_text()
    for block in re.split(r"(?m)^Startpoint: ", text)[1:]:
        if not re.search(rf"^Endpoint: \S+ \(output port clocked by {clock}\)", block, re.M):
            continue
        launch = re.search(rf"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock {master} \(rise edge\)", block, re.M)
        capture = re.search(rf"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock {clock} \(rise edge\)", block, re.M)
        if not launch or not capture:
            fail(f"{path}: unparsed path to a {clock} pin")
        return float(capture.group(2)) - float(launch.group(2))
    fail(f"{path}: no path to a pin of {clock}")


def read_summary(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("verdict", "checks", "inputs", "figures"):
        if key not in report:
            fail(f"{path}: no '{key}' in the run's summary")
    if "slack" not in report["checks"]:
        fail(f"{path}: the run has no slack check")
    return report


# ============================================================================
# Own timing session
# ============================================================================
SESSION_TCL = r"""
# The sign-off's own inputs and analysis settings, so that every figure here
# is the figure it would give.
foreach lib $env(BOARD_LIBS) { read_liberty $lib }
read_db $env(BOARD_ODB)

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $env(BOARD_MODE) SIGNOFF_CORNER $env(BOARD_CORNER) \
                           SIGNOFF_ROLE $env(BOARD_ROLE)] {
  set ::$name $value
}

# Exception sites
set exception_sites {}
proc note_site {call op} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [string match *.sdc [dict get $frame file]]} {
      lappend ::exception_sites [list [lindex $call 0] [dict get $frame file] [dict get $frame line]]
      return
    }
  }
  lappend ::exception_sites [list [lindex $call 0] - 0]
}
foreach command {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
                 set_disable_timing set_clock_groups} {
  trace add execution $command enter note_site
}

cd $env(BOARD_ROOT)
foreach file $env(BOARD_SDC) { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set spef $env(BOARD_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $env(BOARD_SDC_OUT)

# Every endpoint of every pin
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_full_name $clock]} }

set out [open $env(BOARD_RESULT) w]
foreach {command file line} [join $exception_sites] {
  puts $out [join [list exception $command $file $line] \t]
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set name [get_full_name $port]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
  } elseif {$direction eq "output"} {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1000000 \
                -endpoint_path_count 1]
  } else {
    continue
  }
  foreach end $ends {
    set points [get_property $end points]
    set last [get_property [lindex $points end] arrival]
    puts $out [join [list path $name $direction [$end min_max] [$end check_role] [$end is_path_delay] \
      [ns [$end slack]] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
      [format %.6f $last] [ns [$end target_clk_delay]] [ns [$end margin]] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
  }
}

# Arrival of each generated clock at its own pin
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[catch {sta::get_port_pin $source} pin]} {
      set pin $source
    }
    foreach key {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      puts $out [join [list clock_pin [get_full_name $clock] [get_full_name $source] $key \
        [get_property $pin $key]] \t]
    }
  }
}
puts $out end
close $out
"""


def run_session(tool, work, mode, corner, role, inputs, sdc):
    folder = work / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "session.tcl"
    script.write_text(SESSION_TCL)
    result = folder / "paths.tsv"
    written = folder / "constraints.sdc"
    for stale in (result, written):
        stale.unlink(missing_ok=True)
    env = dict(os.environ,
               BOARD_LIBS=" ".join(inputs["libs"]), BOARD_ODB=inputs["odb"], BOARD_SPEF=inputs["spef"],
               BOARD_SDC=" ".join(sdc), BOARD_MODE=mode, BOARD_CORNER=corner, BOARD_ROLE=role,
               BOARD_ROOT=str(ROOT), BOARD_RESULT=str(result), BOARD_SDC_OUT=str(written))
    log = folder / "session.log"
    with open(log, "w") as stream:
        status = subprocess.run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=folder).returncode
    text = log.read_text()
    if status != 0 or re.search(r"^\[ERROR|^Error", text, re.M) or not result.is_file():
        tail = "\n".join(text.strip().split("\n")[-8:])
        fail(f"the {mode} {corner} timing session failed, see {log}\n{tail}")
    return read_session_result(result), read_sdc(written)


SESSION_KINDS = {"path", "clock_pin", "exception", "end"}


def read_session_result(path):
    result = {"paths": [], "clock_pins": {}, "exceptions": []}
    ended = False
    for count, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line:
            continue
        where = f"{path}:{count}"
        fields = line.split("\t")
        if fields[0] not in SESSION_KINDS or ended:
            fail(f"{where}: unparsed line")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "path":
            if len(fields) != 16 or fields[3] not in ("min", "max") or fields[5] not in ("0", "1"):
                fail(f"{where}: unparsed path line")
            keys = ("slack", "arrival", "required", "last", "latency", "margin")
            entry = {key: number(value, where) for key, value in zip(keys, fields[6:12])}
            entry.update(port=fields[1], direction=fields[2], side=fields[3], role=fields[4],
                         bound=fields[5] == "1", launch_clock=fields[12], capture_clock=fields[13],
                         end=fields[14], start=fields[15])
            result["paths"].append(entry)
        elif fields[0] == "clock_pin":
            if len(fields) != 5:
                fail(f"{where}: unparsed clock pin line")
            result["clock_pins"][(fields[1], fields[3])] = number(fields[4], where)
        elif fields[0] == "exception":
            if len(fields) != 4:
                fail(f"{where}: unparsed exception line")
            result["exceptions"].append((fields[1], fields[2], int(fields[3])))
    if not ended:
        fail(f"{path}: no end record, the session was cut short")
    return result


# ============================================================================
# Agreement with the sign-off run
# ============================================================================
def compare_constraints(mode, corner, signoff, own):
    for key in ("clocks", "uncertainty", "input", "output", "case"):
        if signoff[key] != own[key]:
            changed = sorted(set(signoff[key]) ^ set(own[key])) or \
                sorted(name for name in signoff[key] if signoff[key][name] != own[key].get(name))
            fail(f"{mode} {corner}: the constraints read now differ from those the run timed "
                 f"({key}: {', '.join(map(str, changed[:4]))})")
    if sorted(signoff["exceptions"]) != sorted(own["exceptions"]):
        fail(f"{mode} {corner}: the exceptions read now differ from those the run timed")


def compare_slacks(mode, corner, facts, session):
    """Every pin figure that the run's report holds must be the session's own."""
    worst_out = {}
    by_path = {}
    for path in session["paths"]:
        if path["direction"] == "output":
            key = (path["port"], path["side"])
            worst_out[key] = min(worst_out.get(key, 1e9), path["slack"])
        else:
            by_path[(path["port"], path["end"], path["side"])] = path["slack"]
    inputs = {name for name, port in facts["port"].items() if port["direction"] == "input"}
    compared = 0
    for line in facts["slack"]:
        if line["port_end"]:
            own = worst_out.get((line["end"], line["side"]))
        elif line["start"] in inputs:
            own = by_path.get((line["start"], line["end"], line["side"]))
        else:
            continue
        if own is None or abs(own - line["slack"]) > TOLERANCE_NS:
            fail(f"{mode} {corner}: the run gives {line['slack']:.3f} ns for {line['start']} to "
                 f"{line['end']} ({line['role']}), the session {own}")
        compared += 1
    if compared == 0:
        fail(f"{mode} {corner}: the run's report holds no pin figure to compare")
    return compared


# ============================================================================
# Figures at the pins
# ============================================================================
def in_groups(mode, port, direction):
    for name, side, patterns in INTERFACES[mode]:
        if side == direction and names_match(patterns, port):
            return name
    return None


def pin_figures(config, mode, session, constraints):
    """Worst setup and hold figure of each pin, against the specification's budget."""
    figures = {}
    bounds = []
    differ = set()
    for path in session["paths"]:
        port = path["port"]
        direction = "input" if path["direction"] == "input" else "output"
        delays = constraints[direction].get(port)
        if delays is None:
            fail(f"{mode}: {port} is timed but has no {direction} delay")
        if path["bound"]:
            if path["side"] != "max":
                fail(f"{mode}: a minimum-delay bound from {port} is not handled")
            limit = path["required"] + path["margin"]
            bounds.append(dict(path, mode=mode, limit=limit, used=limit - path["slack"]))
            continue
        spec = budget(config, port, mode, "input_ns" if direction == "input" else "output_ns")
        if spec is None:
            fail(f"{mode}: {port} is timed but the specification gives it no budget")
        if (delays.get("min", (None,))[0], delays.get("max", (None,))[0]) != spec:
            differ.add(f"{port} in {mode}")
        launch = path["arrival"] - path["last"]
        capture = path["capture_clock"]
        if direction == "input":
            if path["side"] == "max":
                delay = delays["max"][0]
                capture_edge = path["required"] + path["margin"] - path["latency"] + \
                    constraints["uncertainty"].get((capture, "setup"), 0.0)
                cycle = capture_edge - launch
                period = constraints["periods"].get(capture)
                if period is None or abs(cycle - period) > TOLERANCE_NS:
                    fail(f"{mode}: {port} to {path['end']} is captured {cycle:.3f} ns after its launch, "
                         f"not one period of {capture}")
                chip = cycle - delay - path["slack"]
                board = cycle - spec[1]
            else:
                delay = delays["min"][0]
                capture_edge = path["required"] - path["margin"] - path["latency"] - \
                    constraints["uncertainty"].get((capture, "hold"), 0.0)
                offset = launch - capture_edge
                if abs(offset) > TOLERANCE_NS:
                    fail(f"{mode}: the hold check of {port} at {path['end']} is not on its launching edge")
                chip = offset + delay - path["slack"]
                board = offset + spec[0]
                cycle = offset
        else:
            if path["side"] == "max":
                chip = delays["max"][0] + path["slack"]
                board = spec[1]
            else:
                chip = path["slack"] - delays["min"][0]
                board = -spec[0]
            cycle = None
        margin = (board - chip) if direction == "input" else (chip - board)
        key = (port, path["side"])
        if key not in figures or margin < figures[key]["margin"]:
            figures[key] = dict(path, board=board, chip=chip, margin=margin, cycle=cycle, spec=spec)
    return figures, bounds, differ


def interface_rows(mode, corner, figures, ports):
    rows = []
    untimed_all = []
    for name, direction, patterns in INTERFACES[mode]:
        side_rows = {}
        pins = [port for port in ports if ports[port] == direction and in_groups(mode, port, direction) == name]
        for side in ("max", "min"):
            timed = [figures[(pin, side)] for pin in pins if (pin, side) in figures]
            side_rows[side] = min(timed, key=lambda figure: figure["margin"]) if timed else None
        untimed = sorted(pin for pin in pins if (pin, "max") not in figures and (pin, "min") not in figures)
        untimed_all += untimed
        timed = [pin for pin in pins if pin not in untimed]
        if timed:
            rows.append({"name": name, "mode": mode, "direction": direction, "corner": corner, "pins": timed,
                         "setup": side_rows["max"], "hold": side_rows["min"]})
    reasons = UNTIMED["func" if mode == "func" else "test"]
    for pin in untimed_all:
        if pin not in reasons:
            fail(f"{mode} {corner}: {pin} carries a delay but reaches no timed path")
    return rows, {pin: reasons[pin] for pin in untimed_all}


def check_groups(mode, ports, bounded):
    """Every pin with a delay in this mode is in an interface or under a bound."""
    for port in ports:
        if in_groups(mode, port, ports[port]) is None and port not in bounded:
            fail(f"{mode}: {port} carries a delay but no interface of the sheet names it")


# ============================================================================
# Exceptions and their reasons
# ============================================================================
def comment_above(file, line):
    lines = Path(file).read_text().split("\n")
    values = dict(re.findall(r"^set (\w+) +([0-9.]+)\s*$", "\n".join(lines), re.M))
    at = line - 2
    while at >= 0 and lines[at].strip() and not lines[at].strip().startswith("#"):
        at -= 1
    block = []
    while at >= 0 and lines[at].strip().startswith("#"):
        text = lines[at].strip().lstrip("#").strip()
        if re.fullmatch(r"[-=]+", text):
            break
        block.insert(0, text)
        at -= 1
    command = " ".join(lines[line - 1].split())
    command = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), command)
    return " ".join(block), command


def exception_rows(sites_by_mode):
    rows = {}
    for mode, sites in sites_by_mode.items():
        for command, file, line in sites:
            if file == "-":
                fail(f"{mode}: {command} was called from outside a constraint file")
            reason, text = comment_above(file, line)
            if "get_ports" not in text and "ts_out_clk" not in text:
                continue
            if not reason:
                fail(f"{os.path.relpath(file, ROOT)}:{line}: {command} has no comment above it")
            key = (os.path.relpath(file, ROOT), line)
            rows.setdefault(key, {"text": text, "reason": reason, "modes": []})
            if mode not in rows[key]["modes"]:
                rows[key]["modes"].append(mode)
    merged = []
    for key in sorted(rows):
        row = rows[key]
        known = [other for other in merged if other["reason"] == row["reason"] and other["modes"] == row["modes"]]
        if known:
            known[0]["text"].append(row["text"])
        else:
            merged.append({"text": [row["text"]], "reason": row["reason"], "modes": row["modes"]})
    return merged


# ============================================================================
# Sheet
# ============================================================================
def collapse(pins):
    buses = {}
    singles = []
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(pin)
    names = [f"``{bus}[{max(bits)}:{min(bits)}]``" for bus, bits in sorted(buses.items())]
    return ", ".join(names + [f"``{pin}``" for pin in sorted(singles)])


def table(intro, header, rows, widths=None):
    lines = [intro, "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            if isinstance(cell, list):
                lines.append(lead + "| " + cell[0])
                lines += ["       | " + item for item in cell[1:]]
            else:
                lines.append(lead + (str(cell) if str(cell) else " "))
    return "\n".join(lines) + "\n"


def heading(text, mark, over=False):
    rule = mark * len(text)
    return "\n".join(([rule] if over else []) + [text, rule]) + "\n"


def ns(value):
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


def worst_pin(figure):
    if figure is None:
        return "none"
    role = figure["role"]
    plain = role in ("setup", "hold", "output setup", "output hold")
    return f"``{figure['port']}``" + ("" if plain else f" ({role})")


def interface_table(intro, rows, direction, corner_names):
    header = ["Interface", "Pins", "Corner"]
    if direction == "in":
        header += ["Board setup", "Board hold", "Chip setup", "Chip hold"]
    else:
        header += ["Board setup", "Board hold", "Chip setup", "Chip hold"]
    header += ["Margin setup", "Margin hold", "Worst pins (setup, hold)"]
    body = []
    for row in rows:
        if row["direction"] != direction:
            continue
        setup, hold = row["setup"], row["hold"]
        cells = [row["name"], collapse(row["pins"]), corner_names[row["corner"]]]
        for figure, key in ((setup, "board"), (hold, "board"), (setup, "chip"), (hold, "chip"),
                            (setup, "margin"), (hold, "margin")):
            cells.append("no path" if figure is None else ns(figure[key]))
        cells.append(", ".join(dict.fromkeys([worst_pin(setup), worst_pin(hold)])))
        body.append(cells)
    return table(intro, header, body)


def untimed_table(pins):
    if not pins:
        return ""
    return table("The pins below carry a delay in the constraints but reach no timed path in this mode.",
                 ["Pin", "Reason"], [[f"``{pin}``", reason] for pin, reason in sorted(pins.items())],
                 widths=[25, 75])


def write_sheet(path, sheet):
    corner_names = {corner: role for role, corner in sheet["corners"].items()}
    slow, fast = sheet["corners"]["slow"], sheet["corners"]["fast"]
    out = []
    out.append(".. " + "=" * 76)
    out.append(f".. {Path(path).name} : board timing of the chip's pins, {sheet['grade']} grade")
    out.append(".. " + "=" * 76)
    out.append(f".. generated by scripts/board_timing.py from the run of {sheet['config']}, do not edit")
    out.append("")
    out.append(heading(f"Herschelite-MHPP board timing, {sheet['grade']} grade", "=", over=True))

    # Design
    out.append(heading("1. Design", "="))
    out.append(
        f"Herschelite-MHPP is timed at its pads in the {sheet['grade']} grade, with ``clk`` at "
        f"{sheet['period']:g} ns. Every board budget below is the specification's "
        "and counts from its clock at that clock's own pin, and every output drives "
        f"{sheet['load_pf']:g} pF. The figures are given at the slow corner ({slow}) and the fast "
        f"corner ({fast}) for the layout that the sign-off run in ``{sheet['run']}`` timed.\n")
    out.append(
        "For an input the board gives a setup time, the time from its clock edge to the capturing "
        "edge less the largest input delay, and a hold time, the smallest input delay. For an "
        "output the board needs a setup time, the largest output delay, and a hold time, the "
        "smallest output delay negated. The chip's own figure is the setup and hold time that it "
        "needs at an input pin or gives at an output pin, with the clock uncertainty of the "
        f"constraints ({sheet['uncertainty'][0]:g} ns setup, {sheet['uncertainty'][1]:g} ns hold) "
        "counted on the chip's side. The margin is what "
        "the chip leaves of the board's budget, and a negative margin is a miss.\n")
    out.append(table("The sources of the figures are listed below.", ["Figure", "Source"],
                     sheet["sources"], widths=[30, 70]))

    # Functional interfaces
    out.append(heading("2. Functional interfaces", "="))
    out.append("The functional mode holds ``test_mode`` and ``scan_en`` low. " + sheet["bist_note"] + "\n")
    out.append(heading("2.1 Inputs", "-"))
    out.append(interface_table(
        "Every input is captured on the rising edge of its own clock one period after the edge that "
        "launches it, as the table below gives in ns.", sheet["rows"]["func"], "in", corner_names))
    out.append(heading("2.2 Outputs", "-"))
    out.append(interface_table(
        "The outputs are timed against ``ts_out_clk`` at its pin (the output TS and "
        "``frame_pulse``), ``spi_sclk`` and ``clk`` at their pins, as the table below gives in ns.",
        sheet["rows"]["func"], "out", corner_names))
    out.append(untimed_table(sheet["untimed"].get("func")))
    out.append(heading("2.3 Bounded pin paths", "-"))
    out.append(
        "Two groups of input paths have a bound in place of a board budget. ``rst_n`` is "
        "asynchronous and reaches only the reset synchronizers and the test bypass muxes. The "
        "main-service data pins also reach the scan inputs of the chain heads on ``clk``, which "
        "``scan_en`` holds off in functional use. The delay used counts from the clock edge and "
        "includes the input delay of the constraints ("
        + ", ".join(f"{delay:g} ns on ``{group}``" for group, delay in sorted(sheet["bound_delays"].items()))
        + ").\n")
    out.append(table("The bounds and the worst paths under them are given below in ns.",
                     ["Pins", "Corner", "Bound", "Delay used", "Margin", "Worst endpoint"],
                     sheet["bound_rows"]))

    # Forwarded clock
    clock = sheet["forwarded"]
    out.append(heading("3. Forwarded output clock", "="))
    out.append(
        "``ts_out_clk`` is the upper bit of a two-bit counter on ``clk``, so it is ``clk`` divided "
        f"by 4 ({clock['period']:.2f} ns) and is high for two ``clk`` periods and low for two. It "
        "rises at the ``clk`` edge on which the count steps from 1 to 2. The output registers load "
        "only in the cycle after that edge, so ``ts_out_data``, ``ts_out_valid``, ``ts_out_sync`` "
        f"and ``frame_pulse`` change at the next ``clk`` edge, {clock['clk']:.2f} ns after the "
        "forwarded clock rises and one period before it falls, and hold for four periods. The board "
        f"samples them on the rising edge, {3 * clock['clk']:.2f} ns after they change. The "
        "constraints time them against ``ts_out_clk`` at its pin with a multicycle path of three "
        "``clk`` periods for setup and three for hold, which places the hold check on the "
        "forwarded edge one period before the launching edge.\n")
    out.append(
        "The clock and the data leave through the same kind of output pad, so their pad delays "
        "track. The table below gives their delays from the ``clk`` edge at its pin without "
        "uncertainty or pessimism removal, and what they leave at the pins. It shows the relation "
        "only, and the margins of section 2.2 are the binding figures.\n")
    out.append(table("The forwarded clock and its data at the pins are given below in ns.",
                     ["Figure", "Slow", "Fast"], clock["rows"], widths=[60, 20, 20]))
    out.append(clock["note"] + "\n")

    # Test modes
    out.append(heading("4. Test pins in shift and capture", "="))
    out.append(
        "In scan shift and capture every pin is timed against ``clk`` at the tester's period of "
        f"{sheet['test_period']:g} ns, with input delays of {sheet['test_in'][0]:g} to "
        f"{sheet['test_in'][1]:g} ns and output delays of {sheet['test_out'][0]:g} to "
        f"{sheet['test_out'][1]:g} ns. Shift holds ``test_mode``, ``scan_en`` and ``rst_n`` high. Capture holds "
        "``test_mode`` high and ``scan_en`` low, and ``rst_n`` is then timed as a tester input, "
        "with its recovery and removal checks at the registers that the test bypass resets.\n")
    for mode, title in (("shift", "4.1 Scan shift"), ("capture", "4.2 Scan capture")):
        out.append(heading(title, "-"))
        if sheet["computed_only"].get(mode):
            out.append(sheet["computed_only"][mode] + "\n")
        out.append(interface_table(f"The {mode} inputs are given below in ns.",
                                   sheet["rows"][mode], "in", corner_names))
        out.append(interface_table(f"The {mode} outputs are given below in ns.",
                                   sheet["rows"][mode], "out", corner_names))
        out.append(untimed_table(sheet["untimed"].get(mode)))

    # Exceptions
    out.append(heading("5. Exceptions", "="))
    out.append(table(
        "The figures rest on the constraints below, each of which names a pin or the forwarded "
        "clock. The reason is the comment that stands with it in the constraints.",
        ["Constraint", "Modes", "Reason"],
        [[[f"``{text}``" for text in row["text"]], ", ".join(row["modes"]), row["reason"]]
         for row in sheet["exceptions"]],
        widths=[35, 12, 53]))
    out.append(table(
        "The sign-off configuration adds the entries below for these pins, with its own reasons.",
        ["Entry", "Pins", "Reason"], sheet["config_rows"], widths=[20, 30, 50]))

    # Notes
    out.append(heading("6. Notes", "="))
    for note in sheet["notes"]:
        out.append(f"- {note}")
    out.append("")
    Path(path).write_text("\n".join(out))


# ============================================================================
# Assembly
# ============================================================================
REPORT_FILES = ("sta.tsv", "effective.sdc", "sta.tcl", "setup.rpt", "hold.rpt")


def spoken(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def shown(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def build(args):
    config = load_config(args.config)
    run = Path(os.path.abspath(args.run))
    if not run.is_dir():
        fail(f"no sign-off run in {run}")
    corners = config["corners"]
    notes = []
    absent = []

    # Run summary
    summary = None
    if (run / "report.json").is_file():
        summary = read_summary(run / "report.json")
    elif args.incomplete_run:
        absent.append("report.json")
        notes.append("The run's summary (``report.json``) was absent, so the sheet states no verdict "
                     "of the run and checks no digest of its inputs. The constraints that the run "
                     "timed were compared with those read here instead, mode by mode.")
    else:
        fail(f"{run}/report.json is missing; the run did not finish")

    # Timing reports
    reports = {}
    for mode in SHEET_MODES + ["bist"]:
        for role in SHEET_ROLES:
            folder = run / "timing" / mode / corners[role]
            if not folder.is_dir():
                if mode == "bist":
                    continue
                if not args.incomplete_run:
                    fail(f"{folder} is missing; the run timed no {mode} mode at {corners[role]}")
                absent.append(f"timing/{mode}/{corners[role]}")
                continue
            for file in REPORT_FILES:
                if not (folder / file).is_file():
                    fail(f"{folder}/{file} is missing")
            reports[(mode, role)] = {
                "folder": folder,
                "facts": read_signoff_tsv(folder / "sta.tsv"),
                "constraints": read_sdc(folder / "effective.sdc"),
                "inputs": read_session_inputs(folder / "sta.tcl", run, mode, corners[role]),
            }

    # Grade
    # The run must be the configuration's own, timed at its period, so that
    # a sheet cannot carry one grade's title over another grade's figures.
    if summary is not None:
        if summary.get("name") != config["name"]:
            fail(f"the run is of {summary.get('name')}, not of {config['name']} that --config gives")
        timed = summary["figures"].get("period_clk_ns")
        if not isinstance(timed, (int, float)):
            fail(f"{run}/report.json gives no period of clk")
        if abs(timed - config["period"]) > TOLERANCE_NS:
            fail(f"the run timed clk at {timed:g} ns, the configuration's design at {config['period']:g} ns")
    for role in SHEET_ROLES:
        if ("func", role) in reports:
            timed = reports[("func", role)]["constraints"]["periods"].get("clk")
            if timed is None or abs(timed - config["period"]) > TOLERANCE_NS:
                fail(f"the run's func constraints at {corners[role]} time clk at {timed} ns, "
                     f"the configuration's design at {config['period']:g} ns")

    # Session inputs by corner, the same in every mode the run timed
    inputs = {}
    for (mode, role), report in reports.items():
        known = report["inputs"]
        if role in inputs and inputs[role] != known:
            fail(f"the run read other libraries or parasitics in {mode} at {corners[role]}")
        inputs[role] = known
    for role in SHEET_ROLES:
        if role not in inputs:
            fail(f"the run holds no timing reports at {corners[role]} to take its inputs from")

    if summary is not None:
        for name, digest in summary["inputs"].items():
            file = ROOT / name
            if name.startswith("constraints/"):
                if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
                    fail(f"{name} has changed since the run timed it")

    # Sessions
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in SHEET_MODES:
            for role in SHEET_ROLES:
                future = pool.submit(run_session, args.tool, Path(args.work), mode, corners[role], role,
                                     inputs[role], config["modes"][mode])
                jobs.append((mode, role, future))
        sessions = {(mode, role): future.result() for mode, role, future in jobs}

    # Agreement with the run
    compared = 0
    for (mode, role), (session, constraints) in sessions.items():
        if (mode, role) in reports:
            report = reports[(mode, role)]
            compare_constraints(mode, corners[role], report["constraints"], constraints)
            compared += compare_slacks(mode, corners[role], report["facts"], session)
    bist_note = "The run timed no BIST mode, which is not shown."
    for role in SHEET_ROLES:
        if ("bist", role) in reports:
            bist = reports[("bist", role)]["constraints"]
            func = sessions[("func", role)][1]
            if bist["input"] != func["input"] or bist["output"] != func["output"]:
                fail(f"the pins carry other delays in BIST mode than in functional mode at {corners[role]}")
            bist_note = ("BIST mode holds the same pin constraints, as the run's reports show, and is "
                         "not shown separately.")

    # Figures
    rows = {mode: [] for mode in SHEET_MODES}
    untimed = {}
    budgets_differ = set()
    bound_delays = {}
    bound_rows = []
    misses = []
    for mode in SHEET_MODES:
        for role in SHEET_ROLES:
            session, constraints = sessions[(mode, role)]
            ports = {port: "in" for port in constraints["input"]}
            ports.update({port: "out" for port in constraints["output"]})
            figures, bounds, differ = pin_figures(config, mode, session, constraints)
            budgets_differ |= differ
            for bound in bounds:
                bound_delays[bound["port"].split("[")[0]] = constraints["input"][bound["port"]]["max"][0]
            check_groups(mode, ports, {bound["port"] for bound in bounds})
            mode_rows, mode_untimed = interface_rows(mode, corners[role], figures, ports)
            untimed.setdefault(mode, {}).update(mode_untimed)
            for row in mode_rows:
                rows[mode].append(row)
                for side in ("setup", "hold"):
                    if row[side] is not None and row[side]["margin"] < 0:
                        misses.append(f"{mode} {role} {row['name']} {side} {row[side]['margin']:.3f} ns")
            for group in sorted({bound["port"].split("[")[0] for bound in bounds}):
                members = [bound for bound in bounds if bound["port"].split("[")[0] == group]
                worst = min(members, key=lambda bound: bound["slack"])
                pins = sorted({bound["port"] for bound in members})
                bound_rows.append([collapse(pins), role, ns(worst["limit"]), ns(worst["used"]),
                                   ns(worst["slack"]), f"``{worst['end']}``"
                                   + ("" if worst["role"] == "setup" else f" ({worst['role']})")])
                if worst["slack"] < 0:
                    misses.append(f"{mode} {role} bound from {group} {worst['slack']:.3f} ns")
            if mode != "func" and bounds:
                fail(f"{mode}: bounded pin paths outside the functional mode are not handled")
    for mode in SHEET_MODES:
        rows[mode].sort(key=lambda row: ([name for name, _, _ in INTERFACES[mode]].index(row["name"]),
                                         SHEET_ROLES.index([r for r in SHEET_ROLES
                                                            if corners[r] == row["corner"]][0])))
    bound_rows.sort(key=lambda row: (row[0], SHEET_ROLES.index(row[1])))

    # Forwarded clock
    forwarded = forwarded_clock(sessions, corners)
    clk = forwarded["clk"]
    for role in SHEET_ROLES:
        if ("func", role) not in reports:
            fail(f"the run holds no functional reports at {corners[role]} to read the output clock's edges from")
        folder = reports[("func", role)]["folder"]
        setup = forwarded_edges(folder / "setup.rpt", "ts_out_clk", "clk")
        hold = forwarded_edges(folder / "hold.rpt", "ts_out_clk", "clk")
        if abs(setup - 3 * clk) > TOLERANCE_NS or abs(hold + clk) > TOLERANCE_NS:
            fail(f"the run captures the output TS {setup:.3f} ns after launch and checks hold {hold:.3f} ns "
                 f"after it, not three clk periods and one before")

    # Exceptions
    exceptions = exception_rows({mode: sessions[(mode, "slow")][0]["exceptions"] for mode in SHEET_MODES})
    config_rows = []
    for entry in config["macro_pin"]:
        config_rows.append(["timing.macro_pin", ", ".join(f"``{name}``" for name in entry["name"]),
                            entry["reason"]])
    ports_known = set(sessions[("func", "slow")][1]["input"]) | set(sessions[("func", "slow")][1]["output"]) \
        | {"test_mode", "scan_en", "rst_n", "clk"}
    for entry in config["crossing"]:
        named = [name for name in entry.get("from", []) if name in ports_known]
        if named:
            modes = entry.get("modes")
            config_rows.append([f"crossing, {entry['scheme']}" + (f" ({', '.join(modes)})" if modes else ""),
                                ", ".join(f"``{name}``" for name in named), entry["reason"]])

    # Sources
    timed = sorted({mode for mode, _ in reports if mode in SHEET_MODES}, key=SHEET_MODES.index)
    computed = [mode for mode in SHEET_MODES if mode not in timed]
    sources = [
        ["Output setup and hold margins in " + spoken(timed) + " mode",
         "The run's own timing reports (``timing/MODE/CORNER/sta.tsv``), which list every output "
         "pin. The session's figures are the same."],
        ["Input setup and hold margins",
         "The generator's own timing session on the run's layout database, Liberty views, "
         "parasitics and constraints, with the run's analysis settings. The run's reports list an "
         "input only where it starts the worst path to an endpoint, so they cannot give the worst "
         "figure of each input."],
        ["Agreement",
         f"{compared} pin figures that the run's reports hold were compared with the session's, "
         f"and every one agrees within {TOLERANCE_NS * 1000:.0f} ps. The constraints read here are "
         "those that the run timed."],
        ["Chip setup and hold times", "Derived from the margins, the budgets and the clock edges."],
        ["Forwarded clock at its pin", "The session's clock arrivals at the ``ts_out_clk`` pin, and "
         "the edges of the run's own path reports of the output TS."],
    ]
    computed_only = {}
    for mode in computed:
        sources.append([f"Every figure in {mode} mode",
                        "The generator's session alone, because the run holds no timing reports of "
                        "this mode."])
        computed_only[mode] = (f"The run timed no {mode} mode, so the figures below come from the "
                               "generator's own session alone and were not compared with the run's.")
        notes.append(f"The run holds no reports of {mode} mode, which the sign-off configuration now "
                     f"lists. Its figures here come from the generator's own session alone.")
    if summary is not None:
        status = summary["checks"]["slack"].get("status", "?")
        notes.insert(0, f"The run's verdict is {summary['verdict']}, and its slack check reads {status}.")
    notes.append(
        "The forwarded clock's own pin carries an output delay of 0 ns against ``clk``, which is "
        "meant to bound it to one core period from its divider edge. The pin is the source of "
        "``ts_out_clk``, and the timer makes no check of it, so that bound is not verified by the "
        "timing. Section 3 gives the clock's delay to its pin instead.")
    if budgets_differ:
        notes.append("The constraints carry other delays than the specification's budget on "
                     + ", ".join(sorted(budgets_differ)) + ". Their margins count against the "
                     "specification's budget.")
    else:
        sources.append(["Budgets", "The specification's limits in the sign-off configuration, which "
                        "are exactly the delays of the constraints on every pin."])
    if misses:
        notes.append("Misses: " + "; ".join(misses) + ".")

    test = sessions[("shift", "slow")][1]
    test_period = test["periods"]["clk"]
    test_in = {budget(config, port, "shift", "input_ns") for port in test["input"]}
    test_out = {budget(config, port, "shift", "output_ns") for port in test["output"]}
    if len(test_in) != 1 or len(test_out) != 1 or None in test_in | test_out:
        fail("the test modes' pins do not share one tester budget")
    func = sessions[("func", "slow")][1]
    margins = {side: {value for (clock, kind), value in func["uncertainty"].items() if kind == side}
               for side in ("setup", "hold")}
    if any(len(values) != 1 for values in margins.values()):
        fail("the clocks carry different uncertainties")
    loads = [entry["load_ff"] for entry in config["port"] if "load_ff" in entry]
    if not loads:
        fail("the specification gives no board load")
    return {"run": shown(run), "config": shown(args.config), "period": config["period"],
            "grade": grade(config["period"]), "corners": corners, "sources": sources, "rows": rows,
            "bound_rows": bound_rows, "forwarded": forwarded, "exceptions": exceptions,
            "config_rows": config_rows, "notes": notes, "computed_only": computed_only,
            "bist_note": bist_note, "test_period": test_period, "misses": misses,
            "compared": compared, "absent": absent, "untimed": untimed,
            "test_in": test_in.pop(), "test_out": test_out.pop(), "load_pf": loads[0] / 1000.0,
            "uncertainty": (margins["setup"].pop(), margins["hold"].pop()), "bound_delays": bound_delays}


def forwarded_clock(sessions, corners):
    values = {}
    for role in SHEET_ROLES:
        session, constraints = sessions[("func", role)]
        clk = float(re.search(r"-period (\S+)", constraints["clocks"]["clk"]).group(1))
        pins = session["clock_pins"]
        try:
            rise = (pins[("ts_out_clk", "arrival_min_rise")], pins[("ts_out_clk", "arrival_max_rise")])
            fall = (pins[("ts_out_clk", "arrival_min_fall")], pins[("ts_out_clk", "arrival_max_fall")])
        except KeyError:
            fail(f"the session gives no arrival of ts_out_clk at its pin at {corners[role]}")
        period = 4 * clk
        fall = (fall[0] - period / 2, fall[1] - period / 2)
        data = [path for path in session["paths"] if path["direction"] == "output"
                and names_match(["ts_out_data[*]", "ts_out_valid", "ts_out_sync", "frame_pulse"], path["port"])
                and not path["bound"]]
        late = max(path["last"] for path in data if path["side"] == "max")
        early = min(path["last"] for path in data if path["side"] == "min")
        change_first = clk + early - rise[1]
        change_last = clk + late - rise[0]
        values[role] = {
            "clock_rise": f"{ns(rise[0])} to {ns(rise[1])}",
            "clock_fall": f"{ns(fall[0])} to {ns(fall[1])}",
            "high": f"{ns(period / 2 + fall[0] - rise[1])} to {ns(period / 2 + fall[1] - rise[0])}",
            "data": f"{ns(early)} to {ns(late)}",
            "change": f"{ns(change_first)} to {ns(change_last)}",
            "setup": ns(period - change_last),
            "hold": ns(change_first),
            "period": period, "clk": clk,
        }
    labels = [
        ("clock_rise", "``ts_out_clk`` rising edge at its pin, after the ``clk`` edge that raises it"),
        ("clock_fall", "``ts_out_clk`` falling edge at its pin, after the ``clk`` edge that lowers it"),
        ("high", "High time of ``ts_out_clk`` at its pin"),
        ("data", "Output TS pins after their launching ``clk`` edge"),
        ("change", "Output TS pins change after ``ts_out_clk`` rises at its pin"),
        ("setup", "Least time from the change to the next rising edge at the pins"),
        ("hold", "Least time from a rising edge to the next change at the pins"),
    ]
    rows = [[label, values["slow"][key], values["fast"][key]] for key, label in labels]
    note = ("The delays run from the earliest to the latest arrival that the timer gives at each "
            "corner, with the derates of the constraints (5% early and late).")
    return {"rows": rows, "note": note, "period": values["slow"]["period"], "clk": values["slow"]["clk"]}


def main():
    parser = argparse.ArgumentParser(description="Write the board-timing sheet from a sign-off run.")
    parser.add_argument("--run", default=os.environ.get("BOARD_TIMING_RUN", str(ROOT / "build/signoff/herschelite")),
                        help="the sign-off run folder of the chip")
    parser.add_argument("--config", default="signoff/herschelite.toml")
    parser.add_argument("--work", default=str(ROOT / "build/sheets/board_timing"))
    parser.add_argument("--output", default=str(ROOT / "doc/board_timing.rst"))
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--incomplete-run", action="store_true",
                        help="accept a run without report.json or without some modes' reports, and say so")
    args = parser.parse_args()

    try:
        sheet = build(args)
    except SheetError as error:
        print(f"board_timing: {error}")
        print("board_timing: FAIL (sheet not written)")
        return 2
    write_sheet(args.output, sheet)
    print(f"board_timing: {sheet['compared']} pin figures agree with the run")
    for item in sheet["absent"]:
        print(f"board_timing: note: the run holds no {item}")
    for row in [row for mode in SHEET_MODES for row in sheet["rows"][mode]]:
        for side in ("setup", "hold"):
            figure = row[side]
            if figure is not None:
                print(f"board_timing: {row['mode']:8s} {row['corner']:16s} {row['name']:22s} {side:5s} margin "
                      f"{figure['margin']:8.3f} ns at {figure['port']}")
    print(f"board_timing: wrote {shown(args.output)}")
    if sheet["misses"]:
        print("board_timing: FAIL (margins missed: " + "; ".join(sheet["misses"]) + ")")
        return 1
    print("board_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
