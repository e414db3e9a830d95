#!/bin/sh
# ---------------------------------------------------------------------------
# run_proof.sh : writes one mutant and runs its miter task
# ---------------------------------------------------------------------------

# Usage: run_proof.sh MITER MUTANT TASK, for example
#   tests/formal/run_proof.sh lane_miter lane_job_end job_end
# The run folder is build/formal/MITER_TASK and the log beside it.

set -e
cd "$(dirname "$0")"
root=../..
work=$root/build/formal

python3 mutate.py "$2" $work/mutants/"$2" --root $root
python3 chol_tables.py $work/chol_tables.svh --root $root

status=0
timeout 1300 sby -f -d $work/"$1"_"$3" "$1".sby "$3" > $work/"$1"_"$3".log 2>&1 || status=$?
grep -E 'summary|DONE' $work/"$1"_"$3".log | tail -n 12
exit $status
