#!/usr/bin/env bash
# ============================================================================
# unit_benches.sh
# Builds and runs the unit testbenches
# ============================================================================

set -euo pipefail

BUILD=${UNIT_BUILD:-build/unit}
JOBS=${UNIT_JOBS:-4}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
BENCHES=${*:-tda_bank_tb tda_correlator_tb tda_cordic_tb tda_track_loop_tb tda_copy_cdc_tb}

# Sources
read -r -a RTL <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
MODELS=(
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$CELLS/sg13g2_stdcell.v"
  "$CELLS/sg13g2_udp.v"
)
for path in "${RTL[@]}" "${MODELS[@]}"; do
  if [[ ! -f $path ]]; then
    echo "unit benches: missing source $path"
    exit 1
  fi
done

# Build and run each bench
status=0
for bench in $BENCHES; do
  mkdir -p "$BUILD/$bench"
  log=$BUILD/$bench/run.log
  if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --top-module "$bench" --Mdir "$BUILD/$bench" -o "$bench" \
       "${RTL[@]}" "${MODELS[@]}" "tests/$bench.sv" > "$BUILD/$bench/build.log" 2>&1; then
    tail -n 40 "$BUILD/$bench/build.log"
    echo "$bench: FAIL, build"
    status=1
    continue
  fi
  start=$(date +%s.%N)
  if ! "$BUILD/$bench/$bench" +verilator+quiet ${UNIT_PLUSARGS:-} > "$log" 2>&1; then
    echo "$bench: simulation exited with an error"
  fi
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  # Verilator's own $finish note starts with "- " and is not the bench's line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%s: PASS, %.2f s\n' "$bench" "$seconds"
  else
    tail -n 20 "$log"
    echo "$bench: FAIL"
    status=1
    continue
  fi

  # The CORDIC bench must fail on its trace with one expected bit inverted
  if [[ $bench == tda_cordic_tb ]]; then
    fault=$BUILD/$bench/fault_vectors.hex
    python3 - tests/cases/cordic_vectors.hex "$fault" <<'FLIP'
import sys
lines = open(sys.argv[1]).read().splitlines()
results = [n for n, line in enumerate(lines) if not line.startswith("//") and n > 2
           and (int(line, 16) >> 107) & 1]
target = results[len(results) // 2]
lines[target] = f"{int(lines[target], 16) ^ (1 << 40):054x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
FLIP
    "$BUILD/$bench/$bench" +verilator+quiet +vectors="$fault" > "$BUILD/$bench/fault.log" 2>&1 || true
    last=$(grep -v '^- ' "$BUILD/$bench/fault.log" | tail -n 1)
    if [[ $last == "BENCH FAIL" ]] && grep -q "^ERROR cycle" "$BUILD/$bench/fault.log"; then
      echo "$bench: fails on a trace with one inverted bit, as it must"
    else
      tail -n 20 "$BUILD/$bench/fault.log"
      echo "$bench: FAIL, a trace with one inverted bit passed"
      status=1
    fi
  fi
done
exit $status
