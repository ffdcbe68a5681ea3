#!/bin/sh
# Proves two gate netlists of one top equal, each way round: eco_equiv.sh TOP GOLDEN CANDIDATE OUT_DIR [BOXES]
# BOXES declares the ports of black boxes that both netlists hold. HOLD names the inputs held, scan_en: 0 unless given.
set -eu
top=$1
golden=$(realpath "$2")
candidate=$(realpath "$3")
mkdir -p "$4"
out=$(realpath "$4")
boxes=""
[ $# -lt 5 ] || boxes=$(realpath "$5")
hold=${HOLD-scan_en: 0}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$out/inputs" "$out"/forward.* "$out"/reverse.*
mkdir -p "$out/inputs"
cp "$golden" "$out/inputs/golden.v"
cp "$candidate" "$out/inputs/candidate.v"
[ -z "$boxes" ] || cp "$boxes" "$out/inputs/boxes.v"
cd "$out"

# Fillers and taps have no Liberty view and no function
ignored=$(cat inputs/golden.v inputs/candidate.v | grep -o -E '^\s*(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' \
    | tr -d ' \t' | sort -u | sed "s/.*/'&'/" | paste -s -d, -)
[ -n "$ignored" ] || ignored="'TAPCELL_ASAP7_75t_R'"
lib_list=$(printf "'%s', " $SS_LIBS $SRAM_LIBS | sed 's/, $//')

# Mode replace is one way, so the netlists are compared twice with golden and candidate swapped
status=0
for direction in forward reverse; do
    if [ $direction = forward ]; then
        first=golden second=candidate
    else
        first=candidate second=golden
    fi
    if [ -n "$boxes" ]; then
        paths="
  - ['inputs/$first.v', 'inputs/boxes.v']
  - ['inputs/$second.v', 'inputs/boxes.v']"
    else
        paths=" ['inputs/$first.v', 'inputs/$second.v']"
    fi
    cat > $direction.yaml <<JOB
input_paths:$paths
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
clock: ['clk', 'ring_clk']
control_rule: off
constants: {$hold}
ignored_cells: [$ignored]
threads: $THREADS
budget_wall_s: 1800
report_json: '$direction.json'
log_file: '$direction.log'
JOB
    result=0
    $EQUIV --config $direction.yaml > $direction.out 2>&1 || result=$?
    grep -h -E "Found difference|diagnosis: points that differ|Verdict" $direction.out || tail -n 5 $direction.out
    case $result in
        0) echo "$direction: proved" ;;
        1) echo "$direction: the netlists differ"; status=1 ;;
        *) echo "$direction: no proof (exit $result)"; status=1 ;;
    esac
done

if [ "$status" -ne 0 ]; then
    echo "equivalence of $candidate and $golden: not proved"
    exit 1
fi
echo "equivalence of $candidate and $golden: proved both ways"
