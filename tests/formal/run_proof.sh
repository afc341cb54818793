#!/bin/sh
# Runs one task of an .sby file here and prints CONFIG:TASK, the status it
# needs, the status it got and the seconds it took. A task tagged base_case is
# the base of a k-induction: ABC then proves the inductive step on the same
# model, after signal correspondence has merged the registers that the two
# copies share.
set -u
config=$1
task=$2
expected=$3
out=$4
step_frames=3

dir=$(realpath "$out")/$config-$task
start=$(date +%s)
(cd tests/formal && sby -f -d "$dir" "$config.sby" "$task") > "$dir.log" 2>&1
got=$(cut -d' ' -f1 "$dir/status" 2>/dev/null)

if [ "$got" = PASS ] && grep -q "^$task .*base_case" "tests/formal/$config.sby"; then
	yosys-abc -c "read_aiger $dir/model/design_aiger.aig; fold; strash; &get; &scorr; &put; orpos; ind -v -F $step_frames" \
		> "$dir/step.log" 2>&1
	if grep -q "Networks are equivalent" "$dir/step.log"; then
		got=PASS
	else
		got=STEP_OPEN
	fi
fi

echo "$config:$task $expected ${got:-ERROR} $(( $(date +%s) - start )) s"
