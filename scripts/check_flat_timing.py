#!/usr/bin/env python3
"""Flat timing of wge_top with all twelve tiles, from sign-off's netlists and parasitics."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SKEW_LIMIT_PS = 30.0
CORNERS = {"SS": "max", "FF": "min"}


def run_corner(corner, signoff_dir, work):
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_SIGNOFF_DIR=str(signoff_dir))
    log = work / f"flat_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or "Error" in text:
        sys.exit(f"FLAT FAIL: sta did not finish at {corner}, see {log}")
    return text


def parse(text, corner):
    figures = {}
    for name in ("setup_wns", "hold_wns"):
        match = re.search(rf"^flat {name} (\S+)$", text, re.M)
        if not match:
            sys.exit(f"FLAT FAIL: no {name} line at {corner}")
        figures[name] = float(match.group(1))
    tiles = {}
    clock_pin = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\^ \S+/CLK \(", re.M)
    for kind in ("e3_e4", "e3_e4_nominal"):
        sections = re.split(rf"^flat {kind} (\S+)$", text, flags=re.M)
        for tile, body in zip(sections[1::2], sections[2::2]):
            body = re.split(r"^flat ", body, flags=re.M)[0]
            arrivals = clock_pin.findall(body)
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack", body, re.M)
            if len(arrivals) != 2 or not slack:
                sys.exit(f"FLAT FAIL: cannot read the {kind} path of {tile} at {corner}")
            launch = float(arrivals[0][1])
            capture = float(arrivals[1][1])
            if kind == "e3_e4":
                tiles[tile] = [launch, capture, None, float(slack.group(1))]
            elif tile in tiles:
                tiles[tile][2] = capture - launch
            else:
                sys.exit(f"FLAT FAIL: {tile} has a nominal path but no timed one at {corner}")
    if len(tiles) != 12 or any(entry[2] is None for entry in tiles.values()):
        sys.exit(f"FLAT FAIL: {len(tiles)} tiles with both paths at {corner}, expected 12")
    return figures, tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-dir", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "flat")
    args = parser.parse_args()

    for level in ("wge_tile", "wge_top"):
        for name in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef"):
            if not (args.signoff_dir / level / name).is_file():
                sys.exit(f"FLAT FAIL: missing {args.signoff_dir / level / name}")

    failures = []
    for corner in CORNERS:
        figures, tiles = parse(run_corner(corner, args.signoff_dir, args.work), corner)
        print(f"{corner}: setup WNS {figures['setup_wns']:.1f} ps, hold WNS {figures['hold_wns']:.1f} ps")
        if corner == "SS" and figures["setup_wns"] < 0:
            failures.append(f"setup {figures['setup_wns']:.1f} ps at SS")
        if corner == "FF" and figures["hold_wns"] < 0:
            failures.append(f"hold {figures['hold_wns']:.1f} ps at FF")
        print("  tile                 E3 clock  E4 clock  skew (no derate)  hold slack")
        for tile, (launch, capture, skew, slack) in sorted(tiles.items()):
            print(f"  {tile:20s} {launch:8.1f}  {capture:8.1f}  {skew:16.1f}  {slack:10.1f}")
            if abs(skew) > SKEW_LIMIT_PS:
                failures.append(f"{tile} E3 to E4 skew {skew:.1f} ps at {corner}")
            if slack < 0:
                failures.append(f"{tile} E3 to E4 hold {slack:.1f} ps at {corner}")
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        sys.exit(f"FLAT FAIL ({len(failures)})")
    print("FLAT PASS")


if __name__ == "__main__":
    main()
