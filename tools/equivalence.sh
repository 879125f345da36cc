#!/bin/sh
# Equivalence of a layout's netlist with the RTL, by eqcheck
set -eu

netlist=$1
work=$(realpath -m "$2")
lib_dir=$PLATFORM_DIR/lib/NLDM

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in R L SL; do
    for lib in SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
        libs="$libs $lib_dir/asap7sc7p5t_$lib"
    done
done
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
models=$(for macro in $MACROS; do printf ' %s/%s.sv' "$MODEL_DIR" "$macro"; done)
boxes=$(for macro in $MACROS; do printf ' --blackbox %s' "$macro"; done)

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$TOP" -G CLIENT_COUNT="$CLIENT_COUNT" $lib_flags $boxes \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL $models > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist with scan_out made an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [p.strip() for p in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(p for p in ports if p != "scan_out")
body = re.sub(r"^(\s*)output (\[7:0\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
grep -q 'wire \[7:0\] scan_out;' "$work/in/net.v" || { echo "equivalence: scan_out not found in $netlist"; exit 1; }
# The stages name the macros without defining them, so each gets the boxes.
cp -r "$STAGES" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
done

# Reads past the end of the per-client arrays are x in the reference; any
# value the netlist gives there passes.
golden_x=free
grep -q '^x ' "$work/in/ref.findings" && golden_x=dont_care

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, cli_clk, line_clk, scan_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, cli_rst_n: 0, line_rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: netlist equals the RTL" ;;
    1) echo "equivalence: FAIL, not equivalent (see $work/report.json)"; exit 1 ;;
    2) echo "equivalence: FAIL, no answer within the budget"; exit 1 ;;
    *) echo "equivalence: FAIL, the checker stopped with $status"; exit 1 ;;
esac
