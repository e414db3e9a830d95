#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh: eqcheck proof of a netlist against the RTL
# ------------------------------------------------------------------------------
# Usage: equiv.sh DIR TOP LIBERTY NETLIST STAGES REMOVED_PORTS CONSTANTS -- RTL...
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the run takes place in DIR's real path with its inputs under in/.

set -euo pipefail

dir=$1 top=$2 liberty=$3 netlist=$4 stages=$5 removed=$6 constants=$7
shift 7
[[ $1 == -- ]] && shift

mkdir -p "$dir"
dir=$(realpath "$dir")
rm -rf "$dir/in"
mkdir -p "$dir/in"

removed_flags=()
for port in $removed; do
    removed_flags+=(--remove-port "$port")
done

# Macros and hardened blocks keep their Liberty views on both sides, as in
# synthesis, and are compared at their pins.
box_flags=()
liberty_files="'$liberty'"
for lib in ${EXTRA_LIBS:-}; do
    box_flags+=(--lib "$lib")
    liberty_files+=", '$(realpath "$lib")'"
done
for box in ${BLACKBOXES:-}; do
    box_flags+=(--blackbox "$box")
done

gatesyn ref --top "$top" --lib "$liberty" "${box_flags[@]}" -o "$dir/in/ref.v" \
    --findings "$dir/in/findings.txt" "${removed_flags[@]}" "$@" > "$dir/ref.log" 2>&1

cp "$netlist" "$dir/in/net.v"
cp -rL "$stages" "$dir/in/st"

# A level that names its reset (EQUIV_RESET, such as "rst_n: 0") has the
# proof start from that reset held for EQUIV_RESET_CYCLES cycles.
reset_lines=""
if [[ -n ${EQUIV_RESET:-} ]]; then
    reset_lines="reset: {$EQUIV_RESET}"$'\n'"reset_cycles: ${EQUIV_RESET_CYCLES:-1}"
fi

cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_files]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
$reset_lines
hints: ['in/st']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict:' run.log | tail -n 1 | sed 's/^.*\[eqcheck\] //' > verdict.txt
cat verdict.txt
exit $status
