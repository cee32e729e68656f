import re
import sys

lef_path = sys.argv[1]
failures = []


def fail(message):
    failures.append(message)
    print(f"fail  {message}")


# pins of the macro: direction, use, the layers of their shapes and their antenna lines
pins = {}
pin = None
in_port = False
area_line = re.compile(r"^(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9]+(?:\.[0-9]+)?) LAYER (\S+) ;$")
with open(lef_path) as lef:
    for number, line in enumerate(lef, 1):
        text = line.strip()
        words = text.split()
        if not words:
            continue
        if words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": None, "layers": set(), "gate": [], "diff": [], "model": None}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif words == ["END", pin["name"]]:
            pin = None
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif in_port:
            if words[0] == "LAYER":
                pin["layers"].add(words[1])
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "ANTENNAMODEL":
            pin["model"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            match = area_line.match(text)
            if not match:
                fail(f"line {number}: unparsed antenna line: {text}")
                continue
            kind = "gate" if match.group(1) == "ANTENNAGATEAREA" else "diff"
            if kind == "gate" and pin["model"] != "OXIDE1":
                fail(f"{pin['name']}: gate area without ANTENNAMODEL OXIDE1 ahead of it")
            pin[kind].append((float(match.group(2)), match.group(3)))
        elif words[0].startswith("ANTENNA"):
            fail(f"line {number}: unexpected antenna line: {text}")

signals = [pin for pin in pins.values() if pin["use"] == "SIGNAL"]
if not signals:
    fail(f"{lef_path}: no signal pins")

# an input states the gate area on its net inside the block, an output its driver's
# diffusion, each once and on the layer the pin is drawn on
inputs = outputs = unloaded = 0
for pin in signals:
    name = pin["name"]
    if len(pin["layers"]) != 1:
        fail(f"{name}: drawn on {sorted(pin['layers'])}, not one layer")
        continue
    layer = next(iter(pin["layers"]))
    for kind in ("gate", "diff"):
        if len(pin[kind]) > 1:
            fail(f"{name}: {len(pin[kind])} {kind} areas")
        for value, on in pin[kind]:
            if on != layer:
                fail(f"{name}: {kind} area on {on}, pin on {layer}")
    if pin["direction"] == "INPUT":
        inputs += 1
        if not pin["gate"]:
            fail(f"{name}: input without ANTENNAGATEAREA")
        elif pin["gate"][0][0] == 0:
            unloaded += 1
    elif pin["direction"] == "OUTPUT":
        outputs += 1
        if not pin["diff"]:
            fail(f"{name}: output without ANTENNADIFFAREA")
        elif pin["diff"][0][0] <= 0:
            fail(f"{name}: output with a diffusion area of 0")
    else:
        fail(f"{name}: direction {pin['direction']}")

if failures:
    print(f"fail  {len(failures)} findings in {lef_path}")
    sys.exit(1)
print(f"pass  {len(signals)} signal pins state their antenna areas: {inputs} inputs "
      f"({unloaded} reach no gate and state 0), {outputs} outputs")
