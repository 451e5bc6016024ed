#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the named nets (flow/eco.tcl).

The ECO moves clock pins from net to net before it repairs. Sign-off's parasitics of those nets describe the
old pins, so they are left out and the nets keep the placement estimate that the ECO makes before reading
the rest. Usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt (one net name a line, as the database writes it).
Fails if a named net is not in the file, or if the file has no name map.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, listing = sys.argv[1:4]
    wanted = {plain(line.strip()) for line in open(listing) if line.strip()}
    indices = {}
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        in_map = False
        skipping = False
        for line in reader:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                if plain(name.strip()) in wanted:
                    indices[index] = plain(name.strip())
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in indices
                dropped += skipping
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - set(indices.values())
    if not indices and wanted:
        sys.exit(f"spef_drop_nets: none of {len(wanted)} nets found in {source}")
    if missing:
        sys.exit(f"spef_drop_nets: not in {source}: {' '.join(sorted(missing))}")
    print(f"spef_drop_nets: {dropped} of {len(wanted)} nets left out of {source}")


if __name__ == "__main__":
    main()
