import re
import sys

# an activity file with every net toggling twice as often over the same window
source, target = sys.argv[1], sys.argv[2]
toggles = re.compile(r"\(TC (\d+)\)")
records = 0
with open(source) as original, open(target, "w") as doubled:
    for line in original:
        line, count = toggles.subn(lambda match: f"(TC {2 * int(match.group(1))})", line)
        records += count
        doubled.write(line)
if not records:
    sys.exit(f"{source}: no toggle counts")
print(f"{records} toggle counts doubled")
