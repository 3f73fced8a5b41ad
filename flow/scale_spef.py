#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : capacitance of an extracted SPEF scaled for a corner
# ============================================================================
import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def scale_file(source, target, factor):
    found = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            match = None if found else UNIT.match(line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
                found = True
            out.write(line)
    if not found:
        sys.exit(f"scale_spef.py: no *C_UNIT line in {source}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN OUT FACTOR")
    scale_file(sys.argv[1], sys.argv[2], float(sys.argv[3]))
