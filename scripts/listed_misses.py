#!/usr/bin/env python3
"""Exit 0 only if a whole target report fails on rows of signoff/pending alone."""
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
closing = None
with open(report) as lines:
    for line in lines:
        fields = line.rstrip().split()
        if fields and fields[-1] == "FAIL":
            misses.append(line[:44].strip())
        if line.strip():
            closing = line.strip()

# a check that stopped early leaves out every item after the last one that it printed
ending = re.fullmatch(r"target check: (?:(\d+) failures|clean)", closing or "")
if not ending:
    last = closing[:44].strip() if closing else "nothing"
    sys.exit(f"{report}: ends before the target check's closing line, after: {last}")
if not misses:
    sys.exit(f"{report}: no FAIL line, so nothing explains the check's exit status")
if int(ending.group(1) or 0) != len(misses):
    sys.exit(f"{report}: {len(misses)} FAIL lines against the closing line's {ending.group(1) or 0} failures")

unlisted = [item for item in misses if key_of(item) not in keys]
for item in misses:
    print(f"{key_of(item)}: {'listed' if item not in unlisted else 'NOT LISTED'}")
sys.exit(1 if unlisted else 0)
