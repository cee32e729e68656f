#!/usr/bin/env python3
import re
import sys

# both traces come from the same binary and start at time zero, so their lines pair up
# one for one and the window is the later trace less the earlier
early_name, late_name, window_name, top = sys.argv[1:5]

record = re.compile(r"^(\s*\()(\S+)((?:\s*\((?:T0|T1|TZ|TX|TB|TC) \d+\))+)(\)\s*)$")
field = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
duration = re.compile(r"^\(DURATION (\d+)\)\s*$")
top_instance = re.compile(r"^ \(INSTANCE (\S+)\s*$")

# the timer reads a single top instance, so the other tops are dropped
nets = 0
span = None
keep = True
found = False
with open(early_name) as early, open(late_name) as late, open(window_name, "w") as window:
    for number, (before, after) in enumerate(zip(early, late), 1):
        match_before = duration.match(before)
        if match_before:
            match_after = duration.match(after)
            span = int(match_after.group(1)) - int(match_before.group(1))
            if span <= 0:
                sys.exit("%s: the window is %d long" % (window_name, span))
            window.write("(DURATION %d)\n" % span)
            continue

        if before != after and not record.match(before):
            sys.exit("%s:%d and %s differ in structure" % (early_name, number, late_name))
        match_top = top_instance.match(before)
        if match_top:
            keep = match_top.group(1) == top
            found = found or keep
        if not keep:
            if before.rstrip() == " )":
                keep = True
            continue

        match_before = record.match(before)
        if not match_before:
            window.write(after)
            continue

        match_after = record.match(after)
        if not match_after or match_after.group(2) != match_before.group(2):
            sys.exit("%s:%d and %s name different nets" % (early_name, number, late_name))
        counts = dict((key, int(value)) for key, value in field.findall(match_after.group(3)))
        for key, value in field.findall(match_before.group(3)):
            counts[key] -= int(value)
        if min(counts.values()) < 0:
            sys.exit("%s: negative count on %s" % (window_name, match_after.group(2)))
        fields = " ".join("(%s %d)" % (key, counts[key]) for key in ("T0", "T1", "TZ", "TX", "TB", "TC") if key in counts)
        window.write("%s%s %s%s" % (match_after.group(1), match_after.group(2), fields, match_after.group(4)))
        nets += 1

    if early.readline() or late.readline():
        sys.exit("%s and %s differ in length" % (early_name, late_name))

if span is None:
    sys.exit("%s: no DURATION" % late_name)
if not found:
    sys.exit("%s: no instance %s" % (late_name, top))
print("%s: %d nets over %d time units" % (window_name, nets, span))
