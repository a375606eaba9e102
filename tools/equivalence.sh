#!/bin/bash
# tools/equivalence.sh LEVEL TOP FILELIST NETLIST STAGES WORKDIR (GOLDEN_NETLIST=FILE for a netlist reference)
set -euo pipefail
level=$1 top=$2 file_list=$3 netlist=$4 stages=$5 work=$6

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
for name in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
  for folder in $sram/lib; do
    if [ -f $folder/${name}_slow_1p08V_125C.lib ]; then
      macro_libs+=($folder/${name}_slow_1p08V_125C.lib)
      break
    fi
  done
done

# eqcheck refuses links in its path and inputs in its own folder.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# The chains end in the scan outputs, which the RTL ties low: both sides drop them.
# The top compares its partitions at their pins.
boxes=()
[ "$level" = acq ] && boxes=(--blackbox search)
gatesyn ref --top "$top" "${boxes[@]}" --lib "$cell_lib" ${macro_libs[@]/#/--lib } --threads 4 \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$file_list")
drop_scan_out() {
  sed -E -e 's/^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;/\1wire\2 scan_out;/' \
         -e '/^module /,/\);/{s/\bscan_out,\s*//;s/,\s*scan_out\b//}' "$1" |
    sed -z -E 's/,\s*scan_out\);/);/'
}
drop_scan_out "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# With GOLDEN_NETLIST the reference is a synthesized netlist of the same RTL, and the
# registers are paired one to one by name. A next-state difference of one register is
# then a counterexample in itself, where against the RTL it must first reach a port.
golden="['in/ref.v', 'in/ref.v.boxes']"
claim="mode: replace
coarse_cells: true
hints: ['in/stages']"
if [ -n "${GOLDEN_NETLIST:-}" ]; then
  drop_scan_out "$GOLDEN_NETLIST" > "$work/in/golden.v"
  golden="['in/golden.v', 'in/ref.v.boxes']"
  claim="registers: paired
trace_vcd: 'trace.vcd'"
fi

scan_enable=scan_en_in
[ "$level" = acq ] && scan_enable=scan_en
clocks="['core_clk']"
# The partition's one register that resets to 1 (u_sequencer.source_ping) is held
# as its complement in a reset flop, which the control rule cannot pair, so the
# rule is off at both levels; glitches on clocks and resets are then not looked for.
control="control_rule: off"
[ "$level" = acq ] && clocks="['core_clk', 'l5_clk', 's_clk', 'apb_clk']"
libs=$(printf "'%s', " "$cell_lib" "${macro_libs[@]}")

cat > "$work/job.yaml" <<JOB
input_paths:
  - $golden
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
$claim
golden_x: free
clock: $clocks
constants: {$scan_enable: 0}
budget_wall_s: 1200
threads: 4
report_json: 'report.json'
$control
JOB

cd "$work"
eqcheck --config job.yaml
