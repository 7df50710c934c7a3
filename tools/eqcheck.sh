#!/usr/bin/env bash
set -euo pipefail

netlist=$1
top=$2
engines=$3
threads=$4
stages=$5
out=$6
shift 6

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
)

# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference from the rtl, without the scan outputs that stitching rewires
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$top" -G ENGINES="$engines" "${library_options[@]}" --remove-port scan_out --hierarchical \
    --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

# the netlist loses the same port
python3 scripts/drop_scan_out.py "$netlist" "$top" > "$work/in/net.v"

hints=
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# an x in the reference may take any value only where the findings show one
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: 5400
report_json: report.json
log_file: eqcheck.log
EOF

# only an exit code of 0 is a proof
cd "$work"
eqcheck --config job.yaml
