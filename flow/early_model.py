import re
import sys

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")
SHIFT_COLUMNS = ["pin", "edge", "start", "late ns", "early ns", "shift ns"]


def group_end(text, position):
    depth = 0
    for index in range(text.index("{", position), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"unbalanced braces after character {position}")


def pin_groups(text):
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        yield match.group(1), match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    cursor = start
    while (found := text.find("timing()", cursor, end)) >= 0:
        cursor = group_end(text, found)
        yield found, cursor


def attribute(group, name):
    match = re.search(rf'\b{name}\s*:\s*"?([^";\s]+)"?\s*;', group)
    return match.group(1) if match else None


def shift_tables(group, tables, shift):
    # tables of the named kinds with every value moved by shift, index lines left as they are
    def shifted_values(match):
        rows = re.sub(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", lambda value: f"{float(value.group()) + shift:.5f}", match.group(1))
        return f"values({rows})"

    def shifted_table(match):
        return re.sub(r"values\(([^)]*)\)", shifted_values, match.group())

    kinds = "|".join(tables)
    return re.subn(rf"\b({kinds})\s*\(\s*\w*\s*\)\s*\{{[^{{}}]*\}}", shifted_table, group)


def replaced(text, edits):
    pieces = []
    cursor = 0
    for first, last, group in sorted(edits):
        pieces.append(text[cursor:first] + group)
        cursor = last
    return "".join(pieces) + text[cursor:]


def read_shifts(path):
    shifts = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != SHIFT_COLUMNS:
            sys.exit(f"{path}: header {header} is not {SHIFT_COLUMNS}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SHIFT_COLUMNS) or fields[1] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            pin, edge, start = fields[:3]
            try:
                late, early, shift = (float(field) for field in fields[3:])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            if (pin, edge, start) in shifts:
                sys.exit(f"{path}:{number}: second line for {pin} {edge} from {start}")
            if shift > 0 or abs(early - late - shift) > 1e-4:
                sys.exit(f"{path}:{number}: shift {shift} does not take {pin} {edge} from {late} to an earlier {early}")
            shifts[pin, edge, start] = shift
    return shifts


def early_model(late_text, shifts):
    header = re.match(r"\s*library\s*\(\s*(\w+)_late\s*\)", late_text)
    if not header:
        sys.exit("the late model's library name does not end in _late")
    text = late_text[: header.start(1)] + f"{header.group(1)}_early" + late_text[header.end(1) + len("_late") :]

    # every delay arc of an output moves by the shift of its pin, edge and related pin
    edits = []
    used = set()
    tables = 0
    for pin, start, end in pin_groups(text):
        if attribute(text[start:end], "direction") != "output":
            continue
        arcs = [(first, last) for first, last in timing_groups(text, start, end)
                if re.search(rf"\b({'|'.join(DELAY_TABLES)})\s*\(", text[first:last])]
        for first, last in arcs:
            group = text[first:last]
            related = attribute(group, "related_pin")
            for table, edge in DELAY_TABLES.items():
                if not re.search(rf"\b{table}\s*\(", group):
                    continue
                if (pin, edge, related) not in shifts:
                    sys.exit(f"{pin} {edge}: the late model has a {table} table from {related} but there is no flat shift for it")
                shift = shifts[pin, edge, related]
                group, count = shift_tables(group, [table], shift)
                if count != 1:
                    sys.exit(f"{pin} {edge}: {count} {table} tables in one arc")
                used.add((pin, edge, related))
                tables += count
            edits.append((first, last, group))
    if not used:
        sys.exit("the late model has no delay arc on any output")
    unused = sorted(set(shifts) - used)
    if unused:
        sys.exit(f"flat shifts without an arc in the late model: {unused[:5]}")
    return replaced(text, edits), used, tables


if __name__ == "__main__":
    late_path, shift_path, early_path = sys.argv[1:4]
    shifts = read_shifts(shift_path)
    text, used, tables = early_model(open(late_path).read(), shifts)
    open(early_path, "w").write(text)
    largest = min(used, key=lambda key: shifts[key])
    print(f"early model {early_path}: {tables} delay tables shifted, "
          f"up to {-1000 * shifts[largest]:.1f} ps earlier ({largest[0]} {largest[1]})")
