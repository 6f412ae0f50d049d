#!/bin/sh
# ============================================================================
# run.sh
# Runs one flow step with its log and run time
# ============================================================================

# Usage: run.sh LEVEL STEP command...
level=$1
step=$2
shift 2
logs=build/$level/logs
mkdir -p "$logs" "build/$level/reports"
start=$(date +%s)
if "$@" > "$logs/$step.log" 2>&1; then
  status=0
else
  status=$?
fi
seconds=$(( $(date +%s) - start ))
printf '%-16s %6d s  exit %d\n' "$step" "$seconds" "$status" >> "build/$level/reports/runtime.txt"
if [ "$status" -ne 0 ]; then
  tail -n 40 "$logs/$step.log"
  echo "$step failed after $seconds s, log in $logs/$step.log"
  exit "$status"
fi
echo "$step done in $seconds s"
