#!/usr/bin/env bash
# Netlist against RTL

set -euo pipefail

work=$1
netlist=$2
stages=$3
file_list=$4
top=rss_chip
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# Prepare the work folder
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/$top.v"
cp -r "$stages" "$work/stages"

# Write the reference
echo "equiv: writing the reference from $file_list"
sources=()
while read -r line; do
  case $line in
    "") ;;
    +incdir+*) sources+=(-I "${line#+incdir+}") ;;
    *) sources+=("$line") ;;
  esac
done < "$file_list"
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
$SYNTH ref --top $top "${library_flags[@]}" -o "$work/ref/$top.ref.v" \
  --findings "$work/ref/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1

# Let unknown values of the RTL match anything
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

# Write the job
# Bond pads, pad fillers and corners have no logic and no Liberty view.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/$top.ref.v', 'ref/$top.ref.v.boxes']
  - ['net/$top.v', 'ref/$top.ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
reset: {rst_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'fig_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['bondpad_70x70', 'sg13g2_Corner', 'sg13g2_Filler200', 'sg13g2_Filler400', 'sg13g2_Filler1000', 'sg13g2_Filler2000', 'sg13g2_Filler4000', 'sg13g2_Filler10000']
hints: ['stages']
threads: ${THREADS:-8}
budget_wall_s: 1200
report_json: report.json
log_file: equiv.log
EOF

# Prove
echo "equiv: proving $netlist (golden_x $golden_x)"
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | sed 's/^.*\] //' || true
exit $status
