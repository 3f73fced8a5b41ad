#!/usr/bin/env python3
# ============================================================================
# changed_nets.py : signal nets whose routing differs between two DEFs
# ============================================================================
# changed_nets.py BEFORE.def AFTER.def [ROUTED_AGAIN.txt] prints every net of
# the NETS sections whose entry differs, one a line. With the ECO's list of
# nets that it routed again, it also reports on standard error the changed
# nets that the list lacks, such as neighbours that the router moved aside.
# A net found in one DEF only, or a missing section, fails.
import re
import sys


def nets(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS")
    if start is None or end < 0:
        sys.exit(f"changed_nets.py: no NETS section in {path}")
    entries = {}
    for entry in re.split(r"\n\s*- ", text[start.end():end])[1:]:
        name = entry.split(None, 1)[0]
        entries[name] = " ".join(entry.split())
    return entries


before, after = nets(sys.argv[1]), nets(sys.argv[2])
if before.keys() != after.keys():
    only = sorted(before.keys() ^ after.keys())
    sys.exit(f"changed_nets.py: {len(only)} nets in one DEF only, first {only[:5]}")
changed = [name for name in before if before[name] != after[name]]
for name in changed:
    print(name)

if len(sys.argv) > 3:
    listed = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    plain = {name.replace("\\", "") for name in changed}
    extra = sorted(plain - listed)
    missing = sorted(listed - plain)
    print(f"changed_nets.py: {len(changed)} nets changed, {len(listed)} routed again by the ECO, "
          f"{len(extra)} others moved by the router: {' '.join(extra) or 'none'}", file=sys.stderr)
    if missing:
        print(f"changed_nets.py: listed but unchanged: {' '.join(missing)}", file=sys.stderr)
