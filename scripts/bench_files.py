#!/usr/bin/env python3
"""File list for the simulator: one design file's RTL with another's bench."""

import json
import os
import sys

rtl_design, bench_design, build, out = sys.argv[1:5]
rtl = json.load(open(rtl_design))
bench = json.load(open(bench_design))["bench"]
kit = os.environ["PDK_ROOT"]


def path(name):
    # Design files name patched copies under build/, which follows make's BUILD.
    if name.startswith("$PDK_ROOT"):
        return name.replace("$PDK_ROOT", kit)
    if name.startswith("build/"):
        name = os.path.join(build, name[len("build/"):])
    return os.path.abspath(name)


defines = os.path.join(os.path.dirname(out), "defines.sv")
with open(defines, "w") as file:
    file.write("`define FUNCTIONAL\n")
lines = [f"+incdir+{path(folder)}" for folder in bench["inc"]] + [defines]
lines += [path(name) for name in bench["files"] if name.startswith("$PDK_ROOT")]
lines += [path(name) for name in rtl["files"]]
lines += [path(name) for name in bench["files"] if not name.startswith("$PDK_ROOT")]
with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
