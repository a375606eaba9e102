include = ["signoff/acq.limits.toml", "signoff/acq.base.toml"]
design = "designs/acq_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.0's routed top is the start. Only new cells and the nets that they touch may change.
[frozen]
start = "build/acq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on the released top, which adds gates and no register"

# Goals from the ECO section of the specification: 8 gates for each of the 8 entries and
# the 4 partitions' window counts, and 2 buffers for each of the scheduler's 4 band count
# bits, no start cell moved, removed or resized, and at most twice the 144 nets that the
# change touches routed again, for the neighbours that the router moves to make way.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 288
