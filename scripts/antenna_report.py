"""Counts the markers of a strict antenna run, by rule, and fails on any."""
import re
import sys
import xml.etree.ElementTree as tree

if len(sys.argv) != 2:
    sys.exit("usage: antenna_report.py REPORT.lyrdb")

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"FAIL antenna: {sys.argv[1]} cannot be read ({error})")

# Rules
rules = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name:
        rules[name.strip("'")] = category.findtext("description") or ""

# Markers
counts = {}
ratios = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\s*(?:float|int):\s*([-+0-9.eE]+)", text)
        if match:
            ratios.setdefault(rule, []).append(float(match.group(1)))

print(f"antenna: {len(rules)} rules read, {sum(counts.values())} markers")
for rule in sorted(counts):
    worst = f", largest value {max(ratios[rule]):.1f}" if rule in ratios else ""
    print(f"  {rule}: {counts[rule]} markers{worst}  {rules.get(rule, '')[:90]}")
if not rules:
    sys.exit("FAIL antenna: the report names no rule")
if counts:
    print("FAIL antenna")
    sys.exit(1)
print("PASS antenna")
