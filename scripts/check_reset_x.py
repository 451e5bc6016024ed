#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The specification clears the port flops at edge 3 after the reset pin falls,
# so from that edge on a control output must be 0 or 1.
LAST_EDGE_ALLOWED_UNKNOWN = 2
CONTROLS = ["x_ready", "dy_ready", "dw_valid", "ring_in_ready", "ring_out_valid", "tile_drain_valid"]
CLOCK = {"ring_in_ready": "ring_clk", "ring_out_valid": "ring_clk"}

# ring requests after the reset, with the address and data of each response
RING_PACKETS = [("FRAME", 0x04, 0), ("KERNEL", 0x05, 0), ("CHANNELS", 0x06, 0), ("START", 0x01, 0),
                ("STATUS", 0x02, 0x1)]
OP_RESPONSE = 3

RELEASE_LINE = re.compile(r"release clk edge (\d+) ring edge (\d+)$")
END_LINE = re.compile(r"end clk edge (\d+) ring edge (\d+)$")
CONTROL_LINE = re.compile(r"control (\w+) samples (\d+) unknown (\d+) first (-?\d+) last (-?\d+) final ([01xz])$")
DATA_LINE = re.compile(r"data (\w+) width (\d+) unknown (\d+)$")
RING_LINE = re.compile(r"ring (\w+) sent ([01]) answered ([01]) response (\S+)$")
JOB_LINE = re.compile(r"job starts (\d+)$")
DONE_LINE = re.compile(r"reset_x done$")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)$")


def compile_bench(rtl, work):
    sources = [ROOT / "tests" / "reset_x" / "reset_x_tb.sv"]
    sources += sorted(rtl.glob("*.sv"))
    sources += [ROOT / "tb" / "models" / name for name in
                ("fakeram_256x64.v", "fakeregfile_128x64.v", "ICGx1_ASAP7_75t_L.v")]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        return None, [f"missing source {name}" for name in missing]
    image = work / "reset_x.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image)] + [str(s) for s in sources]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    (work / "compile.log").write_text(result.stdout)
    messages = [line for line in result.stdout.splitlines() if "cannot be synthesized" not in line]
    problems = [line for line in messages if re.search(r"\b(error|sorry)\b", line, re.IGNORECASE)]
    if result.returncode != 0 or not image.exists():
        return None, problems or [f"iverilog exited with {result.returncode}"]
    return image, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder to simulate")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "reset_x"))
    arguments = parser.parse_args()

    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    errors = []

    try:
        image, problems = compile_bench(Path(arguments.rtl).resolve(), work)
    except (OSError, subprocess.TimeoutExpired) as problem:
        image, problems = None, [str(problem)]
    for problem in problems:
        errors.append(f"icarus: {problem}")
    if image is None:
        for text in errors:
            print(f"error: {text}")
        print("RESET_X FAIL (the bench did not compile)")
        return 1

    try:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=300, cwd=work)
    except (OSError, subprocess.TimeoutExpired) as problem:
        print(f"error: {problem}")
        print("RESET_X FAIL (the simulation did not run)")
        return 1
    (work / "sim.log").write_text(result.stdout)
    if result.returncode != 0:
        errors.append(f"vvp exited with {result.returncode}")

    controls = {}
    data = []
    ring = {}
    job_starts = None
    release = end = None
    done = False
    for line in result.stdout.splitlines():
        match = CONTROL_LINE.match(line)
        if match:
            name = match.group(1)
            samples, unknown, first, last = (int(v) for v in match.group(2, 3, 4, 5))
            controls[name] = (samples, unknown, first, last, match.group(6))
            continue
        match = DATA_LINE.match(line)
        if match:
            data.append((match.group(1), int(match.group(2)), int(match.group(3))))
            continue
        match = RING_LINE.match(line)
        if match:
            ring[match.group(1)] = (match.group(2) == "1", match.group(3) == "1", match.group(4))
            continue
        match = JOB_LINE.match(line)
        if match:
            job_starts = int(match.group(1))
            continue
        match = RELEASE_LINE.match(line)
        if match:
            release = (int(match.group(1)), int(match.group(2)))
            continue
        match = END_LINE.match(line)
        if match:
            end = (int(match.group(1)), int(match.group(2)))
            continue
        if DONE_LINE.match(line):
            done = True
            continue
        if FINISH_LINE.match(line) or line.strip() == "":
            continue
        errors.append(f"unparsed line: {line}")

    if not done or release is None or end is None:
        errors.append("simulation did not reach its end")
    else:
        print(f"resets released after clk edge {release[0]} and ring_clk edge {release[1]}; "
              f"run ended at clk edge {end[0]} and ring_clk edge {end[1]}")
    print()
    print("control output     clock     samples  unknown  known from edge  final")
    for name in CONTROLS:
        if name not in controls:
            errors.append(f"{name} not reported")
            continue
        samples, unknown, first, last, final = controls[name]
        clock = CLOCK.get(name, "clk")
        known_from = "never" if final not in "01" else str(last + 1 if last >= 0 else 1)
        print(f"{name:17s}  {clock:8s}  {samples:7d}  {unknown:7d}  {known_from:>15s}  {final:>5s}")
        if samples == 0:
            errors.append(f"{name} never sampled")
        if last > LAST_EDGE_ALLOWED_UNKNOWN:
            errors.append(f"{name} unknown at {clock} edges {first} to {last} ({unknown} samples), "
                          f"allowed up to edge {LAST_EDGE_ALLOWED_UNKNOWN}")
        if final not in "01":
            errors.append(f"{name} is {final} at the end of the run")
    print()
    print("ring request  taken  answered  response      expected")
    for name, address, value in RING_PACKETS:
        expected = f"{(OP_RESPONSE << 46) | (address << 32) | value:012x}"
        if name not in ring:
            errors.append(f"ring {name} request not reported")
            continue
        sent, answered, response = ring[name]
        print(f"{name:12s}  {'yes' if sent else 'no':5s}  {'yes' if answered else 'no':8s}  {response:12s}  {expected}")
        if not sent:
            errors.append(f"ring {name} request never taken by the node")
        elif not answered:
            errors.append(f"ring {name} request never answered")
        elif not re.fullmatch(r"[0-9a-f]{12}", response):
            errors.append(f"ring {name} response {response} has unknown bits")
        elif response != expected:
            errors.append(f"ring {name} response {response}, expected {expected}")
    if job_starts is None:
        errors.append("job start count not reported")
    else:
        print(f"job starts: {job_starts}")
        if job_starts != 1:
            errors.append(f"{job_starts} job starts for one START, expected 1")

    print()
    print("data output (information)  unknown bits at the end")
    for name, width, unknown in data:
        print(f"{name:25s}  {unknown:4d} of {width}")

    for text in errors:
        print(f"error: {text}")
    if errors:
        print(f"RESET_X FAIL ({len(errors)} errors)")
        return 1
    print("RESET_X PASS: no control output unknown after reset, every ring request answered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
