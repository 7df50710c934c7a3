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
    python3 - "${!side}" "$top" > "$work/in/$side.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
top = sys.argv[2]
header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("scan_out is not a port of " + top)
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("no single declaration of the output scan_out")
sys.stdout.write(text)
PYTHON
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
