#!/usr/bin/env python3
"""Merge two SPEF files of one layout net by net, keeping for each net the one with less total capacitance.

    spef_min_nets.py ROUTED.spef ESTIMATE.spef OUT.spef [KEEP.txt]

The ECO judges hold at the fast corner on OUT: for each net, the smaller of its routed wire and its
placement (Steiner) estimate. The ECO's route takes every net again along its guide, and a net that the
first route had drawn with a detour can come out shorter: in the closure rebuild, net9822 went from
21.9 fF to 12.5 fF, and a hold path that the ECO had read at +16.8 ps read -14.1 ps after its route
(runs/top_closure_eco.rst). OUT keeps ROUTED's header, name map and ports; each net taken from ESTIMATE is
written in ROUTED's units and names. A net in ESTIMATE alone is left out; a net in ROUTED alone is kept, and so is every net named in KEEP
(one name a line: the clock nets, whose estimate would move the clock arrivals that hold is judged on).
The script stops on a file without units, a name that ROUTED's map lacks, or a block without a total.
"""

import re
import sys

UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    sys.exit(f"spef_min_nets: {message}")


def read(path):
    with open(path) as handle:
        text = handle.read()
    head_end = text.find("\n*D_NET ")
    if head_end < 0:
        fail(f"no *D_NET in {path}")
    head = text[:head_end + 1]
    units = {}
    for key in ("C_UNIT", "R_UNIT"):
        match = re.search(rf"^\*{key}\s+(\S+)\s+(\S+)", head, re.M)
        if not match:
            fail(f"no *{key} in {path}")
        scale = UNIT_SCALE.get(match.group(2).upper())
        if scale is None:
            fail(f"unknown unit {match.group(2)} in {path}")
        units[key] = float(match.group(1)) * scale
    names = {}
    map_match = re.search(r"^\*NAME_MAP\s*\n(.*?)(?=^\*(?:PORTS|POWER_NETS|GROUND_NETS|DEFINE|D_NET)\b)", head, re.M | re.S)
    if map_match:
        for line in map_match.group(1).splitlines():
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0][1:]] = parts[1].strip()
    blocks = {}
    order = []
    for block in re.split(r"\n(?=\*D_NET )", text[head_end + 1:]):
        block = block.rstrip("\n")
        if not block.startswith("*D_NET "):
            continue
        fields = block.split(None, 3)
        if len(fields) < 3:
            fail(f"a block without a total in {path}: {block[:80]}")
        token = fields[1]
        name = names.get(token[1:], token) if token.startswith("*") else token
        name = name.replace("\\", "")
        try:
            total = float(fields[2]) * units["C_UNIT"]
        except ValueError:
            fail(f"a total that does not parse in {path}: {block[:80]}")
        blocks[name] = (total, block)
        order.append(name)
    return head, units, names, blocks, order


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: spef_min_nets.py ROUTED.spef ESTIMATE.spef OUT.spef [KEEP.txt]")
    routed_path, estimate_path, out_path = sys.argv[1:4]
    keep = set()
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            keep = {line.strip().replace("\\", "") for line in handle if line.strip()}
        if not keep:
            fail(f"no net in {sys.argv[4]}")
    head, units, names, routed, order = read(routed_path)
    _, est_units, est_names, estimate, _ = read(estimate_path)
    # names are compared without escapes: the extractor's map escapes every '.', '[', ']' and '$', the
    # estimate's writer only the last three
    index_of = {name.replace("\\", ""): index for index, name in names.items()}
    c_scale = est_units["C_UNIT"] / units["C_UNIT"]
    r_scale = est_units["R_UNIT"] / units["R_UNIT"]

    def rename(token):
        # *N, *N:PIN, NAME or NAME:PIN of ESTIMATE, as ROUTED's *N[:PIN]
        base, sep, pin = token.partition(":")
        if base.startswith("*"):
            name = est_names.get(base[1:])
            if name is None:
                fail(f"{base} is not in the name map of {estimate_path}")
        else:
            name = base
        name = name.replace("\\", "")
        if name not in index_of:
            fail(f"{name} of {estimate_path} is not in the name map of {routed_path}")
        return f"*{index_of[name]}{sep}{pin}"

    def translate(block):
        out = []
        section = None
        for line in block.split("\n"):
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                out.append(f"*D_NET {rename(fields[1])} {float(fields[2]) * c_scale:.6g}")
                continue
            if stripped.startswith("*"):
                section = stripped.split()[0]
                words = stripped.split()
                if section in ("*P", "*I", "*N"):
                    words[1] = rename(words[1])
                out.append(" ".join(words))
                continue
            words = stripped.split()
            if not words:
                continue
            if section == "*CAP":
                # id node value, or id node node value
                words[1:-1] = [rename(w) for w in words[1:-1]]
                words[-1] = f"{float(words[-1]) * c_scale:.6g}"
            elif section == "*RES":
                words[1:-1] = [rename(w) for w in words[1:-1]]
                words[-1] = f"{float(words[-1]) * r_scale:.6g}"
            out.append(" ".join(words))
        return "\n".join(out)

    taken = 0
    kept = 0
    with open(out_path, "w") as handle:
        handle.write(head)
        for name in order:
            total, block = routed[name]
            if name in keep:
                kept += 1
            elif name in estimate and estimate[name][0] < total:
                block = translate(estimate[name][1])
                taken += 1
            handle.write(block + "\n\n")
    if keep and not kept:
        fail("none of the nets to keep is in the routed file")
    print(f"spef_min_nets: {len(order)} nets, {taken} taken from the estimate (shorter than routed), {kept} kept as routed by name")


if __name__ == "__main__":
    main()
