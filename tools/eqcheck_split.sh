#!/usr/bin/env bash
set -euo pipefail

netlist=$1
top=$2
engines=$3
threads=$4
registers=$5
records=$6
parts=$7
out=$8
shift 8

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
)

# eqcheck refuses paths through links and inputs in its own folder,
# so each part runs in the resolved folder with its inputs one level below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/unchanged" "$work/changed"
mkdir -p "$work/in"

# reference from the rtl and the netlist, both without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$top" -G ENGINES="$engines" "${library_options[@]}" --remove-port scan_out --hierarchical \
    --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"
python3 scripts/drop_scan_out.py "$netlist" "$top" > "$work/in/net.v"

# the two parts, cut at the changed registers and at their support
python3 scripts/split_proof.py "$work/in/ref.v" "$work/in/net.v" "$registers" "$work/in/split" $records -- "${libraries[@]}"

golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# the synthesis stages cannot guide a part, since its ports are not theirs
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
status=0
for part in $parts; do
    mkdir -p "$work/$part/in"
    cp "$work/in/split/$part/golden.v" "$work/in/split/$part/netlist.v" "$work/$part/in/"
    cp "$work/in/ref.v.boxes" "$work/$part/in/golden.v.boxes"
    cat > "$work/$part/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/netlist.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 5400
report_json: report.json
log_file: eqcheck.log
YAML
    # only an exit code of 0 is a proof
    echo "part $part"
    (cd "$work/$part" && eqcheck --config job.yaml) || status=1
    grep -h "Verdict" "$work/$part/eqcheck.log" | sed "s/^/$part: /" || true
done
exit $status
