#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
top = "limpet_wdm"

with open(source) as handle:
    text = handle.read()

# netlist module under its own name
header = re.compile(r"^module\s+%s\s*\(" % top, re.M)
if not header.search(text):
    sys.exit("%s: no module %s" % (source, top))
text = header.sub("module %s_netlist (" % top, text, count=1)

# ports, whole buses or their single bits
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:0\]\s*)?(\\\S+|\w+)\s*;", text, re.M)
if not declarations:
    sys.exit("%s: no port declarations" % source)

ports = {}
for direction, width, name in declarations:
    match = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
    if match:
        base, bit = match.group(1), int(match.group(2))
        ports.setdefault(base, [direction, set(), False])[1].add(bit)
    elif width:
        top_bit = int(re.match(r"\[(\d+)", width).group(1))
        ports[name] = [direction, set(range(top_bit + 1)), True]
    else:
        ports[name] = [direction, None, False]

# wrapper with the bus ports of the rtl, so that every netlist sits at the same depth
lines = ["", "module %s (%s);" % (top, ", ".join(ports))]
for name, (direction, bits, whole) in ports.items():
    if bits is None:
        lines.append("  %s %s;" % (direction, name))
    else:
        if bits != set(range(max(bits) + 1)):
            sys.exit("%s: bus %s has gaps" % (source, name))
        lines.append("  %s [%d:0] %s;" % (direction, max(bits), name))

connections = []
for name, (direction, bits, whole) in ports.items():
    if bits is None or whole:
        connections.append("    .%s(%s)" % (name, name))
    else:
        connections.extend("    .\\%s[%d] (%s[%d])" % (name, bit, name, bit) for bit in sorted(bits))
lines.append("  %s_netlist u_netlist (" % top)
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("endmodule")

with open(target, "w") as handle:
    handle.write(text)
    handle.write("\n".join(lines) + "\n")
