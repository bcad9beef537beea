#!/usr/bin/env python3
"""Copy a SPEF without its first N nets, as a bad input for the own checks.

The copy stays readable, so that a check must find the missing nets by their
drivers rather than by a read error.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_holes.py IN.spef OUT.spef NETS")
    source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    dropped = 0
    skipping = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*D_NET"):
                skipping = dropped < count
                if skipping:
                    dropped += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped < count:
        sys.exit(f"spef_holes.py: only {dropped} nets in {source}")
    print(f"spef_holes.py: {dropped} nets left out of {target}")


if __name__ == "__main__":
    main()
