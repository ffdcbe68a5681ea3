#!/bin/sh
# Proves a layout netlist equal to the RTL: equiv.sh TOP NETLIST OUT_DIR
set -eu
top=$1
netlist=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
synth_dir=$(realpath "$(dirname "$netlist")")/synth

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$out/inputs" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/inputs"
cd "$out"
cp -r "$synth_dir/stages" inputs/stages

# Reference without the scan outputs, which the RTL ties low and the layout drives from the chains
libs=""
for lib in $SS_LIBS $SRAM_LIBS; do
    libs="$libs --lib $lib"
done
$SYNTH ref --top "$top" $libs --remove-port scan_out -o inputs/ref.v --findings findings.txt \
    -y "$RTL_DIR" "$RTL_DIR/dpi_pkg.sv" "$RTL_DIR/$top.sv" > ref.log 2>&1 \
    || { tail -n 20 ref.log; exit 1; }

# Where the RTL leaves a value open (a read past the end of an array, say), the netlist may hold any value there
golden_x=free
if awk '{print $1}' findings.txt | grep -q -x -E 'x|undriven|full_case|parallel_case'; then
    golden_x=dont_care
fi

# The same port taken off a copy of the netlist
python3 - "$netlist" inputs/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\)', ')', text, count=1)
text = re.sub(r'(\n\s*)scan_out,', r'\1', text, count=1)
text = re.sub(r'\boutput (\[\d+:0\] )scan_out;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY

lib_list=$(printf "'%s', " $SS_LIBS $SRAM_LIBS | sed 's/, $//')
cat > job.yaml <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof
status=0
$EQUIV --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict" eqcheck.out || tail -n 5 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equivalence of $netlist: no proof (exit $status)"
    exit 1
fi
echo "equivalence of $netlist: proved"
