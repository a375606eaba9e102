# Commands of the synthesis, layout and equivalence tools

THREADS := 4

# Synthesis: LEVEL TOP FILELIST SDC OUTDIR [BLACKBOXES]
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: one script a run, which stops the run on any Tcl error. The layout
# scripts source the steps that only this tool has from hooks/.
LAYOUT = LAYOUT_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# Equivalence of a placed netlist with the RTL: LEVEL TOP FILELIST NETLIST STAGES WORKDIR
# GOLDEN_NETLIST=FILE compares with a synthesized netlist, register by register. The exit
# status is 0 for equal, EQUIVALENCE_DIFFERS for a difference shown by a counterexample
# (written to WORKDIR/trace.vcd), and any other value for no answer.
EQUIVALENCE = bash tools/equivalence.sh
EQUIVALENCE_DIFFERS := 1

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy sim --version 2>&1 | head -1

# Simulation for the project's own checks; the scripts fill in {files}, {top} and {seed}
SIMULATE_FOUR_STATE = poppy sim --threads $(THREADS) -f {files} --top {top} --seed {seed}
SIMULATE_NETLIST = poppy sim --threads $(THREADS) -nospecify -f {files} --top {top} --seed {seed}
export SIMULATE_FOUR_STATE SIMULATE_NETLIST

# Flat timing of the whole hierarchy
FLAT_TIMING = laypnr -threads $(THREADS) -no_splash -exit
