#!/usr/bin/env bash
# ============================================================================
# run.sh
# Restructured units against the frozen RTL
# ============================================================================

set -euo pipefail

FROZEN=${FROZEN:-0e28ba5}
# The CORDIC's carry-select first stage came after the freeze at 21476cf
FROZEN_EQUIV=${FROZEN_EQUIV:-21476cf}
# The restructured units as the routed layouts hold them. The revised tracker
# changed the MAC column and passes the angle offset through the CORDIC and
# the spiral unit, so the compare takes them from the commit before it.
RESTRUCTURED=${RESTRUCTURED:-07b60a3}
# The RTL of top runs 20 and 21, before the step triple was copied with
# PIXEL_STEP and the spiral's pitch products were kept in carry-save form;
# the checkout's units are compared with it cycle by cycle
PRIOR=${PRIOR:-db11f3d}
# The lag matrix before its pair differences were registered, as top run 22
# holds it
PRIOR_LAG=${PRIOR_LAG:-f30a91d}
BUILD=${COMPARE_BUILD:-build/compare}
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD/frozen" "$BUILD/fault" "$BUILD/rtl"

# Restructured units
for file in tda_cordic_pkg tda_cordic_sum tda_cordic_stage tda_cordic_tree tda_cordic_scale tda_cordic \
            tda_clock_gate tda_mac_column tda_spiral; do
  git show "$RESTRUCTURED:rtl/$file.sv" > "$BUILD/rtl/$file.sv"
done

# Frozen units under their own module names
for file in tda_cordic tda_cordic_stage tda_cordic_scale tda_cordic_tree tda_mac_column tda_spiral; do
  git show "$FROZEN:rtl/$file.sv" \
    | sed -E 's/\btda_(cordic|cordic_stage|cordic_scale|cordic_tree|mac_column|spiral)\b/frozen_\1/g' \
    > "$BUILD/frozen/$file.sv"
done

# Altered copies of the changed RTL, one for each bench
sed 's/(second_positive ^ y_low_carry)/(second_positive)/' "$BUILD/rtl/tda_cordic_stage.sv" > "$BUILD/fault/tda_cordic_stage.sv"
sed 's/(stage_slot == 2.(s)) & filled_next\[s\]/(stage_slot == 2'"'"'(s))/' "$BUILD/rtl/tda_mac_column.sv" > "$BUILD/fault/tda_mac_column.sv"
sed 's/(enc_angle\[20:0\] > latest_angle\[20:0\])/(enc_angle[20:0] >= latest_angle[20:0])/' "$BUILD/rtl/tda_spiral.sv" > "$BUILD/fault/tda_spiral.sv"
for file in tda_cordic_stage tda_mac_column tda_spiral; do
  if cmp -s "$BUILD/rtl/$file.sv" "$BUILD/fault/$file.sv"; then
    echo "compare: the altered copy of $file is unchanged"
    exit 1
  fi
done

declare -A SOURCES=(
  [cordic_compare_tb]="$BUILD/rtl/tda_cordic_pkg.sv $BUILD/rtl/tda_cordic_sum.sv $BUILD/rtl/tda_cordic_stage.sv $BUILD/rtl/tda_cordic_tree.sv $BUILD/rtl/tda_cordic_scale.sv $BUILD/rtl/tda_cordic.sv"
  [mac_compare_tb]="$BUILD/rtl/tda_clock_gate.sv $BUILD/rtl/tda_mac_column.sv"
  [spiral_compare_tb]="$BUILD/rtl/tda_cordic_tree.sv $BUILD/rtl/tda_spiral.sv"
)
declare -A FROZEN_SOURCES=(
  [cordic_compare_tb]="tda_cordic_stage tda_cordic_tree tda_cordic_scale tda_cordic"
  [mac_compare_tb]="tda_mac_column"
  [spiral_compare_tb]="tda_spiral"
)

# Builds one bench and prints its last line
run_bench() {
  local bench=$1 folder=$2
  shift 2
  local frozen=()
  for file in ${FROZEN_SOURCES[$bench]}; do
    frozen+=("$BUILD/frozen/$file.sv")
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$bench" --Mdir "$folder" -o "$bench" \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "${frozen[@]}" "$@" \
    "tests/compare/$bench.sv" > "$folder.build.log" 2>&1
  "$folder/$bench" +verilator+quiet | grep -v '^- ' | tail -n 1
}

status=0
for bench in cordic_compare_tb mac_compare_tb spiral_compare_tb; do
  result=$(run_bench "$bench" "$BUILD/$bench" ${SOURCES[$bench]}) || result="build or run error"
  echo "$bench: $result"
  [[ $result == "COMPARE PASS" ]] || status=1

  faulty=()
  for path in ${SOURCES[$bench]}; do
    name=$(basename "$path")
    if [[ -f $BUILD/fault/$name ]]; then
      faulty+=("$BUILD/fault/$name")
    else
      faulty+=("$path")
    fi
  done
  result=$(run_bench "$bench" "$BUILD/${bench}_fault" "${faulty[@]}") || result="build or run error"
  if [[ $result == "COMPARE FAIL" ]]; then
    echo "$bench: fails on the altered copy, as it must"
  else
    echo "$bench: the altered copy gave '$result'"
    status=1
  fi
done

# The CORDIC's first stage as a carry select, proven register by register
# against the frozen unit, and an altered copy (the two residuals swapped in
# the select) that the proof must reject
git show "$FROZEN_EQUIV:rtl/tda_cordic.sv" | sed -E 's/\btda_cordic\b/frozen_cordic/' > "$BUILD/frozen/equiv_cordic.sv"
sed 's/positive_fourth ? fourth_against : fourth_along/positive_fourth ? fourth_along : fourth_against/' \
  "$BUILD/rtl/tda_cordic.sv" > "$BUILD/equiv_fault_cordic.sv"
if cmp -s "$BUILD/rtl/tda_cordic.sv" "$BUILD/equiv_fault_cordic.sv"; then
  echo "compare: the altered copy of tda_cordic is unchanged"
  exit 1
fi
prove() {
  local changed=$1 log=$2
  sed -e "s#@CHANGED@#$changed#" -e "s#@FROZEN@#$BUILD/frozen/equiv_cordic.sv#" \
    tests/compare/cordic_equiv.ys.in > "$log.ys"
  timeout 1800 yosys -q -l "$log" "$log.ys" > /dev/null 2>&1
}
prove "$BUILD/rtl/tda_cordic.sv" "$BUILD/cordic_equiv.log" & proof=$!
prove "$BUILD/equiv_fault_cordic.sv" "$BUILD/cordic_equiv_fault.log" & fault=$!
if wait $proof && grep -q "Equivalence successfully proven" "$BUILD/cordic_equiv.log"; then
  echo "cordic_equiv: $(grep -o '[0-9]* are proven and [0-9]* are unproven' "$BUILD/cordic_equiv.log")"
else
  echo "cordic_equiv: not proven (see $BUILD/cordic_equiv.log)"
  status=1
fi
if ! wait $fault && grep -q "unproven \$equiv cells" "$BUILD/cordic_equiv_fault.log"; then
  echo "cordic_equiv: fails on the altered copy, as it must"
else
  echo "cordic_equiv: the altered copy was not rejected"
  status=1
fi
# Retimed paths: the checkout's spiral unit, configuration copy and CORDIC,
# and lag matrix against the same units at $PRIOR (the lag matrix at
# $PRIOR_LAG), each with an altered copy that the bench must reject (the
# high product's carry left out of the base sum, the triple formed with an
# OR in place of the addition, the interpolation's rounding half left out).
# The spiral of $PRIOR took PITCH from the cycles beside the capture and
# gave a new turn count to samples one cycle later, so its bench keeps PITCH
# steady around every sample and no sample within two cycles after a wrap.
mkdir -p "$BUILD/prior" "$BUILD/retime_fault"
for file in tda_spiral tda_cfg_cdc tda_cordic; do
  git show "$PRIOR:rtl/$file.sv" | sed -E "s/\b$file\b/${file}_prior/" > "$BUILD/prior/$file.sv"
done
git show "$PRIOR_LAG:rtl/tda_lag_matrix.sv" | sed -E "s/\btda_lag_matrix\b/tda_lag_matrix_prior/" \
  > "$BUILD/prior/tda_lag_matrix.sv"
sed "s/12'(FRACTION) + 12'sd2;/12'(FRACTION) + 12'sd0;/" rtl/tda_lag_matrix.sv > "$BUILD/retime_fault/tda_lag_matrix.sv"
sed "s/{pitch_high_carry, 8'd0}, capture_correction/{24'd0, 8'd0}, capture_correction/" \
  rtl/tda_spiral.sv > "$BUILD/retime_fault/tda_spiral.sv"
sed "s/{2'b00, apb_pixel_step} + {1'b0, apb_pixel_step, 1'b0}/{2'b00, apb_pixel_step} | {1'b0, apb_pixel_step, 1'b0}/" \
  rtl/tda_cfg_cdc.sv > "$BUILD/retime_fault/tda_cfg_cdc.sv"
for file in tda_spiral tda_cfg_cdc tda_lag_matrix; do
  if cmp -s "rtl/$file.sv" "$BUILD/retime_fault/$file.sv"; then
    echo "compare: the altered copy of $file is unchanged"
    exit 1
  fi
done
run_retime() {
  local bench=$1 folder=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$bench" --Mdir "$folder" -o "$bench" "$@" \
    "tests/compare/$bench.sv" > "$folder.build.log" 2>&1
  "$folder/$bench" +verilator+quiet | grep -v '^- ' | tail -n 1
}
CORDIC_UNITS="rtl/tda_cordic_pkg.sv rtl/tda_cordic_sum.sv rtl/tda_cordic_stage.sv rtl/tda_cordic_tree.sv rtl/tda_cordic_scale.sv"
declare -A RETIME_SOURCES=(
  [spiral_retime_tb]="rtl/tda_cordic_tree.sv $BUILD/prior/tda_spiral.sv"
  [position_retime_tb]="$CORDIC_UNITS rtl/tda_sync.sv rtl/tda_copy_cdc.sv $BUILD/prior/tda_cfg_cdc.sv $BUILD/prior/tda_cordic.sv rtl/tda_cordic.sv"
  [lag_retime_tb]="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v rtl/tda_clock_gate.sv $BUILD/prior/tda_lag_matrix.sv"
)
declare -A RETIME_CHANGED=(
  [spiral_retime_tb]="tda_spiral"
  [position_retime_tb]="tda_cfg_cdc"
  [lag_retime_tb]="tda_lag_matrix"
)
for bench in spiral_retime_tb position_retime_tb lag_retime_tb; do
  changed=${RETIME_CHANGED[$bench]}
  # shellcheck disable=SC2086
  result=$(run_retime "$bench" "$BUILD/$bench" ${RETIME_SOURCES[$bench]} "rtl/$changed.sv") \
    || result="build or run error"
  echo "$bench: $result"
  [[ $result == "COMPARE PASS" ]] || status=1
  # shellcheck disable=SC2086
  result=$(run_retime "$bench" "$BUILD/${bench}_fault" ${RETIME_SOURCES[$bench]} "$BUILD/retime_fault/$changed.sv") \
    || result="build or run error"
  if [[ $result == "COMPARE FAIL" ]]; then
    echo "$bench: fails on the altered copy, as it must"
  else
    echo "$bench: the altered copy gave '$result'"
    status=1
  fi
done

# Spiral radius of every sample against Tiang-TDA Interface, section 13.2,
# with samples in any cycle (the cycle after a wrap sample too) and PITCH, R0
# and the correction changed every few cycles. The altered
# copy and the spiral of $BEFORE_CAPTURE, which took PITCH from the cycles
# beside the capture, must both fail.
BEFORE_CAPTURE=${BEFORE_CAPTURE:-67936e6}
mkdir -p "$BUILD/before_capture"
git show "$BEFORE_CAPTURE:rtl/tda_spiral.sv" > "$BUILD/before_capture/tda_spiral.sv"
if cmp -s rtl/tda_spiral.sv "$BUILD/before_capture/tda_spiral.sv"; then
  echo "compare: the spiral of $BEFORE_CAPTURE is the checkout's"
  exit 1
fi
result=$(run_retime spiral_radius_tb "$BUILD/spiral_radius_tb" rtl/tda_cordic_tree.sv rtl/tda_spiral.sv) \
  || result="build or run error"
echo "spiral_radius_tb: $result"
[[ $result == "COMPARE PASS" ]] || status=1
result=$(run_retime spiral_radius_tb "$BUILD/spiral_radius_tb_fault" rtl/tda_cordic_tree.sv \
  "$BUILD/retime_fault/tda_spiral.sv") || result="build or run error"
if [[ $result == "COMPARE FAIL" ]]; then
  echo "spiral_radius_tb: fails on the altered copy, as it must"
else
  echo "spiral_radius_tb: the altered copy gave '$result'"
  status=1
fi
result=$(run_retime spiral_radius_tb "$BUILD/spiral_radius_tb_before" rtl/tda_cordic_tree.sv \
  "$BUILD/before_capture/tda_spiral.sv") || result="build or run error"
if [[ $result == "COMPARE FAIL" ]]; then
  echo "spiral_radius_tb: fails on the spiral of $BEFORE_CAPTURE, as it must"
else
  echo "spiral_radius_tb: the spiral of $BEFORE_CAPTURE gave '$result'"
  status=1
fi
exit $status
