import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))

from early_model import CHECK_TABLES, DELAY_TABLES, attribute, pin_groups, replaced, shift_tables, timing_groups

# a copy of a timing model with the delay or check tables of one arc of one pin shifted,
# transition tables left as they are
source, target, pin, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
text = open(source).read()
spans = [(start, end) for name, start, end in pin_groups(text) if name == pin]
if not spans:
    sys.exit(f"no pin {pin} in {source}")

edits = []
tables = 0
for first, last in timing_groups(text, *spans[0]):
    group = text[first:last]
    if attribute(group, "timing_type") != timing_type:
        continue
    group, count = shift_tables(group, [*DELAY_TABLES, *CHECK_TABLES], shift)
    edits.append((first, last, group))
    tables += count
if not tables:
    sys.exit(f"{pin} has no {timing_type} tables in {source}")
open(target, "w").write(replaced(text, edits))
print(f"{pin} {timing_type}: {tables} tables shifted by {shift:+.3f} ns")
