#!/usr/bin/env python3
"""Copy of the ECO'd netlist with one input of the gate that drives a net moved to another net."""

import re
import sys

source, copy, gate, pin, wrong = sys.argv[1:6]
text = open(source).read()

# The instance whose output is the named gate's net
instance = re.compile(r"^\s*sg13g2_\w+\s+\S+\s*\((?:(?!\);).)*?\.[XY]\(%s\)(?:(?!\);).)*?\);" % re.escape(gate), re.S | re.M)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"{len(matches)} instances drive {gate}")
body = matches[0].group(0)
moved, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda match: f".{pin}({wrong})", body)
if count != 1 or moved == body:
    sys.exit(f"pin {pin} of the gate driving {gate} not moved")
open(copy, "w").write(text[:matches[0].start()] + moved + text[matches[0].end():])
print(f"{gate}: {body.split()[1]} pin {pin} now on {wrong}")
