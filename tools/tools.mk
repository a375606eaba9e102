# Commands of the synthesis, layout and equivalence tools

THREADS := 4

# Synthesis: LEVEL TOP FILELIST SDC OUTDIR [BLACKBOXES]
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: one script a run, which stops the run on any Tcl error
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a placed netlist with the RTL: LEVEL TOP FILELIST NETLIST STAGES WORKDIR
EQUIVALENCE = bash tools/equivalence.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy sim --version 2>&1 | head -1
