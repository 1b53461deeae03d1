#!/usr/bin/env bash
set -u

: "${CHECKS_DIR:?}" "${STA:?}" "${PYTHON:?}" "${CHECK_CELL_LEFS:?}" "${CHECK_SLOW_LIBS:?}"
cases=tests/cases/checks
rm -rf "$CHECKS_DIR"
mkdir -p "$CHECKS_DIR"
missed=0
passed=0

# $1 name, $2 expected verdict, $3 report, the rest the command. A case holds
# when the report's verdict is the expected one and the exit status agrees:
# zero for PASS, non-zero for anything else. ERROR also stands for a report
# with no RESULT line.
expect() {
  local name=$1 expected=$2 report=$3
  shift 3
  rm -f "$report"
  "$@" > "$CHECKS_DIR/$name.log" 2>&1
  local status=$?
  local verdict=ERROR
  if [ -f "$report" ]; then
    local line
    line=$(grep '^RESULT ' "$report" | tail -1)
    [ -n "$line" ] && verdict=$(echo "$line" | cut -d' ' -f3)
  fi
  local exit_ok=1
  if [ "$expected" = PASS ]; then [ "$status" -eq 0 ] || exit_ok=0; else [ "$status" -ne 0 ] || exit_ok=0; fi
  if [ "$verdict" = "$expected" ] && [ "$exit_ok" = 1 ]; then
    printf '%-34s expected %-12s got %-12s (exit %d)\n' "$name" "$expected" "$verdict" "$status"
    passed=$((passed + 1))
  else
    printf '%-34s expected %-12s got %-12s (exit %d)  MISS, see %s\n' "$name" "$expected" "$verdict" "$status" \
      "$CHECKS_DIR/$name.log"
    missed=$((missed + 1))
  fi
}

# VT MIX
lefs=()
for lef in $CHECK_CELL_LEFS; do lefs+=(--lef "$lef"); done
design="$CHECKS_DIR/none"
"$PYTHON" $cases/tiny_design.py --out "$design"
expect vt_mix_good PASS "$CHECKS_DIR/vt_good.rpt" \
  "$PYTHON" scripts/checks/vt_mix.py --netlist "$design/mlse_lane.v" --limit 35 --report "$CHECKS_DIR/vt_good.rpt"
expect vt_mix_slvt_heavy FAIL "$CHECKS_DIR/vt_heavy.rpt" \
  "$PYTHON" scripts/checks/vt_mix.py --def $cases/slvt_heavy.def --limit 35 --report "$CHECKS_DIR/vt_heavy.rpt"
expect vt_mix_missing ERROR "$CHECKS_DIR/vt_missing.rpt" \
  "$PYTHON" scripts/checks/vt_mix.py --def "$CHECKS_DIR/no_such.def" --limit 35 --report "$CHECKS_DIR/vt_missing.rpt"
grep -v 'fast_2' $cases/slvt_heavy.def > "$CHECKS_DIR/short.def"
expect vt_mix_short_def ERROR "$CHECKS_DIR/vt_short.rpt" \
  "$PYTHON" scripts/checks/vt_mix.py --def "$CHECKS_DIR/short.def" --limit 35 --report "$CHECKS_DIR/vt_short.rpt"
expect vt_mix_unknown_cell ERROR "$CHECKS_DIR/vt_unknown.rpt" \
  "$PYTHON" scripts/checks/vt_mix.py --netlist "$design/mlse_top.v" --limit 35 --report "$CHECKS_DIR/vt_unknown.rpt"

# UTILIZATION
expect utilization_sparse_lane FAIL "$CHECKS_DIR/util_lane.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level lane --start-def $cases/sparse_floorplan.def \
  --def $cases/sparse_floorplan.def "${lefs[@]}" --target 58 --report "$CHECKS_DIR/util_lane.rpt"
expect utilization_sparse_top_open OPEN "$CHECKS_DIR/util_top.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level top --start-def $cases/sparse_floorplan.def \
  --def $cases/sparse_floorplan.def "${lefs[@]}" --target 54 --open-below "known open item" \
  --report "$CHECKS_DIR/util_top.rpt"
sed 's/BUFx2_ASAP7_75t_R/BUFx2_NOT_IN_LEF/' $cases/sparse_floorplan.def > "$CHECKS_DIR/unknown.def"
expect utilization_unknown_cell ERROR "$CHECKS_DIR/util_unknown.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level lane --start-def "$CHECKS_DIR/unknown.def" \
  --def "$CHECKS_DIR/unknown.def" "${lefs[@]}" --target 58 --report "$CHECKS_DIR/util_unknown.rpt"
expect utilization_missing ERROR "$CHECKS_DIR/util_missing.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level lane --start-def "$CHECKS_DIR/no_such.def" \
  --def $cases/sparse_floorplan.def "${lefs[@]}" --target 58 --report "$CHECKS_DIR/util_missing.rpt"

# TIMING
# The small design is timed as routed with SPEF files that hold one net, so
# its delays are those of the cells and their pin loads.
for fault in capture_spread long_path register_skew pin_skew; do
  "$PYTHON" $cases/tiny_design.py --fault $fault --out "$CHECKS_DIR/$fault"
done

timing_check() {
  local name=$1 expected=$2 script=$3
  shift 3
  local report="$CHECKS_DIR/$name.rpt"
  expect "$name" "$expected" "$report" env "$@" CHECK_MODE=func CHECK_CORNER=slow CHECK_LIBS="$CHECK_SLOW_LIBS" \
    CHECK_REPORT="$report" CHECK_SPREAD_LIMIT=120 CHECK_CORE_INSERTION_LIMIT=595 CHECK_LANE_SKEW_LIMIT=80 \
    CHECK_HIERARCHY_SKEW_LIMIT=100 CHECK_PIN_SKEW_LIMIT=20 CHECK_ADC_INSERTION_LIMIT=350 \
    $STA scripts/checks/$script.tcl
}

lane_check() {
  local name=$1 expected=$2 script=$3 folder=$4 stage=${5:-routed}
  timing_check "$name" "$expected" "$script" CHECK_TOP=mlse_lane CHECK_STAGE="$stage" \
    CHECK_NETLISTS="$folder/mlse_lane.v" CHECK_SPEF="$folder/mlse_lane.spef" CHECK_SDC=$cases/tiny_lane.sdc \
    CHECK_CAPTURE_LANES="mlse_lane adc_data adc_fclk" CHECK_ADC_CLOCKS=adc_fclk
}

blocks="u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7"
capture_lanes=""
adc_clocks=""
for lane in 0 1 2 3 4 5 6 7; do
  capture_lanes="$capture_lanes u_lane_$lane adc_data_$lane adc_fclk_$lane"
  adc_clocks="$adc_clocks adc_fclk_$lane"
done

top_check() {
  local name=$1 expected=$2 script=$3 folder=$4 block_sdc=${5:-$cases/tiny_lane.sdc}
  timing_check "$name" "$expected" "$script" CHECK_TOP=mlse_top CHECK_STAGE=routed \
    CHECK_NETLISTS="$folder/mlse_lane.v $folder/mlse_top.v" CHECK_SPEF="$folder/mlse_top.spef" \
    CHECK_BLOCKS="$blocks" CHECK_BLOCK_SPEF="$folder/mlse_lane.spef" CHECK_SDC=$cases/tiny_top.sdc \
    CHECK_BLOCK_SDC="$block_sdc" CHECK_BLOCK_SECTION="FIFO CROSSINGS" CHECK_CAPTURE_LANES="$capture_lanes" \
    CHECK_ADC_CLOCKS="$adc_clocks"
}

lane_check capture_lane_good PASS capture_report "$design"
lane_check clocks_lane_good PASS clock_report "$design"
lane_check capture_lane_spread FAIL capture_report "$CHECKS_DIR/capture_spread"
lane_check clocks_lane_register_skew FAIL clock_report "$CHECKS_DIR/register_skew"
lane_check clocks_lane_placed NOT_MEASURED clock_report "$design" placed
top_check flat_timing_top_good PASS flat_timing "$design"
top_check capture_top_good PASS capture_report "$design"
top_check clocks_top_good PASS clock_report "$design"
top_check flat_timing_top_long_path FAIL flat_timing "$CHECKS_DIR/long_path"
top_check clocks_top_pin_skew FAIL clock_report "$CHECKS_DIR/pin_skew"
top_check capture_top_spread FAIL capture_report "$CHECKS_DIR/capture_spread"

# Without the lane's own exceptions, the FIFO crossings of all eight copies are
# timed as synchronous paths and miss.
sed '/^# FIFO CROSSINGS/,$ s/^set_/# set_/' $cases/tiny_lane.sdc > "$CHECKS_DIR/empty_section.sdc"
top_check flat_timing_top_crossings_untimed FAIL flat_timing "$design" "$CHECKS_DIR/empty_section.sdc"
grep -v '^# FIFO CROSSINGS' $cases/tiny_lane.sdc > "$CHECKS_DIR/no_section.sdc"
top_check flat_timing_top_no_section ERROR flat_timing "$design" "$CHECKS_DIR/no_section.sdc"
sed 's/u_fifo.sync_stage1/u_fifo.no_such_stage/' $cases/tiny_lane.sdc > "$CHECKS_DIR/no_match.sdc"
top_check flat_timing_top_no_match ERROR flat_timing "$design" "$CHECKS_DIR/no_match.sdc"
STA=no_such_timer lane_check capture_lane_no_timer ERROR capture_report "$design"
rm "$design/mlse_lane.spef"
top_check flat_timing_top_missing_spef ERROR flat_timing "$design"

# SUMMARY
# $1 name, $2 the text of one report; the summary must refuse it.
summary_refuses() {
  printf '%s\n' "$2" > "$CHECKS_DIR/$1.rpt"
  if "$PYTHON" scripts/checks/summary.py "$CHECKS_DIR/$1.rpt" > "$CHECKS_DIR/$1.log" 2>&1; then
    printf '%-34s the summary passed it  MISS\n' "$1"
    missed=$((missed + 1))
  else
    printf '%-34s the summary refused it\n' "$1"
    passed=$((passed + 1))
  fi
}
summary_refuses summary_no_result "Flat timing of mlse_top"
summary_refuses summary_unknown_verdict "RESULT mlse_top.flat_timing.func.slow MAYBE"
summary_refuses summary_two_results "$(printf 'RESULT a PASS\nRESULT a FAIL')"
printf 'RESULT a PASS\n' > "$CHECKS_DIR/summary_crash.rpt"
echo "check: summary_crash ended with status 139" > "$CHECKS_DIR/summary_crash.log"
if "$PYTHON" scripts/checks/summary.py "$CHECKS_DIR/summary_crash.rpt" > /dev/null 2>&1; then
  printf '%-34s the summary passed it  MISS\n' summary_crash_after_pass
  missed=$((missed + 1))
else
  printf '%-34s the summary refused it\n' summary_crash_after_pass
  passed=$((passed + 1))
fi
if ! "$PYTHON" scripts/checks/summary.py "$CHECKS_DIR/vt_good.rpt" > /dev/null 2>&1; then
  printf '%-34s the summary refused a passing report  MISS\n' summary_pass
  missed=$((missed + 1))
fi

echo "checks-selftest: $passed passed, $missed failed"
[ "$missed" -eq 0 ]
