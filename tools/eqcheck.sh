#!/bin/bash
# usage: tools/eqcheck.sh FOLDER NETLIST STAGES RTL_OR_NETLIST...
# proves a netlist of the flow equal to the RTL; only exit 0 passes
set -euo pipefail
folder=$1
netlist=$2
stages=$3
shift 3

libraries=$(echo 'source flow/settings.tcl; puts [join [concat $slow_libs $macro_libs]]' | tclsh)
library_flags=$(for library in $libraries; do printf -- '--lib %s ' "$library"; done)

# the checker refuses links and inputs in its own folder, so it runs in the real path with the inputs below it
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
# the scan chains are stitched in layout, so scan_out is compared in neither design
gatesyn ref --top seosan_mtb $library_flags --remove-port scan_out --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"
perl -0pe 's/,\s*scan_out\s*\)/)/; s/output\s*\[15:0\]\s*scan_out;/wire [15:0] scan_out;/' "$netlist" > "$folder/in/net.v"
# registers that a change built from spare flops take, in the proof's copy only, the names that synthesis
# gave them, one "instance name" pair a line in EQUIVALENCE_RENAMES
if [ -n "${EQUIVALENCE_RENAMES:-}" ]; then
  while read -r old new; do
    OLD="$old" NEW="$new" perl -0pi -e 's/(\n\s*\w+\s+)\Q$ENV{OLD}\E(\s*\()/$1$ENV{NEW} $2/ or die "no instance $ENV{OLD}\n"' "$folder/in/net.v"
  done < "$EQUIVALENCE_RENAMES"
fi
cp -r "$stages" "$folder/in/stages"

# undriven nets and x in the RTL may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$folder/in/findings.txt"; then
  golden_x=dont_care
fi

# scan is compared in functional mode, and clk_lite is made from clk inside the block
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'seosan_mtb'
verilog_design2_top: 'seosan_mtb'
liberty_files: [$(echo $libraries | sed 's/ /, /g')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$folder"
eqcheck --config job.yaml
