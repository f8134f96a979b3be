#!/usr/bin/env python3
"""Copies a SPEF without the nets listed in a file, one name a line."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py IN.spef NAMES OUT.spef")
    source, names_path, target = sys.argv[1:]
    with open(names_path) as handle:
        dropped = {line.strip().replace("\\", "") for line in handle if line.strip()}
    name_of = {}
    kept = removed = 0
    skipping = False
    with open(source) as inp, open(target, "w") as out:
        in_map = False
        for line in inp:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_of[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET "):
                token = line.split()[1]
                name = name_of.get(token, token).replace("\\", "")
                skipping = name in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(dropped) - removed
    print(f"spef_without: {kept} nets kept, {removed} left out, {missing} listed nets not in the SPEF")


if __name__ == "__main__":
    main()
