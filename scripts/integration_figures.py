#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": "slow", "FF": "fast"}
TIMEOUT = 1800

CLASSES = ["x_inputs", "dy_inputs", "dw_ready", "ready_outputs", "dw_outputs", "ring_inputs", "ring_outputs", "resets"]
DELAY_ROWS = [
    ("clk", "all registers", None),
    ("clk", "X inputs (x_data, x_valid)", "x_inputs"),
    ("clk", "dY inputs (dy_data, dy_valid)", "dy_inputs"),
    ("clk", "dw_ready", "dw_ready"),
    ("clk", "x_ready, dy_ready", "ready_outputs"),
    ("clk", "dW outputs (dw_data, dw_valid)", "dw_outputs"),
    ("ring_clk", "all registers", None),
    ("ring_clk", "ring inputs", "ring_inputs"),
    ("ring_clk", "ring outputs", "ring_outputs"),
]
SLACK_ROWS = [
    ("X inputs", "x_inputs"),
    ("dY inputs", "dy_inputs"),
    ("dw_ready", "dw_ready"),
    ("x_ready, dy_ready", "ready_outputs"),
    ("dW outputs", "dw_outputs"),
    ("ring inputs", "ring_inputs"),
    ("ring outputs", "ring_outputs"),
    ("resets, maximum delay", "resets"),
]

# clk and ring_clk are asynchronous and their crossings are bounded by set_max_delay, so the timer
# finds no common period whenever it searches paths from both
KNOWN_WARNINGS = {"STA-1010"}

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = [
    ("parasitics", re.compile(r"^figures parasitics (begin|end|spef|estimate)$")),
    ("arrival", re.compile(rf"^figures arrival (\S+) (\S+) {NUMBER}$")),
    ("mean", re.compile(rf"^figures mean (\S+) {NUMBER}$")),
    ("class", re.compile(r"^figures class (\S+) (\d+) (\d+)$")),
    ("member", re.compile(r"^figures member (\S+) (\S+)$")),
    ("slack", re.compile(rf"^figures slack (\S+) (setup|hold) {NUMBER} (\S+) (\S+)$")),
    ("no_path", re.compile(r"^figures slack (\S+) (setup|hold) none$")),
    ("annotation_end", re.compile(r"^figures annotation end$")),
    ("floating", re.compile(r"^figures floating (\S+)$")),
    ("end", re.compile(r"^figures end$")),
]
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
DRIVER = re.compile(r"^ (\S+)$")


class Failure(Exception):
    pass


def run_corner(corner, args):
    log = args.work / f"integration_{corner}.log"
    environment = dict(os.environ, FIGURES_CORNER=corner, FIGURES_ODB=str(args.odb),
                       FIGURES_SPEF="" if args.estimate else str(args.spef[corner]),
                       FIGURES_TILE_LIB=str(args.tile_dir / f"wge_tile_{CORNERS[corner]}.lib"),
                       FLOW_HOME=str(args.flow_home), PLATFORM_DIR=str(args.flow_home / "platforms" / "asap7"))
    command = ["openroad", "-threads", str(args.threads), "-no_splash", "-exit",
               str(ROOT / "scripts" / "integration_figures.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=args.work)
    except FileNotFoundError:
        raise Failure("openroad not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad timed out after {args.timeout} s at {corner}, see {log}")
    if result.returncode != 0:
        raise Failure(f"openroad exited with {result.returncode} at {corner}, see {log}")
    return log


def parse(log, corner, args):
    data = {"arrivals": {}, "means": {}, "classes": {}, "members": {}, "slacks": {}, "annotation": {},
            "unannotated": set(), "floating": set()}
    in_parasitics = False
    listing = None
    for number, line in enumerate(log.read_text().splitlines(), 1):
        where = f"{log}:{number}"
        if re.search(r"\[ERROR|^Error", line):
            raise Failure(f"{where}: {line}")
        warning = re.search(r"\[WARNING (\S+)\]", line)
        if warning and (in_parasitics or warning.group(1) not in KNOWN_WARNINGS):
            raise Failure(f"{where}: {line}")
        match = ANNOTATION.match(line)
        if match:
            listing = match.group(2)
            data["annotation"][listing] = int(match.group(1))
            continue
        match = DRIVER.match(line)
        if listing and match:
            if listing != "unannotated":
                raise Failure(f"{where}: partially unannotated driver {match.group(1)}")
            data["unannotated"].add(match.group(1).replace("\\", ""))
            continue
        if not line.startswith("figures "):
            continue
        listing = None
        for key, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Failure(f"{where}: cannot read {line!r}")
        fields = match.groups()
        if key == "parasitics":
            if fields[0] in ("begin", "end"):
                in_parasitics = fields[0] == "begin"
            else:
                data["parasitics"] = fields[0]
        elif key == "arrival":
            clock, register, value = fields
            if register in data["arrivals"]:
                raise Failure(f"{where}: {register} has a second clock arrival")
            data["arrivals"][register] = (clock, float(value))
        elif key == "mean":
            data["means"][fields[0]] = float(fields[1])
        elif key == "class":
            data["classes"][fields[0]] = (int(fields[1]), int(fields[2]))
            data["members"][fields[0]] = set()
        elif key == "member":
            if fields[0] not in data["members"]:
                raise Failure(f"{where}: member of class {fields[0]} before its class line")
            data["members"][fields[0]].add(fields[1])
        elif key == "slack":
            data["slacks"][fields[0], fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif key == "no_path":
            data["slacks"][fields[0], fields[1]] = None
        elif key == "floating":
            data["floating"].add(fields[0].replace("\\", ""))
        elif key == "end":
            data["end"] = True

    if not data.get("end"):
        raise Failure(f"{log} has no end line at {corner}; the session stopped early")
    expected = "estimate" if args.estimate else "spef"
    if data.get("parasitics") != expected:
        raise Failure(f"{corner}: parasitics read as {data.get('parasitics')}, expected {expected}")
    if not args.estimate:
        if set(data["annotation"]) != {"unannotated", "partially unannotated"}:
            raise Failure(f"{corner}: no parasitic annotation report in {log}")
        if len(data["unannotated"]) != data["annotation"]["unannotated"] or data["annotation"]["partially unannotated"]:
            raise Failure(f"{corner}: {data['annotation']['unannotated']} unannotated drivers, "
                          f"{len(data['unannotated'])} listed, {data['annotation']['partially unannotated']} "
                          f"partially unannotated")
        loaded = sorted(data["unannotated"] - data["floating"])
        if loaded:
            raise Failure(f"{corner}: {len(loaded)} drivers with a net have no parasitics, such as {loaded[0]}")
    return data


def check(corner, data):
    problems = []
    for clock in ("clk", "ring_clk"):
        values = [value for owner, value in data["arrivals"].values() if owner == clock]
        if not values:
            problems.append(f"no register arrival on {clock}")
        elif clock not in data["means"]:
            problems.append(f"no mean arrival of {clock} from the constraints' at_mean_arrival")
        elif abs(sum(values) / len(values) - data["means"][clock]) > 0.05:
            problems.append(f"{clock} mean {sum(values) / len(values):.2f} ps over the registers, "
                            f"{data['means'][clock]:.2f} ps from the constraints' at_mean_arrival")
    if any(not math.isfinite(value) or value <= 0 for _, value in data["arrivals"].values()):
        problems.append("a register arrival that is not a positive number")
    for name in CLASSES:
        if name not in data["classes"]:
            problems.append(f"class {name} missing")
            continue
        ports, count = data["classes"][name]
        if ports == 0 or count == 0 or count != len(data["members"][name]):
            problems.append(f"class {name}: {ports} ports, {count} registers, {len(data['members'][name])} listed")
        for check_name in ("setup", "hold"):
            if (name, check_name) not in data["slacks"]:
                problems.append(f"class {name} has no {check_name} line")
            elif data["slacks"][name, check_name] is None and (name, check_name) != ("resets", "hold"):
                problems.append(f"class {name} has no {check_name} path")
    for clock, _, name in DELAY_ROWS:
        if name is None or name not in data["members"]:
            continue
        stray = [register for register in data["members"][name]
                 if register not in data["arrivals"] or data["arrivals"][register][0] != clock]
        if stray:
            problems.append(f"class {name}: {len(stray)} registers not on {clock}, such as {stray[0]}")
    if problems:
        raise Failure(f"{corner}: " + "; ".join(problems))


def delay(values):
    return f"{sum(values) / len(values):.1f} ({min(values):.1f} to {max(values):.1f})"


def report(results, args):
    first, second = results["SS"], results["FF"]
    for name in CLASSES:
        if first["members"][name] != second["members"][name]:
            raise Failure(f"class {name} holds other registers at SS than at FF")
    if set(first["arrivals"]) != set(second["arrivals"]):
        raise Failure("the registers differ between SS and FF")

    source = "placement estimate" if args.estimate else "SPEF"
    print(f"{args.odb}, {source}, functional mode")
    print()
    print("Clock arrival at the register clock pins, midway between early and late (ps)")
    print(f"{'clock':9s} {'registers':32s} {'count':>6s}  {'SS, mean and range':26s} {'FF, mean and range':26s}")
    for clock, label, name in DELAY_ROWS:
        if name is None:
            registers = [register for register, (owner, _) in first["arrivals"].items() if owner == clock]
        else:
            registers = sorted(first["members"][name])
        ss = [first["arrivals"][register][1] for register in registers]
        ff = [second["arrivals"][register][1] for register in registers]
        print(f"{clock:9s} {label:32s} {len(registers):6d}  {delay(ss):26s} {delay(ff):26s}")
    for corner in CORNERS:
        means = results[corner]["means"]
        print(f"mean of all registers as the constraints take it, {corner}: "
              f"clk {means['clk']:.1f} ps, ring_clk {means['ring_clk']:.1f} ps")
    print()
    print("Port slack (ps), worst path of each class")
    print(f"{'ports':22s} {'setup SS':>9s} {'hold SS':>9s} {'setup FF':>9s} {'hold FF':>9s}  "
          f"{'setup SS endpoint':40s} {'hold FF endpoint'}")
    for label, name in SLACK_ROWS:
        cells = []
        for corner, check_name in (("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")):
            path = results[corner]["slacks"][name, check_name]
            cells.append("none" if path is None else f"{path[0]:.1f}")
        setup_path = results["SS"]["slacks"][name, "setup"]
        hold_path = results["FF"]["slacks"][name, "hold"]
        print(f"{label:22s} {cells[0]:>9s} {cells[1]:>9s} {cells[2]:>9s} {cells[3]:>9s}  "
              f"{setup_path[2]:40s} {'none' if hold_path is None else hold_path[2]}")


def main():
    build = ROOT / "build"
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=build / "flow/results/asap7/wge_top/base/6_final.odb")
    parser.add_argument("--spef-ss", type=Path, default=build / "signoff/wge_top/parasitics/SS.spef")
    parser.add_argument("--spef-ff", type=Path, default=build / "signoff/wge_top/parasitics/FF.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimate instead of SPEF, for a database before sign-off")
    parser.add_argument("--tile-dir", type=Path, default=build / "flow/results/asap7/wge_tile/base")
    parser.add_argument("--work", type=Path, default=build / "integration")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds a session may take")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    args = parser.parse_args()
    args.odb = args.odb.resolve()
    args.spef = {"SS": args.spef_ss.resolve(), "FF": args.spef_ff.resolve()}
    args.tile_dir = args.tile_dir.resolve()
    args.work = args.work.resolve()

    try:
        inputs = [args.odb] + [args.tile_dir / f"wge_tile_{CORNERS[corner]}.lib" for corner in CORNERS]
        if not args.estimate:
            inputs += list(args.spef.values())
        for path in inputs:
            if not path.is_file():
                raise Failure(f"missing {path}")
        args.work.mkdir(parents=True, exist_ok=True)

        # one corner a session: with both loaded, the tile's fast view is timed with slow delays
        results = {}
        for corner in CORNERS:
            data = parse(run_corner(corner, args), corner, args)
            check(corner, data)
            results[corner] = data
        report(results, args)
    except Failure as error:
        print(f"FIGURES FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
