#!/bin/sh
# Equivalence of one mutant with the RTL, by eqcheck
set -eu

case_file=$1
work=$(realpath -m "$2")
number=$(basename "$case_file" .txt)
budget=${MUTANT_BUDGET:-900}
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work"

libs=""
for vt in R L SL; do
    for lib in SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
        libs="$libs $lib_dir/asap7sc7p5t_$lib"
    done
done
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
boxes=$(for macro in $MACROS; do printf ' --blackbox %s' "$macro"; done)
quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# Copies of the RTL, unchanged and mutated
models=$(for macro in $MACROS; do printf ' %s/%s.sv' "$MODEL_DIR" "$macro"; done)
python3 scripts/mutant_copy.py "$case_file" --top "$TOP" --golden "$work/rtl_golden" \
    --mutant "$work/rtl_mutant" --alone "$work/alone.env" $RTL $models > "$work/copy.log" 2>&1 \
    || { cat "$work/copy.log"; echo "mutant $number: no verdict, the case could not be applied"; exit 3; }
sources() {
    macro_files=$(for macro in $MACROS; do printf ' %s/%s.sv' "$1" "$macro"; done)
    echo $(ls "$1"/*.sv | grep -v -F "$(printf '%s\n' $macro_files)") $macro_files
}

# prove DIR TOP 'CLOCKS' 'RESETS' CONSTANTS COUNT REMOVE
# Writes both references, lowers the mutant to gates and runs the checker;
# the exit status is the checker's.
prove() {
    dir=$1
    mkdir -p "$dir/in"
    count_flag=""
    [ "$6" = 1 ] && count_flag="-G CLIENT_COUNT=$CLIENT_COUNT"
    remove=""
    [ -n "$7" ] && remove="--remove-port $7"
    for design in golden mutant; do
        gatesyn ref --top "$2" $count_flag $lib_flags $boxes $remove \
            --findings "$dir/in/$design.findings" -o "$dir/in/$design.words.v" \
            $(sources "$work/rtl_$design") > "$dir/ref_$design.log" 2>&1 \
            || { tail -20 "$dir/ref_$design.log"; return 4; }
    done
    mv "$dir/in/golden.words.v" "$dir/in/golden.v"
    mv "$dir/in/golden.words.v.boxes" "$dir/in/golden.v.boxes"

    # The checker reads Yosys's word cells only in the golden, so the mutant
    # goes to Yosys's gate cells. Its x (reads past the client arrays) become
    # 0, which dont_care lets pass where the golden has x too.
    {
        echo "read_verilog -lib $dir/in/mutant.words.v.boxes"
        for lib in $libs; do echo "read_liberty -lib $lib"; done
        echo "read_verilog -icells $dir/in/mutant.words.v"
        echo "hierarchy -top $2"
        echo "techmap"
        echo "setundef -zero"
        echo "opt_clean"
        echo "write_verilog -noexpr -noattr $dir/in/mutant.v"
    } > "$dir/lower.ys"
    yosys -q -l "$dir/lower.log" "$dir/lower.ys" > /dev/null 2>&1 || { tail -20 "$dir/lower.log"; return 4; }

    golden_x=free
    grep -q '^x ' "$dir/in/golden.findings" && golden_x=dont_care
    cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/mutant.words.v.boxes']
verilog_design1_top: '$2'
verilog_design2_top: '$2'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
fine_cells: both
clock: [$(echo $3 | sed 's/ /, /g')]
control_rule: off
constants: {$5}
reset: {$(echo $4 | sed 's/ /, /g; s/=/: /g')}
reset_cycles: 8
threads: ${THREADS:-4}
budget_wall_s: $budget
max_reported_differences: 4
report_json: 'report.json'
trace_vcd: 'witness.vcd'
log_file: 'eqcheck.log'
JOB
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
}

# The checker's account of the first difference
witness() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' "$1/report.json" 2>/dev/null || true
}

# say PLACE STATUS SECONDS DIR
say() {
    case $2 in
        0) echo "mutant $number: equivalent ($1, $3 s)" ;;
        1) echo "mutant $number: differs ($1, $3 s), witness: $(witness "$4") (waves in $4/witness.vcd)" ;;
        2) echo "mutant $number: undecided ($1, no answer within $budget s)" ;;
        *) echo "mutant $number: no verdict ($1, the checker stopped with $2, see $4/run.log)" ;;
    esac
}

# Whole design from a reset of all three domains
start=$(date +%s)
status=0
prove "$work/whole" "$TOP" "core_clk cli_clk line_clk scan_clk" "core_rst_n=0 cli_rst_n=0 line_rst_n=0" \
    "scan_en: 0, scan_mode: 0" 1 scan_out || status=$?
seconds=$(( $(date +%s) - start ))
grep 'Verdict' "$work/whole/run.log" | tail -1 | cut -c1-400 || true
if [ $status -ne 2 ]; then
    say "whole design" $status $seconds "$work/whole"
    exit $status
fi

# A mutant that is equivalent with its module's inputs free is equivalent in
# the design.
. "$work/alone.env"
if [ -z "$ALONE_TOP" ]; then
    say "whole design" 2 $seconds "$work/whole"
    exit 2
fi
start=$(date +%s)
status=0
prove "$work/alone" "$ALONE_TOP" "$ALONE_CLOCKS" "$ALONE_RESETS" "" "$ALONE_CLIENT_COUNT" "" || status=$?
alone_seconds=$(( $(date +%s) - start ))
grep 'Verdict' "$work/alone/run.log" | tail -1 | cut -c1-400 || true
case $status in
    0) say "$ALONE_PATH alone, the whole design undecided after $seconds s" 0 $alone_seconds "$work/alone"; exit 0 ;;
    1) echo "mutant $number: undecided (whole design: no answer within $budget s; $ALONE_PATH alone differs with its inputs free, which the design may never drive, $alone_seconds s)"; exit 2 ;;
    *) say "whole design, and $ALONE_PATH alone" 2 $(( seconds + alone_seconds )) "$work/alone"; exit 2 ;;
esac
