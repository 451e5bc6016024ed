#!/usr/bin/env python3
"""Probe input of scripts/check_flat_timing.py: a copy of the tile's sign-off netlist and parasitics whose
clock nets carry FACTOR times their capacitance, so that the tile's clock arrives late and E3 to E4 skew
must fail. Writes SIGNOFF_DIR/wge_tile (copied, SPEF changed) and SIGNOFF_DIR/wge_top (linked)."""

import argparse
import re
import shutil
from pathlib import Path


def scale(source, target, factor):
    net = None
    in_cap = False
    names = {}
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if re.match(r"^\*\d+ ", line) and net is None:
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                net = names.get(net, net)
                in_cap = False
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
            elif in_cap and net is not None and re.search(r"clk", net):
                fields = line.split()
                if len(fields) >= 3:
                    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="sign-off runs of both levels (build/signoff)")
    parser.add_argument("out", type=Path)
    parser.add_argument("--factor", type=float, default=8.0)
    args = parser.parse_args()
    tile = args.out / "wge_tile"
    (tile / "layout").mkdir(parents=True, exist_ok=True)
    (tile / "parasitics").mkdir(parents=True, exist_ok=True)
    shutil.copy(args.signoff_dir / "wge_tile" / "layout" / "final.v", tile / "layout" / "final.v")
    for corner in ("SS", "FF"):
        scale(args.signoff_dir / "wge_tile" / "parasitics" / f"{corner}.spef", tile / "parasitics" / f"{corner}.spef",
              args.factor)
    top = args.out / "wge_top"
    if top.is_symlink() or top.exists():
        top.unlink()
    top.symlink_to((args.signoff_dir / "wge_top").resolve())


if __name__ == "__main__":
    main()
