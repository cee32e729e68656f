#!/usr/bin/env python3
import json
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from lw_model import CHIPS, Demodulator, Finger, MetricShift, Write, chips_from_beats

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def walsh_row(code, n):
    return -1 if bin(code & n).count("1") % 2 else 1


# chips of one finger, summed over every term given
def build_chips(finger):
    chips_i = [0] * CHIPS
    chips_q = [0] * CHIPS
    if "fill" in finger:
        value_i, value_q = finger["fill"]
        chips_i = [value_i] * CHIPS
        chips_q = [value_q] * CHIPS
    for n, value_i, value_q in finger.get("impulse", []):
        chips_i[n] += value_i
        chips_q[n] += value_q
    for code, amplitude in finger.get("walsh_i", []):
        chips_i = [chip + amplitude * walsh_row(code, n) for n, chip in enumerate(chips_i)]
    for code, amplitude in finger.get("walsh_q", []):
        chips_q = [chip + amplitude * walsh_row(code, n) for n, chip in enumerate(chips_q)]
    if "words_i" in finger:
        words = chips_from_beats([number(word) for word in finger["words_i"]])
        chips_i = [a + b for a, b in zip(chips_i, words)]
    if "words_q" in finger:
        words = chips_from_beats([number(word) for word in finger["words_q"]])
        chips_q = [a + b for a, b in zip(chips_q, words)]
    return tuple(chips_i), tuple(chips_q)


def make_event(item):
    if "write" in item:
        write = item["write"]
        return Write(write["user"], number(write["data"]), number(write.get("strobe", 0xF)))
    if "metric_shift" in item:
        return MetricShift(item["metric_shift"])
    finger = item["finger"]
    chips_i, chips_q = build_chips(finger)
    return Finger(finger["user"], finger.get("parity", 0), chips_i, chips_q, finger.get("malformed", False))


def compare_record(got, want):
    errors = []
    for name in ("user", "index", "peak"):
        if getattr(got, name) != want[name]:
            errors.append(f"{name} {getattr(got, name)} expected {want[name]}")
    if list(got.metrics) != want["metrics"]:
        errors.append(f"metrics {list(got.metrics)} expected {want['metrics']}")
    if got.soft != number(want["soft"]):
        errors.append(f"soft 0x{got.soft:09X} expected {want['soft']}")
    return errors


def run_case(case):
    model = Demodulator()
    records = []
    errors = []
    for item in case["events"]:
        if "read" in item:
            got = model.table.read(item["read"])
            if got != number(item["expect"]):
                errors.append(f"read user {item['read']} 0x{got:08X} expected {item['expect']}")
            continue
        record = model.step(make_event(item))
        if record is not None:
            records.append(record)

    wanted = case["records"]
    if len(records) != len(wanted):
        errors.append(f"{len(records)} records expected {len(wanted)}")
    for position, (got, want) in enumerate(zip(records, wanted)):
        errors += [f"record {position}: {error}" for error in compare_record(got, want)]
    return errors


def main():
    case_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_DIR
    paths = sorted(case_dir.glob("*.json"))
    if not paths:
        print(f"no cases in {case_dir}")
        return 1

    failed = 0
    for path in paths:
        case = json.loads(path.read_text())
        try:
            errors = run_case(case)
        except Exception as error:
            errors = [f"{type(error).__name__}: {error}"]
        if errors:
            failed += 1
            print(f"FAIL {path.stem}")
            for error in errors:
                print(f"     {error}")
        else:
            print(f"PASS {path.stem}")

    print(f"{len(paths)} cases, {len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
