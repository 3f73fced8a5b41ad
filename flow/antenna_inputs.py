#!/usr/bin/env python3
# ============================================================================
# antenna_inputs.py : worst antenna ratios at hardened block inputs
# ============================================================================
# Reads the verbose antenna report of a top and lists the nets into the
# partitions' inputs by their cumulative area ratio against its limit.

import re
import sys

report, block_pattern, count = sys.argv[1], re.compile(sys.argv[2]), int(sys.argv[3])

rows = []
net = pin = layer = ratio = None
for line in open(report):
    if line.startswith('Net:'):
        net = line.split()[1]
        pin = None
    elif line.strip().startswith('Pin:'):
        name = line.split()[1]
        pin = name if block_pattern.match(name) else None
    elif pin and line.strip().startswith('Layer:'):
        layer = line.split()[1]
        ratio = None
    elif pin and 'Cumulative area ratio:' in line:
        ratio = float(line.split(':')[1])
    elif pin and ratio is not None and '(Cumulative area)' in line:
        limit = float(re.search(r'Required ratio:\s*([0-9.]+)', line).group(1))
        if limit > 0:
            rows.append((ratio / limit, ratio, limit, net, pin, layer))
        ratio = None

if not rows:
    sys.exit(f'{report}: no block input found')

worst = {}
for row in rows:
    key = (row[3], row[4])
    if key not in worst or row[0] > worst[key][0]:
        worst[key] = row

print(f'{"share":>6} {"ratio":>9} {"limit":>9}  {"layer":8} {"net":12} pin')
for share, ratio, limit, net, pin, layer in sorted(worst.values(), reverse=True)[:count]:
    print(f'{share:6.3f} {ratio:9.2f} {limit:9.2f}  {layer:8} {net:12} {pin}')
print(f'{len(worst)} block inputs read')
