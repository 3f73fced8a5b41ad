# ============================================================================
# congestion_regions.py : global-route overflow of the top by floorplan region
# ============================================================================
# python3 scripts/congestion_regions.py REPORT --die-width W --band B
#     --west-strip S --east-strip E --pitch P --partition-height H
# REPORT is the router's congestion report (congestion_after_repair.rpt).
# Each overflowed gcell edge counts its tracks over capacity in the region
# of the floorplan that holds its centre.
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--die-width", type=float, required=True)
parser.add_argument("--band", type=float, required=True)
parser.add_argument("--west-strip", type=float, required=True)
parser.add_argument("--east-strip", type=float, required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--partition-height", type=float, required=True)
args = parser.parse_args()

text = open(args.report).read()
entries = text.count("violation type:")
pattern = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:\d+ usage:\d+ "
                     r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
found = pattern.findall(text)
if len(found) != entries:
    sys.exit(f"congestion_regions.py: read {len(found)} of {entries} entries of {args.report}")


def region(x, y):
    if y < args.band:
        return "south band"
    if x < args.west_strip:
        return "west strip"
    if x > args.die_width - args.east_strip:
        return "east strip"
    row = int((y - args.band) // args.pitch)
    inside = (y - args.band) - row * args.pitch < args.partition_height
    return f"partition {row}" if inside else f"channel {row}"


tracks = collections.Counter()
edges = collections.Counter()
for kind, over, x0, y0, x1, y1 in found:
    key = (region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2), kind.lower())
    tracks[key] += int(over)
    edges[key] += 1

print(f"{'region':<14} {'direction':<11} {'edges':>6} {'tracks':>7}")
for key in sorted(tracks):
    print(f"{key[0]:<14} {key[1]:<11} {edges[key]:>6} {tracks[key]:>7}")
print(f"{'total':<26} {sum(edges.values()):>6} {sum(tracks.values()):>7}")
