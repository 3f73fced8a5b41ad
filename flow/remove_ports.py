# ============================================================================
# remove_ports.py : output ports taken off a flat netlist's top module
# ============================================================================
# remove_ports.py IN.v OUT.v TOP PORT.. keeps each named port as a wire, so
# that a netlist with scan outputs compares with a reference without them.
# Hardened blocks' scan inputs are tied low in the copy.
import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()

# The stitched chains drive each hardened block's scan_in from the top's
# flops, where the RTL ties it low. The block is compared at its pins, so the
# copy ties those pins low as well; in functional mode scan_en keeps the
# block from reading them.
text = re.sub(r"(\.scan_in\()(\{[^}]*\}|[^()]*)(\))", r"\g<1>2'b00\g<3>", text)
start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
header_end = text.index(");", start.end())
header = text[start.end():header_end]
names = [name.strip() for name in header.split(",")]
header = ",\n    ".join(name for name in names if name not in ports)
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]
for port in ports:
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, body, flags=re.M)
open(target, "w").write(text[:start.end()] + header + body + text[body_end:])
