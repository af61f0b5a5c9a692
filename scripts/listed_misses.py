#!/usr/bin/env python3
"""Exit 0 only if every FAIL line of a target report has a row in signoff/pending."""
import re
import sys


def key_of(item):
    return "target_" + re.sub(r"[^a-z0-9]+", "_", item.lower()).strip("_")


report, pending = sys.argv[1], "signoff/pending"
keys = set()
with open(pending) as rows:
    for row in rows:
        if row.strip() and not row.startswith("#"):
            keys.add(row.split()[0])

misses = []
with open(report) as lines:
    for line in lines:
        fields = line.rstrip().split()
        if fields and fields[-1] == "FAIL":
            misses.append(line[:44].strip())
if not misses:
    sys.exit(f"{report}: no FAIL line, so nothing explains the check's exit status")

unlisted = [item for item in misses if key_of(item) not in keys]
for item in misses:
    print(f"{key_of(item)}: {'listed' if item not in unlisted else 'NOT LISTED'}")
sys.exit(1 if unlisted else 0)
