"""Counts the markers of one kit deck's report by rule, and fails on any.

usage: drc_count.py REPORT.lyrdb [RULE ...]

With rules named, only those are counted; a named rule that the report does
not list fails too, since the deck then did not run it.
"""
import sys
import xml.etree.ElementTree as tree

if len(sys.argv) < 2:
    sys.exit("usage: drc_count.py REPORT.lyrdb [RULE ...]")
report, wanted = sys.argv[1], sys.argv[2:]

try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"FAIL drc count: {report} cannot be read ({error})")

rules = set()
for category in root.iter("category"):
    name = (category.findtext("name") or "").strip("'")
    if name:
        rules.add(name)
missing = [rule for rule in wanted if rule not in rules]
if missing:
    sys.exit(f"FAIL drc count: {report} lists no rule {', '.join(missing)}")

counts = {}
places = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if wanted and rule not in wanted:
        continue
    counts[rule] = counts.get(rule, 0) + 1
    places.setdefault(rule, (item.findtext("values/value") or "").strip()[:90])

for rule in sorted(counts):
    print(f"{rule}: {counts[rule]} markers, first {places[rule]}")
if counts:
    sys.exit(f"FAIL drc count: {sum(counts.values())} markers in {report}")
print(f"PASS drc count: no marker{' of ' + ', '.join(wanted) if wanted else ''} in {report}")
