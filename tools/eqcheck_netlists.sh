#!/usr/bin/env bash
set -euo pipefail

golden=$1
candidate=$2
top=$3
threads=$4
out=$5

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

# both netlists lose the scan outputs, which stitching rewires
for side in golden candidate; do
    python3 scripts/drop_scan_out.py "${!side}" "$top" > "$work/in/$side.v"
done

# register by register: the layout after placement renames no register
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

# only an exit code of 0 is a proof
cd "$work"
eqcheck --config job.yaml
