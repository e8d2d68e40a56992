#!/usr/bin/env bash
# ============================================================================
# run.sh
# Runs the mutant proofs and checks each verdict
# ============================================================================

set -euo pipefail

out=${1:-build/formal}
shift || true
tasks=${*:-m10 m98 m20 m104 short_drain m105 m15 m105_row5}
here=$(dirname "$0")
status=0

mkdir -p "$out"
out=$(cd "$out" && pwd)

# Survivors must pass, bad inputs must fail
declare -A expect=(
  [m10]=PASS [m20]=PASS [m104]=PASS [m105]=PASS
  [m98]=FAIL [short_drain]=FAIL [m15]=FAIL [m105_row5]=FAIL
)

for task in $tasks; do
  python3 "$here/mutants.py" "$task" --out "build/formal/src/$task" > /dev/null

  # The file paths in the SBY file are relative to its folder
  (cd "$here" && sby -f -d "$out/$task" prase_ltm_mutants.sby "$task") > "$out/$task.log" 2>&1 || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -n 1)
  verdict=${verdict:-ERROR}
  if [[ $verdict == "${expect[$task]}" ]]; then
    echo "formal: $task $verdict as expected"
  else
    echo "formal: $task $verdict, ${expect[$task]} expected"
    status=1
  fi
done

exit $status
