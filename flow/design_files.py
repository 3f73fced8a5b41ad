# ============================================================================
# design_files.py : source list of a design description
# ============================================================================
import json
import sys

description = json.load(open(sys.argv[1]))
replace = dict(pair.split("=", 1) for pair in sys.argv[2:])
for name in description["files"]:
    for old, new in replace.items():
        name = name.replace(old, new)
    print(name)
