# Release 2.1's ECO'd top: design, files, frozen layers and goals
design = "designs/acq_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 2.0's routed top is the start. Only metal may change: the spares' inputs and
# outputs are rewired, and the new wires stay below the grid's TopMetal1 straps.
[frozen]
start = "build/acq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on the released top from its spare gates; the power grid's straps on TopMetal1 and TopMetal2, and the vias up to them, are not needed by the fix and keep release 2.0's masks"

# Goals from the ECO section of the specification: 55 spares wired in, no cell added,
# removed, resized or moved, and at most twice the 160 nets that the change can touch
# routed again, for the neighbours that the router moves to make way.
[[goal]]
figure = "cells_added"
max = 0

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
max = 320
