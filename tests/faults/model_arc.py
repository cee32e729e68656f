import re
import sys

# a copy of a timing model with the tables of one arc of one pin shifted
source, target, pin, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")


def group_end(position):
    depth = 0
    for index in range(text.index("{", position), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"unbalanced braces after {pin} in {source}")


def shifted(match):
    values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
    return f'values("{values}")'


end = group_end(start)
pieces = []
cursor = start
tables = 0
for timing in re.finditer(r"timing\(\)", text[start:end]):
    first = start + timing.start()
    last = group_end(first)
    group = text[first:last]
    if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
        continue
    group, count = re.subn(r'values\("([^"]*)"\)', shifted, group)
    tables += count
    pieces.append(text[cursor:first] + group)
    cursor = last
if not tables:
    sys.exit(f"{pin} has no {timing_type} tables in {source}")
open(target, "w").write(text[:start] + "".join(pieces) + text[cursor:])
print(f"{pin} {timing_type}: {tables} tables shifted by {shift:+.3f} ns")
