#!/usr/bin/env bash
# Netlist against RTL

set -euo pipefail

work=$1
netlist=$2
stages=$3
file_list=$4
top=rss_chip
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
pads="$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
memories=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# Prepare the work folder
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/model" "$work/stages"
mkdir -p "$work/ref" "$work/net" "$work/model"
cp -r "$stages" "$work/stages"

# Drop cells without logic from a copy of the netlist
# Bond pads, pad fillers and corners sit on the port nets with pins of no
# direction, which the checker refuses. Hierarchy in flat names is written
# with dots, as in the reference, so that registers and macros pair by name.
awk '/^[ \t]*(bondpad_70x70|sg13g2_Filler[0-9]+|sg13g2_Corner)[ \t]/ { skip = 1 }
     !skip { print }
     skip && /\);/ { skip = 0 }' "$netlist" |
  perl -pe 's{(\\\S+)}{($name = $1) =~ tr|/|.|; $name}ge' > "$work/net/$top.v"

# Model the pads as plain wires
# As Liberty cells the pads would be compared as boxes, whose outputs are free,
# so test_mode and scan_en could not be held low behind their pads. The
# synthesis stages that guide the proof need the same models.
cat > "$work/model/pads.v" <<EOF
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
EOF
for stage in "$work"/stages/*.v; do
  cat "$work/model/pads.v" >> "$stage"
done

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
$SYNTH ref --top $top --lib "$cells" --lib "$pads" --lib "${memories[0]}" --lib "${memories[1]}" -o "$work/ref/$top.ref.v" \
  --findings "$work/ref/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1

# Let unknown values of the RTL match anything
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

# Write the job
quoted=$(printf "'%s', " "$cells" "${memories[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/$top.ref.v', 'model/pads.v', 'ref/$top.ref.v.boxes']
  - ['net/$top.v', 'model/pads.v', 'ref/$top.ref.v.boxes']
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
