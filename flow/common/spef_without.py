#!/usr/bin/env python3
"""Copy of a SPEF without the nets named in the listed files (one net name a line).

The ECO rounds list the nets whose pins they changed. Their extracted parasitics no longer fit them,
so the next round leaves them to the estimate instead. Names are compared without escapes, since
the SPEF escapes dots and brackets and the database brackets only.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spef_without.py IN.spef OUT.spef [NETS ...]")
    source, target, lists = sys.argv[1], sys.argv[2], sys.argv[3:]
    dropped_names = set()
    for path in lists:
        with open(path) as file:
            dropped_names.update(plain(line.strip()) for line in file if line.strip())

    codes = set()
    kept = dropped = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map:
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and plain(fields[1].strip()) in dropped_names:
                    codes.add(fields[0])
            if line.startswith("*D_NET"):
                name = line.split()[1]
                skipping = name in codes or plain(name) in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {kept} nets kept, {dropped} left out of {len(dropped_names)} listed")
    if len(dropped_names) and not dropped:
        sys.exit("spef_without: none of the listed nets is in the SPEF")


if __name__ == "__main__":
    main()
