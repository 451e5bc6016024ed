#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SCENES = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOLERANCE_PS = 5.0
SESSION_SECONDS = 1800

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$")
PORT_DELAY = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$")
DERATE = re.compile(r"^set_timing_derate -(early|late) (\S+)$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def each(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                group.attributes[name] = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(token.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.children.append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    take()
            else:
                raise Failure(f"{path}: cannot parse near '{name} {mark}'")

    if take() != "library" or take() != "(":
        raise Failure(f"{path} is not a Liberty library")
    while take() != ")":
        pass
    if take() != "{":
        raise Failure(f"{path}: no library body")
    library = Group("library", [])
    body(library)
    return library


def read_model(path, level):
    library = parse_liberty(path)
    cells = library.each("cell")
    if len(cells) != 1 or cells[0].arguments != [level]:
        raise Failure(f"{path} holds no single cell {level}")
    widths = {}
    for bus_type in library.each("type"):
        widths[bus_type.arguments[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
    scalars = []
    buses = []
    arcs = {}
    for group in cells[0].children:
        if group.kind == "pin":
            scalars.append((group.arguments[0], group.attributes.get("direction")))
            members = [group]
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in widths:
                raise Failure(f"{path}: bus {group.arguments[0]} has no type")
            buses.append((group.arguments[0], group.attributes.get("direction"), widths[bus_type]))
            members = group.each("pin")
        else:
            continue
        for member in members:
            arcs[member.arguments[0]] = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                                         for timing in member.each("timing")}
    return scalars, buses, arcs


def read_mode(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    clocks = {}
    ports = {}
    loads = {}
    derates = {}
    for line in lines:
        command = line.split(" ", 1)[0]
        if command == "create_clock":
            match = CLOCK.match(line)
            if not match:
                raise Failure(f"{path}: unparsed line: {line}")
            clocks[match[1]] = (float(match[2]), match[3])
        elif command in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(line)
            if not match:
                raise Failure(f"{path}: unparsed line: {line}")
            ports.setdefault(match[3], (match[1], set()))[1].add(match[2])
        elif command == "set_load":
            match = LOAD.match(line)
            if not match:
                raise Failure(f"{path}: unparsed line: {line}")
            loads[match[2]] = float(match[1])
        # derates on named library cells (the memories) are left out, as the model holds none of them
        elif command == "set_timing_derate" and "get_lib_cells" not in line:
            match = DERATE.match(line)
            if not match:
                raise Failure(f"{path}: unparsed line: {line}")
            derates[match[1]] = float(match[2])
    if not clocks or not ports:
        raise Failure(f"{path} gives no clocks or no port delays")
    for name, (direction, port_clocks) in ports.items():
        if len(port_clocks) != 1:
            raise Failure(f"{path}: {name} is timed against {len(port_clocks)} clocks")
    return clocks, ports, loads, derates


def write_wrapper(path, level, scalars, buses):
    declarations = []
    names = []
    for name, direction, (high, low) in buses:
        declarations.append(f"  {direction} [{high}:{low}] {name};")
        names.append(name)
    for name, direction in scalars:
        declarations.append(f"  {direction} {name};")
        names.append(name)
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    path.write_text(f"module {level}_model ({', '.join(names)});\n" + "\n".join(declarations) +
                    f"\n  {level} u_model (\n{connections}\n  );\nendmodule\n")


def port_list(names):
    return "[get_ports {" + " ".join(sorted(names)) + "}]"


def write_session(path, prologue, clocks, ports, loads, derates, result):
    # port delays of 0 and no uncertainty, so that each slack gives the arc it implies; the clocks are kept
    # apart, because the mode bounds their crossings with max delays that no model can carry
    lines = prologue[:]
    for clock, (period, source) in clocks.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {{{source}}}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_clock_groups -asynchronous " + " ".join(f"-group [get_clocks {clock}]" for clock in clocks))
    for clock in clocks:
        for direction in ("input", "output"):
            names = [name for name, (kind, port_clocks) in ports.items() if kind == direction and clock in port_clocks]
            if names:
                lines.append(f"set_{direction}_delay 0 -clock {clock} {port_list(names)}")
    for load in sorted(set(loads.values())):
        lines.append(f"set_load {load} {port_list(name for name, value in loads.items() if value == load)}")
    lines.append(f"set result [open {result} w]")
    lines.append("proc port_slacks {result tag names} {")
    lines.append("  foreach name $names {")
    lines.append("    set port [get_ports $name]")
    lines.append("    if {[llength $port] != 1} { error \"port $name not found\" }")
    lines.append("    puts $result \"$tag $name [get_property $port slack_max] [get_property $port slack_min]\"")
    lines.append("  }")
    lines.append("}")
    names = " ".join(sorted(ports))
    lines.append(f"port_slacks $result plain {{{names}}}")
    for side, factor in sorted(derates.items()):
        lines.append(f"set_timing_derate -{side} {factor}")
    lines.append(f"port_slacks $result ocv {{{names}}}")
    lines.append("puts $result end")
    lines.append("close $result")
    path.write_text("\n".join(lines) + "\n")


def run(command, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {SESSION_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} stopped with status {result.returncode}, see {log}")


def read_slacks(path, expected):
    if not path.is_file():
        raise Failure(f"the session wrote no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is cut short")
    slacks = {"plain": {}, "ocv": {}}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 4 or fields[0] not in slacks:
            raise Failure(f"{path}: unparsed line: {line}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}: unparsed line: {line}")
        slacks[fields[0]][fields[1]] = values
    for tag, table in slacks.items():
        if set(table) != set(expected):
            raise Failure(f"{path}: {tag} slacks given for {len(table)} of {len(expected)} ports")
    return slacks


def arcs_of(ports, clocks, slacks):
    # each slack as the arc that it implies, in ps, with port delays of 0 and no uncertainty
    arcs = {}
    for name, (direction, port_clocks) in ports.items():
        period = clocks[next(iter(port_clocks))][0]
        setup_slack, hold_slack = slacks[name]
        if direction == "input":
            arcs[(name, "setup")] = period - setup_slack
            arcs[(name, "hold")] = -hold_slack
        else:
            arcs[(name, "clock to output, max")] = period - setup_slack
            arcs[(name, "clock to output, min")] = hold_slack
    return arcs


def compare(ports, clocks, database, model):
    database_arcs = arcs_of(ports, clocks, database)
    model_arcs = arcs_of(ports, clocks, model)
    groups = {}
    for (name, kind), value in database_arcs.items():
        other = model_arcs[(name, kind)]
        finite = [math.isfinite(value) and abs(value) < 1e20, math.isfinite(other) and abs(other) < 1e20]
        if finite[0] != finite[1]:
            raise Failure(f"{name} {kind}: timed in {'the database' if finite[0] else 'the model'} only")
        match = BIT.match(name)
        bus = match[1] if match else name
        row = groups.setdefault((bus, kind), {"bits": 0, "database": None, "model": None,
                                              "difference": 0.0, "worst": name, "open": 0})
        row["bits"] += 1
        if not finite[0]:
            row["open"] += 1
            continue
        worst = max if kind != "clock to output, min" else min
        row["database"] = value if row["database"] is None else worst(row["database"], value)
        row["model"] = other if row["model"] is None else worst(row["model"], other)
        if abs(value - other) >= row["difference"]:
            row["difference"] = abs(value - other)
            row["worst"] = name
    return groups


def show(title, groups, judged):
    print(title)
    print(f"  {'port':<16} {'arc':<22} {'bits':>5} {'database':>9} {'model':>9} {'largest difference':>19}")
    largest = (0.0, "", "")
    for (bus, kind), row in sorted(groups.items()):
        if row["database"] is None:
            print(f"  {bus:<16} {kind:<22} {row['bits']:>5} {'untimed':>9} {'untimed':>9}")
            continue
        note = "" if kind in judged else ", derating not in the model"
        print(f"  {bus:<16} {kind:<22} {row['bits']:>5} {row['database']:>9.1f} {row['model']:>9.1f} "
              f"{row['difference']:>10.1f} at {row['worst']}{note}")
        if kind in judged and row["difference"] >= largest[0]:
            largest = (row["difference"], row["worst"], kind)
    print(f"  largest difference {largest[0]:.1f} ps, {largest[2]} of {largest[1]}")
    return largest[0]


def check_corner(corner, arguments, work):
    scene = SCENES[corner]
    level = arguments.level
    views = arguments.views
    model_path = views / f"{level}_{corner}.lib"
    early_path = views / f"{level}_{corner}_early.lib"
    spef = arguments.spef or views / f"{level}.spef"
    results = ROOT / "build" / "flow" / "results" / "asap7" / level / arguments.variant
    for needed in (model_path, early_path, spef, results / "6_final.odb"):
        if not needed.is_file():
            raise Failure(f"missing {needed}")
    clocks, ports, loads, derates = read_mode(views / f"{level}_func.sdc")
    scalars, buses, model_arcs = read_model(model_path, level)
    for name in ports:
        if name not in model_arcs:
            raise Failure(f"{model_path} has no pin {name}")

    # routed database with the extraction
    database_result = work / f"database_{corner}.txt"
    database_script = work / f"database_{corner}.tcl"
    database_result.unlink(missing_ok=True)
    write_session(database_script, [
        "source $::env(SCRIPTS_DIR)/load.tcl",
        "source $::env(SCRIPTS_DIR)/read_liberty.tcl",
        "read_db $::env(RESULTS_DIR)/6_final.odb",
        "source $::env(LAYER_PARASITICS_FILE)",
        f"read_spef {spef}",
    ], clocks, ports, loads, derates, database_result)
    run(["make", "--no-print-directory", "-C", str(FLOW_HOME), f"WORK_HOME={ROOT / 'build' / 'flow'}",
         f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}", f"FLOW_VARIANT={arguments.variant}",
         f"TILE_VARIANT={arguments.tile_variant}", f"NUM_CORES={arguments.threads}", f"CORNERS={scene}",
         "run", f"RUN_SCRIPT={database_script}", f"RUN_LOG_NAME_STEM=check_port_model_{corner}"],
        work / f"database_{corner}.log")

    # the model alone under a wrapper with the same ports, in OpenSTA, since openroad links nothing without a
    # technology
    wrapper = work / f"{level}_model.v"
    write_wrapper(wrapper, level, scalars, buses)
    model_result = work / f"model_{corner}.txt"
    model_script = work / f"model_{corner}.tcl"
    model_result.unlink(missing_ok=True)
    write_session(model_script, [
        f"read_liberty {model_path}",
        f"read_liberty -min {early_path}",
        f"read_verilog {wrapper}",
        f"link_design {level}_model",
    ], clocks, ports, loads, derates, model_result)
    run(["sta", "-exit", "-no_splash", "-no_init", "-threads", str(arguments.threads), str(model_script)],
        work / f"model_{corner}.log")

    database = read_slacks(database_result, ports)
    model = read_slacks(model_result, ports)
    every_arc = {"setup", "hold", "clock to output, max", "clock to output, min"}
    plain = show(f"{corner}, {model_path.name} and {early_path.name} against the routed database, no derating",
                 compare(ports, clocks, database["plain"], model["plain"]), every_arc)

    # write_timing_model extracts with the derates set aside, and set_timing_derate does not reach a model's
    # setup and hold tables, so with derating only the clock-to-output arcs are held to the database
    derate_text = ", ".join(f"{side} {factor}" for side, factor in sorted(derates.items())) or "none in the mode"
    ocv = show(f"{corner}, the same with the mode's derating ({derate_text})",
               compare(ports, clocks, database["ocv"], model["ocv"]),
               {"clock to output, max", "clock to output, min"})
    return plain, ocv


def main():
    parser = argparse.ArgumentParser(description="a level's timing models against its routed database, port by port")
    parser.add_argument("--level", default="wge_top", choices=["wge_tile", "wge_top"])
    parser.add_argument("--views", type=Path, help="the level's hand-off folder (default: build/handoff/LEVEL)")
    parser.add_argument("--spef", type=Path, help="parasitics of the routed top (default: the hand-off's own)")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--tile-variant", default="base")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(SCENES))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "handoff_scratch" / "port_model")
    arguments = parser.parse_args()
    arguments.views = (arguments.views or ROOT / "build" / "handoff" / arguments.level).resolve()
    if arguments.spef:
        arguments.spef = arguments.spef.resolve()
    work = arguments.work.resolve() / arguments.level
    work.mkdir(parents=True, exist_ok=True)

    failed = []
    for corner in arguments.corners:
        try:
            plain, ocv = check_corner(corner, arguments, work)
        except Failure as error:
            print(f"{corner}: {error}")
            failed.append(corner)
            continue
        for label, largest in (("no derating", plain), ("derated", ocv)):
            if largest > TOLERANCE_PS:
                failed.append(f"{corner} {label}")
        print()
    if failed:
        print(f"port model: FAIL ({', '.join(failed)}; tolerance {TOLERANCE_PS} ps)")
        return 1
    print(f"port model: PASS (every arc within {TOLERANCE_PS} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
