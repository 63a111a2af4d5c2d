#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, so that a timer estimates those nets instead.

Usage: spef_drop_nets.py IN.spef OUT.spef NAMES.txt

Names are compared without their escape characters. Every listed name that the SPEF does not hold is reported, and
a SPEF whose net sections cannot be read ends the run with an error.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, names_file = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    name_map = {}
    dropped = set()
    nets = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS"):
                key, value = line.split(None, 1)
                name_map[key] = plain(value.strip())
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_drop_nets: unreadable net line: {line.strip()}")
                nets += 1
                name = name_map.get(fields[1], plain(fields[1]))
                if name in wanted:
                    dropped.add(name)
                    skipping = True
                    continue
            out.write(line)
    if nets == 0:
        sys.exit(f"spef_drop_nets: no net in {source}")
    for name in sorted(wanted - dropped):
        print(f"spef_drop_nets: {name} is not in {source}")
    print(f"spef_drop_nets: {len(dropped)} of {nets} nets left out")


if __name__ == "__main__":
    main()
