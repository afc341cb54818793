#!/usr/bin/env bash
# eqcheck of a netlist against the RTL of its file list, scan held off
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
out=$5
threads=$6

for input in "$file_list" "$netlist" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "equivalence: FAIL missing $input"
        exit 1
    fi
done

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with everything it reads one folder below.
rm -rf "$out"
mkdir -p "$out/in"
out=$(readlink -f "$out")
lib_dir=$(readlink -f "$FLOW_HOME/platforms/asap7/lib/NLDM")
libraries=()
for flavour in LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    for group in INVBUF_${flavour}_SS_nldm_220122 AO_${flavour}_SS_nldm_211120 OA_${flavour}_SS_nldm_211120 \
                 SIMPLE_${flavour}_SS_nldm_211120; do
        libraries+=("$lib_dir/asap7sc7p5t_$group.lib.gz")
    done
done
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done

# Reference, scan outputs removed
mapfile -t sources < <(grep -v -e '^\s*$' -e '^\s*#' "$file_list")
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings "$out/in/findings.txt" \
    -o "$out/in/reference.v" "${sources[@]}" > "$out/reference.log" 2>&1

# Netlist copy, scan outputs made inner wires
sed -e '/^ *scan_out,$/d' -e 's/^ output \(\[[0-9]*:0\] \)\?scan_out;$/ wire \1scan_out;/' "$netlist" > "$out/in/netlist.v"
header=$(sed -n '1,/);$/p' "$out/in/netlist.v")
if grep -q -w scan_out <<< "$header" || grep -q -E '^ *output .*\bscan_out;' "$out/in/netlist.v"; then
    echo "equivalence: FAIL scan_out is still a port of the netlist copy"
    exit 1
fi
cp -r "$stages" "$out/in/stages"

# The reference reads some words past their end (findings "x"): there any
# value of the netlist passes, as synthesis was free to give any.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict:' run.log | sed 's/^.*\] //' || true
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL, eqcheck exit $status ($out/run.log)"
    exit 1
fi
echo "equivalence: PASS $netlist"
