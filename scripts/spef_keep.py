#!/usr/bin/env python3
"""Copy of a SPEF file with the parasitics of the named nets alone.

The header and the name map stay whole; a *D_NET section is kept when its
net is in the list (one name a line; backslashes before brackets are
ignored on both sides). The ECO edit reads the base's extraction for the
nets that it leaves alone, so that its timing sees the routed clock tree.

Usage: spef_keep.py SPEF NETS OUT
"""

import sys


def bare(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    spef_path, nets_path, out_path = argv[1:]
    with open(nets_path) as handle:
        wanted = {bare(line.strip()) for line in handle if line.strip()}
    if not wanted:
        sys.exit(f"spef_keep: {nets_path} names no net")
    names = {}
    kept = 0
    dropped = 0
    section = "header"
    keep = True
    with open(spef_path) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = bare(fields[1])
                elif fields and not fields[0][1:].isdigit():
                    section = "body"
            if line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_keep: unparsed line: {line.strip()}")
                name = names.get(fields[1], bare(fields[1]))
                keep = name in wanted
                kept += keep
                dropped += not keep
            if section != "nets" or keep:
                out.write(line)
    if kept == 0:
        sys.exit(f"spef_keep: no net of {nets_path} in {spef_path}")
    print(f"spef_keep: {kept} nets kept, {dropped} left out")


if __name__ == "__main__":
    main(sys.argv)
