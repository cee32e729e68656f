import re
import sys

# the extracted parasitics with one clock pin at the end of a long detour. the pin's node
# is renamed inside its net and joined to the pin by a ladder of the detour's resistance and
# capacitance. a port name puts the whole net behind the detour.
source, target, pin, length = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# metal3, as the kit's extraction gives it per micron
ohms = 1.54329 * length
farads = 1.82832e-16 * length
segments = 20

units = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
scale = {}
names = {}
with open(source) as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
            scale[fields[0]] = float(fields[1]) * units[fields[2]]
        elif len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
            names[re.sub(r"\\(.)", r"\1", fields[1])] = fields[0]
if len(scale) != 2:
    sys.exit(f"{source}: no *C_UNIT or *R_UNIT")

if "/" in pin:
    instance, terminal = pin.rsplit("/", 1)
    if instance not in names:
        sys.exit(f"{source}: no instance {instance}")
    node = f"{names[instance]}:{terminal}"
else:
    node = pin


def detour(lines):
    net = lines[0].split()[1]
    if not any(line.split()[:2] in (["*I", node], ["*P", node]) for line in lines):
        return lines, False
    numbers = [int(number) for number in re.findall(re.escape(net) + r":(\d+)\b", "".join(lines))]
    first = max(numbers, default=0) + 1
    chain = [f"{net}:{first + step}" for step in range(segments)] + [node]

    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    section = "*CONN"
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0] in sections:
            section = fields[0]
        elif fields and fields[0] != "*END":
            if section != "*CONN":
                fields = [fields[0]] + [chain[0] if field == node else field for field in fields[1:]]
            sections[section].append(" ".join(fields))

    capacitance = farads / (segments - 1) / scale["*C_UNIT"]
    for step in range(1, segments):
        sections["*CAP"].append(f"{len(sections['*CAP']) + 1} {chain[step]} {capacitance:g}")
    resistance = ohms / segments / scale["*R_UNIT"]
    for step in range(segments):
        sections["*RES"].append(f"{len(sections['*RES']) + 1} {chain[step]} {chain[step + 1]} {resistance:g}")

    total = float(lines[0].split()[2]) + farads / scale["*C_UNIT"]
    result = [f"*D_NET {net} {total:g}"]
    for name, entries in sections.items():
        result += [name] + entries
    return [line + "\n" for line in result + ["*END"]], True


found = 0
with open(source) as spef, open(target, "w") as copy:
    block = []
    for line in spef:
        if line.startswith("*D_NET"):
            block = [line]
        elif block:
            block.append(line)
            if line.startswith("*END"):
                block, changed = detour(block)
                found += changed
                copy.writelines(block)
                block = []
        else:
            copy.write(line)
if found != 1:
    sys.exit(f"{source}: {found} nets hold {pin}")
print(f"{pin}: {length:.0f} um detour, {ohms:.0f} ohm and {farads * 1e12:.3f} pF")
