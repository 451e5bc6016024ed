#!/usr/bin/env python3
"""Power of wge_tile and wge_top by class, at SS and TT, with the activity of the workload run."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = KIT / "lib" / "NLDM"
CELL_FAMILIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                 "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
TILE_VIEW = {"SS": "slow", "TT": "typical"}
MEMORIES = ["fakeram_256x64", "fakeregfile_128x64"]
MEMORY_MW = 1.8
MEMORY_COUNT = {"fakeram_256x64": 10, "fakeregfile_128x64": 4}
MACRO_RELATED = {"fakeram_256x64": "ce_in", "fakeregfile_128x64": "ren_in", "wge_tile": "op_load"}
TILES = 12
CLASSES = ["logic", "sequential", "clock", "register_clock", "hold"]
BENCH_SCOPE = "power_bench/bench/dut"


def fail(message):
    sys.exit(f"POWER FAIL: {message}")


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {what} at {path}")
    return path.resolve()


def netlist_of(odb):
    netlist = odb.with_suffix(".v")
    need(netlist, "netlist beside the database")
    if netlist.stat().st_mtime < odb.stat().st_mtime - 60:
        fail(f"{netlist} is older than {odb}")
    return netlist


def run_logged(command, log, timeout, what, environment=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out after {timeout} s, see {log}")
        except OSError as error:
            fail(f"{what} did not start: {error}")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def cells_used(netlists):
    used = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
    for netlist in netlists:
        used.update(pattern.findall(netlist.read_text()))
    return used


def liberty_expression(text, cell):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)
    if not re.fullmatch(r"[\w\s~&|^()']+", expression):
        fail(f"cannot translate the function '{text}' of {cell}")
    return expression


def read_cells(path, wanted):
    cells = {}
    cell = pin = ff = None
    depth = 0
    with open_text(path) as text:
        for line in text:
            opened = line.count("{")
            closed = line.count("}")
            if depth == 1:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = {"name": name, "pins": {}, "ff": None, "gate": None} if name in wanted else None
            elif cell is not None and depth == 2:
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                pin = {} if match else None
                if match:
                    cell["pins"][match.group(1)] = pin
                match = re.match(r"\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                ff = {"state": match.group(1), "inverse": match.group(2)} if match else None
                if match:
                    cell["ff"] = ff
                match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
                if match:
                    cell["gate"] = match.group(1)
                if re.match(r"\s*(latch|statetable)\s*\(", line) and "gate" not in line and cell["gate"] is None:
                    cell["unsupported"] = line.strip()
            elif cell is not None and depth == 3:
                match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match and pin is not None and match.group(1) in ("direction", "function"):
                    pin[match.group(1)] = match.group(2).strip()
                if match and ff is not None and match.group(1) in ("clocked_on", "next_state", "clear", "preset"):
                    ff[match.group(1)] = match.group(2).strip()
            depth += opened - closed
            if cell is not None and depth == 1 and closed:
                cells[cell["name"]] = cell
                cell = None
    return cells


def cell_module(cell):
    name = cell["name"]
    if "unsupported" in cell:
        fail(f"no model for {name}: {cell['unsupported']}")
    pins = {pin: attributes for pin, attributes in cell["pins"].items()
            if attributes.get("direction") in ("input", "output")}
    ports = ", ".join(f"{'input' if pins[pin]['direction'] == 'input' else 'output'} wire {pin}" for pin in pins)
    lines = [f"module {name} ({ports});"]
    ff = cell["ff"]
    if ff:
        if "clear" in ff or "preset" in ff:
            fail(f"no model for {name}: asynchronous clear or preset")
        clock = ff["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append("  /* verilator tracing_off */")
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append("  /* verilator tracing_on */")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {ff['state']} <= "
                     f"{liberty_expression(ff['next_state'], name)};")
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            fail(f"no model for the clock gate {name} ({cell['gate']})")
        lines.append("  /* verilator tracing_off */")
        lines.append("  reg enable_latch;")
        lines.append("  /* verilator tracing_on */")
        lines.append("  always_latch if (!CLK) enable_latch = ENA | SE;")
        lines.append("  assign GCLK = CLK & enable_latch;")
    for pin, attributes in pins.items():
        if attributes["direction"] != "output" or cell["gate"]:
            continue
        if "function" not in attributes:
            fail(f"no function for {name}/{pin}")
        lines.append(f"  assign {pin} = {liberty_expression(attributes['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlists, path):
    modelled = {file.stem for file in (ROOT / "tb" / "models").glob("*.v")}
    used = cells_used(netlists) - modelled
    found = {}
    for vt in sorted({VT_SUFFIX[name.rsplit("_", 1)[1]] for name in used}):
        for family in CELL_FAMILIES:
            found.update(read_cells(need(LIBERTY / ("asap7sc7p5t_" + family.format(vt=vt, corner="TT")), "Liberty"),
                                    used))
    missing = sorted(used - set(found))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    modules = [cell_module(found[name]) for name in sorted(used)]
    path.write_text("// generated by scripts/power_report.py from the kit's TT Liberty functions; do not edit\n"
                    + "\n\n".join(modules) + "\n")
    return len(modules)


def simulate(netlists, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    count = write_cell_models(netlists, work / "cells.sv")
    bench = work / "power_bench.sv"
    bench.write_text("// generated by scripts/power_report.py; do not edit\n"
                     "module power_bench;\n"
                     "  wge_tb bench ();\n"
                     "  string saif;\n"
                     "  initial begin\n"
                     "    if (!$value$plusargs(\"saif=%s\", saif)) $fatal(1, \"no +saif= given\");\n"
                     "    $dumpfile(saif);\n"
                     "    $dumpvars(0, bench.dut);\n"
                     "  end\n"
                     "endmodule\n")
    print(f"power: {count} cell models, building the gate-level bench")
    # unknown memory read data reads as zero in this two-state run
    build = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "--x-assign", "0", "--x-initial", "0", "--top-module", "power_bench",
             "-j", str(threads), "--build-jobs", str(threads), "--Mdir", str(work / "obj"), "-o", "bench",
             "-I" + str(ROOT / "tb"), str(work / "cells.sv"), *sorted(str(path) for path in
             (ROOT / "tb" / "models").glob("*.v")), *(str(netlist) for netlist in netlists),
             str(ROOT / "tb" / "wge_tb.sv"), str(bench)]
    if run_logged(build, work / "build.log", 4 * 3600, "verilator") != 0:
        fail(f"the gate-level bench did not build, see {work / 'build.log'}")
    saif = work / "workload.saif"
    saif.unlink(missing_ok=True)
    run = [str(work / "obj" / "bench"), "+test=workload", "+period_ns=0.889", "+seed=1", f"+saif={saif}"]
    print("power: running the workload on the routed netlists")
    status = run_logged(run, work / "run.log", 4 * 3600, "the workload run")
    return saif, work / "run.log", status


def bench_figures(log, status):
    text = Path(log).read_text()
    if status != 0 or not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload run did not pass on the netlists, see {log}")
    figures = dict((name, float(value)) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    for name in ("mac_utilization_pct", "workload_start_ns", "workload_end_ns", "cycles"):
        if name not in figures:
            fail(f"no FIGURE {name} in {log}")
    return figures


def saif_duration_ns(saif):
    with open(saif) as text:
        head = text.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+(?:\.\d+)?)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", head)
    if not duration or not scale:
        fail(f"{saif} has no DURATION or TIMESCALE")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    return float(duration.group(1)) * int(scale.group(1)) * unit


def retarget_view(source, target, related):
    text = Path(source).read_text()
    if not re.search(rf"\bpin\s*\(\s*\"?{related}\"?\s*\)", text):
        fail(f"{source} has no pin {related}")
    pieces = []
    position = 0
    changed = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[match.start():end + 1]
        if re.search(r"timing_type\s*:\s*\"?(rising_edge|falling_edge)\"?\s*;", group):
            group = re.sub(r"related_pin\s*:\s*\"?\w+\"?\s*;", f"related_pin : \"{related}\";", group, count=1)
            group = re.sub(r"timing_type\s*:\s*\"?\w+\"?\s*;", "timing_type : combinational;", group, count=1)
            changed += 1
        pieces += [text[position:match.start()], group]
        position = end + 1
    pieces.append(text[position:])
    if not changed:
        fail(f"{source} has no clock-to-output arc to retarget")
    Path(target).write_text(f"/* generated by scripts/power_report.py from {source}: its {changed} clock-to-output "
                            f"arcs start from {related}; for power only */\n" + "".join(pieces))
    return target


def corner_libraries(corner, tile_views, level, views):
    libraries = [need(LIBERTY / ("asap7sc7p5t_" + family.format(vt=vt, corner=corner)), "Liberty")
                 for vt in ("RVT", "LVT", "SLVT") for family in CELL_FAMILIES]
    if level == "wge_top":
        # sta never propagates activity across a clock-to-output arc, so the memory and tile outputs would
        # stay at zero. their copies start those arcs at a data input instead. the slew tables depend on the
        # load alone, so the slews at the loads do not change.
        views.mkdir(parents=True, exist_ok=True)
        for memory in MEMORIES:
            libraries.append(retarget_view(need(LIBERTY / f"{memory}.lib", "memory Liberty"),
                                           views / f"{memory}.lib", MACRO_RELATED[memory]))
        tile_view = f"wge_tile_{TILE_VIEW[corner]}.lib"
        libraries.append(retarget_view(need(tile_views / tile_view, "tile Liberty"), views / tile_view,
                                       MACRO_RELATED["wge_tile"]))
    return libraries


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def analyse(level, corner, odb, spef, libraries, saif, scopes, work):
    result = work / f"{level}_{corner}.tsv"
    log = work / f"{level}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_ODB=str(odb), POWER_SPEF=str(spef),
                       POWER_SDC=str(need(ROOT / "constraints" / f"{level}_func.sdc", "constraints")),
                       POWER_LIBS=tcl_list(libraries),
                       POWER_SAIF=str(saif), POWER_SCOPES=tcl_list(scopes), POWER_RESULT=str(result))
    start = time.time()
    status = run_logged(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                         str(ROOT / "scripts" / "power_report.tcl")], log, 3 * 3600, f"openroad on {level} at {corner}",
                        environment)
    text = log.read_text()
    if status != 0 or not re.search(r"^power finished$", text, re.M):
        fail(f"openroad stopped on {level} at {corner}, see {log}")
    print(f"power: {level} {corner} in {time.time() - start:.0f} s")
    return read_result(result, level, corner, scopes)


def read_result(path, level, corner, scopes):
    if not path.is_file():
        fail(f"no result file {path}")
    rows = {scope: {"classes": {}, "pins": {}, "outside": [], "partial": {}} for scope in scopes}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            kind, entry = fields[0], rows[fields[1]]
            if kind == "class" and len(fields) == 7:
                entry["classes"][fields[2]] = [int(fields[3])] + [float(value) for value in fields[4:7]]
            elif kind == "pins" and len(fields) == 4:
                entry["pins"][fields[2]] = int(fields[3])
            elif kind == "outside" and len(fields) == 6:
                entry["outside"].append((fields[2], fields[3], float(fields[4]), float(fields[5])))
            elif kind == "partial" and len(fields) == 4:
                entry["partial"][fields[2]] = float(fields[3])
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            fail(f"{path} line {number} does not parse: {line}")
    for scope, entry in rows.items():
        missing = [name for name in CLASSES + ["tile_view", "memory_view"] if name not in entry["classes"]]
        if missing:
            fail(f"{path} lacks the classes {missing} for {scope}")
        if entry["pins"].get("saif", 0) == 0:
            fail(f"{level} at {corner}: no pin of {scope} took activity from the SAIF file")
    return rows


def saif_pins(saif, wanted):
    found = {}
    stack = []
    net = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    with open(saif) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped[len("(INSTANCE "):])
            elif stripped == "(NET":
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            else:
                match = net.match(line)
                if match:
                    path = "/".join(name for name in stack if name is not None) + "/" + match.group(1).replace("\\", "")
                    if path in wanted:
                        found[path] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    return found


def check_outside(results, saif):
    # sta gives a clock pin that its propagation never reached the rate of its clock, so such a pin
    # counts as annotated only where that rate equals the pin's own count in the SAIF file.
    wanted = {f"{scope}/{pin}" for rows in results.values() for scope, entry in rows.items()
              for pin, origin, density, duty in entry["outside"]}
    counts = saif_pins(saif, wanted)
    duration = saif_duration_ns(saif) * 1e-9
    for rows in results.values():
        for scope, entry in rows.items():
            confirmed = 0
            left = {}
            for pin, origin, density, duty in entry["outside"]:
                count = counts.get(f"{scope}/{pin}")
                if origin == "clock" and count and abs(count[2] / duration - density) <= 0.01 * density:
                    confirmed += 1
                else:
                    left.setdefault(pin.rsplit("/", 1)[0], []).append(f"{pin} ({origin})")
            entry["clock_confirmed"] = confirmed
            entry["left"] = left
            entry["left_w"] = sum(entry["partial"].get(instance, 0.0) for instance in left)


def memory_enables(netlist, saif):
    enables = {"fakeram_256x64": ["ce_in"], "fakeregfile_128x64": ["ren_in", "wen_in"]}
    instances = re.findall(r"^\s*(" + "|".join(enables) + r")\s+\\?(\S+)\s*\(", netlist.read_text(), re.M)
    if len(instances) != sum(MEMORY_COUNT.values()):
        fail(f"{len(instances)} memory instances in {netlist}, expected {sum(MEMORY_COUNT.values())}")
    wanted = {f"{BENCH_SCOPE}/{name}/{pin}": (cell, pin) for cell, name in instances for pin in enables[cell]}
    found = saif_pins(saif, set(wanted))
    if len(found) != len(wanted):
        fail(f"the SAIF file lacks the memory enables {sorted(set(wanted) - set(found))[:3]}")
    duty = {}
    for path, (low, high, toggles) in found.items():
        duty.setdefault(wanted[path], []).append(high / (low + high))
    return {key: sum(values) / len(values) for key, values in duty.items()}


def milliwatts(values):
    return sum(values[1:4]) * 1e3


def annotation_line(entry):
    pins = entry["pins"]
    total = sum(pins.values())
    outside = total - pins.get("saif", 0) - pins.get("constant", 0) - entry["clock_confirmed"]
    return (f"{total} pins: {pins.get('saif', 0)} from the SAIF file, {pins.get('constant', 0)} constant, "
            f"{entry['clock_confirmed']} clock pins at the constraint's rate, equal to their SAIF count; "
            f"{outside} not annotated, on {len(entry['left'])} instances of {entry['left_w'] * 1e3:.3f} mW")


LABELS = {"tiles": "tiles", "logic": "logic", "sequential": "flops, data and output",
          "register_clock": "flops, clock pins", "clock": "clock tree", "hold": "hold buffers",
          "memories": "memories (estimate)"}
TOP_ORDER = ["tiles", "logic", "sequential", "register_clock", "clock", "hold", "memories"]


def report(results, bench, saif, enables, arguments, out):
    lines = [f"activity {saif}: {saif_duration_ns(saif):.1f} ns of the workload run on the routed netlists, "
             f"X beats from {bench['workload_start_ns']:.1f} ns, last dW beat at {bench['workload_end_ns']:.1f} ns, "
             f"MAC utilization {bench['mac_utilization_pct']:.1f}%"]
    summary = {"activity": str(saif), "bench": bench, "corners": {}}
    unlisted = []
    for corner in arguments.corners:
        tiles = results[("wge_tile", corner)]
        per_tile = {scope: {name: milliwatts(entry["classes"][name]) for name in CLASSES}
                    for scope, entry in tiles.items()}
        if len(per_tile) != TILES:
            fail(f"{len(per_tile)} tile analyses at {corner}, expected {TILES}")
        mean = {name: sum(values[name] for values in per_tile.values()) / TILES for name in CLASSES}
        totals = {scope: sum(values.values()) for scope, values in per_tile.items()}
        lines += ["", f"wge_tile, {corner}: {arguments.tile_odb} with {arguments.tile_spef.format(corner=corner)}",
                  f"  {'class':28s} {'mean mW':>9s} {'share':>7s}"]
        for name in ["logic", "sequential", "register_clock", "clock", "hold"]:
            lines.append(f"  {LABELS[name]:28s} {mean[name]:9.3f} {100 * mean[name] / sum(mean.values()):6.1f}%")
        lines.append(f"  {'total':28s} {sum(mean.values()):9.3f}")
        lines.append(f"  tiles range from {min(totals.values()):.3f} to {max(totals.values()):.3f} mW, "
                     f"twelve together {sum(totals.values()):.3f} mW")
        for scope, entry in tiles.items():
            lines.append(f"  {scope.rsplit('/', 1)[1]}: {totals[scope]:.3f} mW, {annotation_line(entry)}")
            unlisted += [f"{corner} {scope} {instance}: {', '.join(pins)}" for instance, pins in entry["left"].items()]

        entry = results[("wge_top", corner)][BENCH_SCOPE]
        table = {name: milliwatts(entry["classes"][name]) for name in CLASSES}
        table["tiles"] = sum(totals.values())
        table["memories"] = MEMORY_MW * entry["classes"]["memory_view"][0]
        total = sum(table[name] for name in TOP_ORDER)
        counts = {name: entry["classes"][name][0] for name in entry["classes"]}
        lines += ["", f"wge_top, {corner}: {arguments.top_odb} with {arguments.top_spef.format(corner=corner)}",
                  f"  {'class':28s} {'mW':>9s} {'share':>7s} {'instances':>10s}"]
        instances = dict(counts, tiles=counts["tile_view"], memories=counts["memory_view"])
        for name in TOP_ORDER:
            lines.append(f"  {LABELS[name]:28s} {table[name]:9.3f} {100 * table[name] / total:6.1f}% "
                         f"{instances[name]:10d}")
        lines.append(f"  {'total':28s} {total:9.3f}")
        lines.append(f"  top without tiles {total - table['tiles']:.3f} mW, without tiles and memories "
                     f"{total - table['tiles'] - table['memories']:.3f} mW")
        views = milliwatts(entry["classes"]["memory_view"])
        lines.append(f"  left out: the tile views' own power {milliwatts(entry['classes']['tile_view']):.3f} mW, "
                     f"the memory views' own tables {views:.3f} mW (total with them {total + views:.3f} mW)")
        lines.append("  memory enables high on " + ", ".join(f"{100 * duty:.1f}% ({cell} {pin})"
                                                            for (cell, pin), duty in sorted(enables.items()))
                     + " of the run")
        lines.append(f"  {annotation_line(entry)}")
        unlisted += [f"{corner} wge_top {instance}: {', '.join(pins)}" for instance, pins in entry["left"].items()]
        summary["corners"][corner] = {"wge_tile_mean_mw": mean, "wge_tile_total_mw": totals,
                                      "wge_top_mw": dict(table, total=total),
                                      "wge_top_views_mw": {"tile_view": milliwatts(entry["classes"]["tile_view"]),
                                                           "memory_view": views}}
    text = "\n".join(lines) + "\n"
    (out / "power.txt").write_text(text)
    (out / "unannotated.txt").write_text("\n".join(unlisted) + ("\n" if unlisted else ""))
    (out / "power.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", default="build/flow/results/asap7/wge_tile/base/6_final.odb")
    parser.add_argument("--tile-spef", default="build/signoff/wge_tile/parasitics/{corner}.spef",
                        help="SPEF file of the tile, {corner} standing for SS or TT")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-spef", required=True,
                        help="SPEF file of the top, {corner} standing for SS or TT")
    parser.add_argument("--saif", help="activity of an earlier run of this script, instead of a new simulation")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"], choices=["SS", "TT"])
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    tile_odb = need(arguments.tile_odb, "tile database")
    top_odb = need(arguments.top_odb, "top database")
    tile_views = tile_odb.parent
    spef = {(level, corner): need(pattern.format(corner=corner), f"{level} SPEF at {corner}")
            for level, pattern in (("wge_tile", arguments.tile_spef), ("wge_top", arguments.top_spef))
            for corner in arguments.corners}
    libraries = {(level, corner): corner_libraries(corner, tile_views, level, out / "views")
                 for level in ("wge_tile", "wge_top") for corner in arguments.corners}

    if arguments.saif:
        saif = need(arguments.saif, "activity file")
        bench = bench_figures(need(saif.parent / "run.log", "log of the run beside the activity file"), 0)
    else:
        netlists = [netlist_of(tile_odb), netlist_of(top_odb)]
        saif, log, status = simulate(netlists, out / "activity", arguments.threads)
        bench = bench_figures(log, status)
        need(saif, "activity file written by the run")
    saif_duration_ns(saif)

    tile_scopes = [f"{BENCH_SCOPE}/g_tile[{index}].u_tile" for index in range(TILES)]
    jobs = [(level, corner) for corner in arguments.corners for level in ("wge_tile", "wge_top")]
    (out / "sessions").mkdir(exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        futures = {job: pool.submit(analyse, job[0], job[1], tile_odb if job[0] == "wge_tile" else top_odb,
                                    spef[job], libraries[job], saif,
                                    tile_scopes if job[0] == "wge_tile" else [BENCH_SCOPE], out / "sessions")
                   for job in jobs}
        results = {job: future.result() for job, future in futures.items()}
    check_outside(results, saif)
    enables = memory_enables(netlist_of(top_odb), saif)
    report(results, bench, saif, enables, arguments, out)


if __name__ == "__main__":
    main()
