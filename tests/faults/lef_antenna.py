import sys

# the abstract with the antenna lines of one input pin taken out
source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines(keepends=True)
kept = []
inside = False
removed = 0
for line in lines:
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif words == ["END", pin]:
        inside = False
    if inside and words and words[0].startswith("ANTENNA"):
        removed += 1
        continue
    kept.append(line)
if not removed:
    sys.exit(f"{pin} has no antenna lines in {source}")
open(target, "w").writelines(kept)
print(f"{pin}: {removed} antenna lines taken out")
