import re
import sys

# the written constraints with one port's late input delay 0.3 ns longer
source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
pattern = re.compile(r"^(set_input_delay )(\S+)( .* -max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
lines = open(source).read().splitlines(keepends=True)
changed = 0
for number, line in enumerate(lines):
    match = pattern.match(line.rstrip("\n"))
    if not match:
        continue
    delay = float(match.group(2))
    lines[number] = f"{match.group(1)}{delay + 0.3:.6f}{match.group(3)}\n"
    changed += 1
    print(f"{port}: -max input delay {delay:.3f} ns made {delay + 0.3:.3f} ns")
if changed != 1:
    sys.exit(f"{port} has {changed} -max input delays in {source}, expected one")
open(target, "w").writelines(lines)
