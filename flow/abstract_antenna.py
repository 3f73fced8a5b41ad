#!/usr/bin/env python3
# ============================================================================
# abstract_antenna.py : input gate areas of an abstract at the pin layer
# ============================================================================
# The abstract gives each input's gate area on the layer where the partition
# joins the gate, and the router's antenna check at the top then counts the
# top's wires below that layer against no gate. Sign-off counts them from the
# pin's own layer, so the gate area is moved there.

import re
import sys

path = sys.argv[1]
text = open(path).read()
pieces = re.split(r'(?m)^(  PIN \S+\n)', text)
moved = 0
result = [pieces[0]]
for head, body in zip(pieces[1::2], pieces[2::2]):
    port_layer = re.search(r'PORT\s+LAYER (\S+) ;', body)
    if 'DIRECTION INPUT' in body and port_layer:
        body, count = re.subn(r'(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;',
                              lambda found: f'{found.group(1)} LAYER {port_layer.group(1)} ;', body)
        moved += count
    result.append(head + body)

if moved == 0:
    sys.exit(f'{path}: no input gate area found')
open(path, 'w').write(''.join(result))
print(f'{path}: {moved} input gate areas on their pin layers')
