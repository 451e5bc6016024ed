#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
E3_E4_LIMIT_PS = 30.0
HOLD_BUFFERS_PER_FLOP = 1.0
SKEW_LIMIT_PS = {"SS": 60.0, "FF": 40.0}

CORNERS = {"SS": "slow", "FF": "fast"}
TILES = 12
TIMEOUT = 900

HOLD_CLASSES = ["scan", "data", "memory", "tile", "other"]
HOLD_NAMES = {"scan": "scan SI pins", "data": "D and SE pins", "memory": "memory inputs",
              "tile": "tile inputs", "other": "other"}

# the kit's own Liberty files carry this one (timing groups on output pins)
KNOWN_WARNINGS = {"STA-1212"}

SINK = re.compile(r"^clock sink (register|memory|tile) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+) (\S+)$")
LINES = [
    ("flops", re.compile(r"^clock flops (\d+)$")),
    ("macros", re.compile(r"^clock macros (\d+) memories (\d+) tiles$")),
    ("parasitics", re.compile(r"^clock parasitics (begin|end|spef|estimate)$")),
    ("hold_total", re.compile(r"^clock hold total (\d+)$")),
    ("hold_master", re.compile(r"^clock hold master (\S+) (\d+)$")),
    ("hold_class", re.compile(r"^clock hold class (\S+) (\d+)$")),
    ("hold_not_buffer", re.compile(r"^clock hold_not_buffer (\S+) (\S+)$")),
    ("end", re.compile(r"^clock end$")),
]
FEED = re.compile(r"^g_feed\[(\d+)\]\.")
TILE = re.compile(r"^g_tile\[(\d+)\]\.u_tile/clk$")


class Failure(Exception):
    pass


def skew_limit(corner):
    value = os.environ.get(f"SKEW_LIMIT_PS_{corner}", os.environ.get("SKEW_LIMIT_PS"))
    if value is None:
        return SKEW_LIMIT_PS[corner]
    try:
        return float(value)
    except ValueError:
        raise Failure(f"SKEW_LIMIT_PS is not a number: {value}")


def read_latency(path):
    try:
        text = Path(path).read_text().strip()
    except OSError as error:
        raise Failure(f"cannot read the tile latency {path}: {error}")
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path} holds no single number: {text[:40]!r}")
    if not math.isfinite(value) or value <= 0:
        raise Failure(f"{path} holds {value}, not an insertion delay")
    return value


def run_corner(corner, args):
    log = args.work / f"clock_{corner}.log"
    spef = "" if args.estimate else str(args.spef[corner])
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_ODB=str(args.odb), CLOCK_SPEF=spef,
                       CLOCK_TILE_LIB=str(args.tile_dir / f"wge_tile_{CORNERS[corner]}.lib"),
                       FLOW_HOME=str(args.flow_home), PLATFORM_DIR=str(args.flow_home / "platforms" / "asap7"))
    command = ["openroad", "-threads", str(args.threads), "-no_splash", "-exit",
               str(ROOT / "scripts" / "check_clock_tree.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMEOUT, cwd=args.work)
    except FileNotFoundError:
        raise Failure("openroad not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad timed out after {TIMEOUT} s at {corner}, see {log}")
    if result.returncode != 0:
        raise Failure(f"openroad exited with {result.returncode} at {corner}, see {log}")
    return log


def parse(log, corner):
    data = {"sinks": [], "hold_masters": {}, "hold_classes": {}, "not_buffers": []}
    in_parasitics = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if re.search(r"\[ERROR|^Error", line):
            raise Failure(f"{log}:{number}: {line}")
        warning = re.search(r"\[WARNING (\S+)\]", line)
        if warning and (in_parasitics or warning.group(1) not in KNOWN_WARNINGS):
            raise Failure(f"{log}:{number}: {line}")
        if not line.startswith("clock "):
            continue
        match = SINK.match(line)
        if match:
            kind, root, pin, early, late, net, leaf, gate = match.groups()
            data["sinks"].append({"kind": kind, "clock": root, "pin": pin.replace("\\", ""),
                                  "arrival": (float(early) + float(late)) / 2, "net": net.replace("\\", ""),
                                  "leaf": leaf.replace("\\", ""), "gate": None if gate == "-" else gate.replace("\\", "")})
            continue
        for key, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Failure(f"{log}:{number}: cannot read {line!r}")
        if key == "flops":
            data["flops"] = int(match.group(1))
        elif key == "macros":
            data["memories"], data["tiles"] = int(match.group(1)), int(match.group(2))
        elif key == "parasitics":
            word = match.group(1)
            in_parasitics = word == "begin"
            if word in ("spef", "estimate"):
                data["parasitics"] = word
        elif key == "hold_total":
            data["hold_total"] = int(match.group(1))
        elif key == "hold_master":
            data["hold_masters"][match.group(1)] = int(match.group(2))
        elif key == "hold_class":
            classes = match.group(1).split("+")
            if any(name not in HOLD_CLASSES for name in classes):
                raise Failure(f"{log}:{number}: unknown hold class {match.group(1)}")
            data["hold_classes"][match.group(1)] = int(match.group(2))
        elif key == "hold_not_buffer":
            data["not_buffers"].append(match.group(1))
        elif key == "end":
            data["end"] = True
    for key in ("flops", "memories", "parasitics", "hold_total", "end"):
        if key not in data:
            raise Failure(f"{log} has no '{key}' line at {corner}")
    return data


def statistics(values):
    return min(values), sum(values) / len(values), max(values)


def line(label, values):
    low, mean, high = statistics(values)
    return f"  {label:28s} {len(values):5d}  {low:7.1f}  {mean:7.1f}  {high:7.1f}  {high - low:6.1f}"


def report(corner, data, latency, args):
    verdicts = []
    sinks = data["sinks"]
    clock = [sink for sink in sinks if sink["clock"] == "clk"]
    registers = [sink for sink in clock if sink["kind"] == "register"]
    memories = [sink for sink in clock if sink["kind"] == "memory"]
    tiles = [sink for sink in clock if sink["kind"] == "tile"]
    ring = [sink for sink in sinks if sink["clock"] == "ring_clk"]
    stray = [sink for sink in sinks if sink["clock"] not in ("clk", "ring_clk") or
             (sink["clock"] == "ring_clk" and sink["kind"] != "register")]
    flops = sum(1 for sink in sinks if sink["kind"] == "register")

    problems = []
    if stray:
        problems.append(f"{len(stray)} clock pins on no expected clock, such as {stray[0]['pin']} from {stray[0]['clock']}")
    if flops != data["flops"]:
        problems.append(f"{flops} register clock pins for {data['flops']} flops")
    if not registers or not memories or not ring:
        problems.append(f"{len(registers)} clk registers, {len(memories)} memory pins, {len(ring)} ring_clk registers")
    if data["memories"] == 0 or len({sink["pin"].rsplit("/", 1)[0] for sink in memories}) != data["memories"]:
        problems.append(f"{data['memories']} memories, {len(memories)} memory clock pins on clk")
    tile_pins = {}
    for sink in tiles:
        match = TILE.match(sink["pin"])
        if not match:
            problems.append(f"tile clock pin {sink['pin']} does not read as g_tile[N].u_tile/clk")
            continue
        tile_pins[int(match.group(1))] = sink
    if sorted(tile_pins) != list(range(TILES)) or data["tiles"] != TILES:
        problems.append(f"tiles {sorted(tile_pins)} on clk, {data['tiles']} in the database, expected {TILES}")
    if problems:
        raise Failure(f"{corner}: " + "; ".join(problems))

    print(f"{corner}, {'extracted parasitics' if data['parasitics'] == 'spef' else 'placement estimate'}, "
          f"arrival of the clock rise at each pin (ps), propagated, without derates")
    print(f"  {'':28s} {'pins':>5s}  {'min':>7s}  {'mean':>7s}  {'max':>7s}  {'skew':>6s}")

    # clock arrival
    gated = [sink for sink in registers if sink["gate"]]
    ungated = [sink for sink in registers if not sink["gate"]]
    print(line("clk registers", [sink["arrival"] for sink in registers]))
    if gated:
        print(line("  behind a clock gate", [sink["arrival"] for sink in gated]))
    if ungated:
        print(line("  ungated", [sink["arrival"] for sink in ungated]))
    print(line("memories", [sink["arrival"] for sink in memories]))
    together = registers + memories
    print(line("registers and memories", [sink["arrival"] for sink in together]))
    ordered = sorted(together, key=lambda sink: sink["arrival"])
    for title, chosen in (("earliest", ordered[:10]), ("latest", ordered[-10:][::-1])):
        print(f"  ten {title}:")
        for sink in chosen:
            print(f"    {sink['arrival']:7.1f}  {sink['pin']}  leaf {sink['net']} ({sink['leaf']})")
    # the memories are clocked early on purpose, by a lead that the specification states, so the limit
    # holds the registers alone
    low, _, high = statistics([sink["arrival"] for sink in registers])
    limit = skew_limit(corner)
    verdicts.append((f"skew of the registers {high - low:.1f} ps, limit {limit:.1f} ps", high - low <= limit))

    # insertion delay
    print(f"  insertion delay from the clk port (ideal edge at the port, through the SDC's driving cell):")
    print(line("to the registers", [sink["arrival"] for sink in registers]))
    print(line("to the memories", [sink["arrival"] for sink in memories]))
    verdicts.append((f"insertion delay read at {len(registers)} registers, {len(memories)} memory pins, "
                     f"{len(tile_pins)} tiles (report only)", True))

    # E3 to E4
    pairs = defaultdict(list)
    for sink in registers:
        match = FEED.match(sink["pin"])
        if match:
            pairs[int(match.group(1))].append(sink["arrival"])
    missing = sorted({tile // 2 for tile in tile_pins} - set(pairs))
    if missing:
        raise Failure(f"{corner}: no feed registers g_feed[N] for pairs {missing}")
    print(f"  {'tile':4s} {'clk pin':>8s} {'in tile':>8s} {'E4':>8s} {'feeds':>6s} {'E3':>8s} {'E4 - E3':>8s}")
    offsets = []
    for tile, sink in sorted(tile_pins.items()):
        feeds = pairs[tile // 2]
        e3 = sum(feeds) / len(feeds)
        e4 = sink["arrival"] + latency
        offsets.append(e4 - e3)
        print(f"  {tile:<4d} {sink['arrival']:8.1f} {latency:8.1f} {e4:8.1f} {len(feeds):6d} {e3:8.1f} {e4 - e3:+8.1f}")
    worst = max(offsets, key=abs)
    verdicts.append((f"E3 to E4 from {min(offsets):+.1f} to {max(offsets):+.1f} ps, limit {E3_E4_LIMIT_PS:.0f} ps",
                     abs(worst) <= E3_E4_LIMIT_PS))

    # hold buffers
    total = data["hold_total"]
    classified = sum(data["hold_classes"].values())
    if data["not_buffers"]:
        raise Failure(f"{corner}: {len(data['not_buffers'])} cells named hold* are no buffers, "
                      f"such as {data['not_buffers'][0]}")
    if classified != total:
        raise Failure(f"{corner}: {classified} of {total} hold buffers classified")
    masters = ", ".join(f"{count} {master}" for master, count in sorted(data["hold_masters"].items()))
    print(f"  hold buffers (named hold*): {total} ({masters or 'none'}), for {data['flops']} flops")
    single = {name: data["hold_classes"].get(name, 0) for name in HOLD_CLASSES}
    several = {name: count for name, count in data["hold_classes"].items() if "+" in name}
    for name in HOLD_CLASSES:
        print(f"    {HOLD_NAMES[name]:28s} {single[name]:6d}")
    print(f"    {'several of these':28s} {sum(several.values()):6d}")
    for name, count in sorted(several.items(), key=lambda item: -item[1]):
        print(f"      {name:26s} {count:6d}")
    ratio = total / data["flops"] if data["flops"] else math.inf
    if args.estimate:
        verdicts.append((f"{total} hold buffers, {ratio:.2f} a flop (report only before routing)", True))
    else:
        verdicts.append((f"{total} hold buffers, {ratio:.2f} a flop, limit {HOLD_BUFFERS_PER_FLOP:.1f}",
                         ratio <= HOLD_BUFFERS_PER_FLOP))

    # ring clock
    print(line("ring_clk registers", [sink["arrival"] for sink in ring]))
    verdicts.append((f"ring_clk registers read at {len(ring)} pins (report only)", True))
    return verdicts


def main():
    build = ROOT / "build"
    parser = argparse.ArgumentParser(epilog="SKEW_LIMIT_PS, or SKEW_LIMIT_PS_SS and SKEW_LIMIT_PS_FF for one corner, "
                                             "sets the skew limit of the registers in ps")
    parser.add_argument("--odb", type=Path, default=build / "flow/results/asap7/wge_top/base/6_final.odb")
    parser.add_argument("--spef-ss", type=Path, default=build / "signoff/wge_top/parasitics/SS.spef")
    parser.add_argument("--spef-ff", type=Path, default=build / "signoff/wge_top/parasitics/FF.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimate instead of SPEF, for a database after the clock tree")
    parser.add_argument("--tile-dir", type=Path, default=build / "flow/results/asap7/wge_tile/base")
    parser.add_argument("--latency-ss", type=Path)
    parser.add_argument("--latency-ff", type=Path)
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--work", type=Path, default=build / "clock_report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    args = parser.parse_args()
    args.spef = {"SS": args.spef_ss.resolve(), "FF": args.spef_ff.resolve()}
    args.odb = args.odb.resolve()
    args.tile_dir = args.tile_dir.resolve()
    latency_files = {"SS": args.latency_ss, "FF": args.latency_ff}

    failed = []
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for corner in args.corners:
            inputs = [args.odb, args.tile_dir / f"wge_tile_{CORNERS[corner]}.lib"]
            if not args.estimate:
                inputs.append(args.spef[corner])
            for path in inputs:
                if not path.is_file():
                    raise Failure(f"missing {path}")
            latency = read_latency(latency_files[corner] or args.tile_dir / f"wge_tile_{CORNERS[corner]}.latency")
            data = parse(run_corner(corner, args), corner)
            for number, (text, passed) in enumerate(report(corner, data, latency, args), 1):
                print(f"{'PASS' if passed else 'FAIL'} {corner} {number}: {text}")
                if not passed:
                    failed.append(f"{corner} {number}")
    except Failure as error:
        print(f"CLOCK FAIL: {error}")
        sys.exit(1)
    if failed:
        print(f"CLOCK FAIL ({', '.join(failed)})")
        sys.exit(1)
    print("CLOCK PASS")


if __name__ == "__main__":
    main()
