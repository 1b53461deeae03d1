#!/usr/bin/env bash
set -u

work=${HANDOFF_WORK:?}
handoff=${HANDOFF_DIR:?}
signoff=${HANDOFF_TOP_SIGNOFF:?}
read -r -a libs <<< "${HANDOFF_TOP_LIBS:?}"
rm -rf "$work"
mkdir -p "$work"
passed=0
missed=0

# $1 name, $2 expected verdict, then the command; the report is $work/$1.rpt.
expect() {
  local name=$1 expected=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  local verdict
  verdict=$(sed -n 's/^RESULT [^ ]* \([A-Z_]*\).*/\1/p' "$work/$name.rpt" 2>/dev/null | tail -1)
  if [ "$verdict" = "$expected" ]; then
    printf '%-34s %-6s as expected\n' "$name" "$verdict"
    passed=$((passed + 1))
  else
    printf '%-34s %-6s expected %s  MISS\n' "$name" "${verdict:-none}" "$expected"
    missed=$((missed + 1))
  fi
}

# SDC CHECK
# The top's functional SDC at SS, as the hand-off wrote it, and copies with
# one fault each.
sdc=$handoff/sdc/mlse_top.func.slow.sdc
figures=$signoff/report.json
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
sdc_check() {
  local name=$1 expected=$2 file=$3
  shift 3
  expect "$name" "$expected" "$PYTHON" scripts/handoff/check_sdc.py --top mlse_top --mode func --corner SS \
    --sdc "$file" --netlist "$signoff/layout/final.v" --spef "$signoff/parasitics/SS.spef" \
    "${lib_args[@]}" --figures "$figures" --sta "$STA" --report "$work/$name.rpt" "$@"
}

sdc_check sdc_good PASS "$sdc"

# A pin that the netlist does not have.
sed '0,/get_pins {u_lane_0\/adc_rst_n}/ s//get_pins {u_lane_0\/adc_reset_n}/' "$sdc" > "$work/unmatched.sdc"
sdc_check sdc_unmatched_pin FAIL "$work/unmatched.sdc"

# The sign-off helper sourced again.
{ sed -n '1,/^current_design/p' "$sdc"; echo "source /opt/signoff/sdc.tcl"; sed '1,/^current_design/d' "$sdc"; } \
  > "$work/outside.sdc"
sdc_check sdc_outside_file FAIL "$work/outside.sdc"

# The framer outputs of lane 0 without output delays.
grep -v '^set_output_delay .*get_ports {frm_data_0\[' "$sdc" > "$work/open_outputs.sdc"
sdc_check sdc_open_outputs FAIL "$work/open_outputs.sdc"

# 2 ps more setup uncertainty on core_clk, and 2 ps more hold uncertainty on
# every clock.
sed 's/^set_clock_uncertainty -setup 30.000000 core_clk$/set_clock_uncertainty -setup 32.000000 core_clk/' "$sdc" \
  > "$work/setup_shift.sdc"
sdc_check sdc_setup_2ps FAIL "$work/setup_shift.sdc"
sed 's/^set_clock_uncertainty -hold 10.000000 /set_clock_uncertainty -hold 12.000000 /' "$sdc" > "$work/hold_shift.sdc"
sdc_check sdc_hold_2ps FAIL "$work/hold_shift.sdc"

# A sign-off report without the figure, a missing SPEF and a missing timer.
"$PYTHON" - "$figures" "$work/no_figure.json" <<'EOF'
import json
import sys

data = json.load(open(sys.argv[1]))
del data["figures"]["setup_slack_func_SS_ns"]
json.dump(data, open(sys.argv[2], "w"))
EOF
figures_saved=$figures
figures=$work/no_figure.json
sdc_check sdc_no_figure ERROR "$sdc"
figures=$figures_saved
expect sdc_missing_spef ERROR "$PYTHON" scripts/handoff/check_sdc.py --top mlse_top --mode func --corner SS \
  --sdc "$sdc" --netlist "$signoff/layout/final.v" --spef "$work/no_such.spef" "${lib_args[@]}" \
  --figures "$figures" --sta "$STA" --report "$work/sdc_missing_spef.rpt"
sdc_check sdc_no_timer ERROR "$sdc" --sta "no_such_timer -exit"

# CLOCK GATES
# The top's shift SDC at SS with the kit's own sequential files in place of the
# run-time copies (scripts/checks/icg_arcs.py): OpenSTA then gives the
# registers behind the clock gates no clock, and the check must fail on them.
read -r -a shift_libs <<< "${HANDOFF_TOP_SHIFT_LIBS:?}"
kit_lib_args=()
for lib in "${shift_libs[@]}"; do
  case $lib in
    */asap7sc7p5t_SEQ_*) kit_lib_args+=(--lib "${HANDOFF_KIT_LIB_DIR:?}/$(basename "$lib")") ;;
    *) kit_lib_args+=(--lib "$lib") ;;
  esac
done
expect sdc_shift_kit_clock_gates FAIL "$PYTHON" scripts/handoff/check_sdc.py --top mlse_top --mode shift --corner SS \
  --sdc "$handoff/sdc/mlse_top.shift.slow.sdc" --netlist "$signoff/layout/final.v" \
  --spef "$signoff/parasitics/SS.spef" "${kit_lib_args[@]}" --figures "$figures" --sta "$STA" \
  --report "$work/sdc_shift_kit_clock_gates.rpt"
grep -q "unconstrained endpoints" "$work/sdc_shift_kit_clock_gates.rpt" \
  && passed=$((passed + 1)) || { echo "sdc_shift_kit_clock_gates: no unconstrained endpoint named  MISS"; missed=$((missed + 1)); }

# TWO VIEWS
# The top's shift SDC at FF, timed with the lane's shift view and with the view
# of both modes that sign-off read. It passes as written. It fails with 20 ps
# more hold uncertainty, which leaves hold unmet in shift, and it fails with
# the func view in place of sign-off's, which leaves the lanes' shift pins
# open.
read -r -a fast_shift_libs <<< "${HANDOFF_TOP_SHIFT_FAST_LIBS:?}"
read -r -a fast_func_libs <<< "${HANDOFF_TOP_FUNC_FAST_LIBS:?}"
read -r -a fast_modes_libs <<< "${HANDOFF_TOP_MODES_FAST_LIBS:?}"
shift_args=()
for lib in "${fast_shift_libs[@]}"; do
  shift_args+=(--lib "$lib")
done
modes_args=()
for lib in "${fast_modes_libs[@]}"; do
  modes_args+=(--signoff-lib "$lib")
done
func_args=()
for lib in "${fast_func_libs[@]}"; do
  func_args+=(--signoff-lib "$lib")
done
shift_sdc=$handoff/sdc/mlse_top.shift.fast.sdc
two_view_check() {
  local name=$1 expected=$2 file=$3
  shift 3
  expect "$name" "$expected" "$PYTHON" scripts/handoff/check_sdc.py --top mlse_top --mode shift --corner FF \
    --sdc "$file" --netlist "$signoff/layout/final.v" --spef "$signoff/parasitics/FF.spef" \
    "${shift_args[@]}" --figures "$figures" --sta "$STA" --report "$work/$name.rpt" "$@"
}
# says NAME TEXT: the case's report must give the reason of its verdict.
says() {
  grep -q "$2" "$work/$1.rpt" && passed=$((passed + 1)) \
    || { echo "$1: no line with '$2' in its report  MISS"; missed=$((missed + 1)); }
}
two_view_check sdc_two_views_good PASS "$shift_sdc" "${modes_args[@]}"
sed -E 's/^(set_clock_uncertainty -hold )10\.000000 /\130.000000 /' "$shift_sdc" > "$work/shift_hold_20ps.sdc"
grep -q '^set_clock_uncertainty -hold 30.000000 ' "$work/shift_hold_20ps.sdc" \
  || { echo "sdc_two_views_hold_20ps: no hold uncertainty of 10 ps to raise  MISS"; missed=$((missed + 1)); }
two_view_check sdc_two_views_hold_20ps FAIL "$work/shift_hold_20ps.sdc" "${modes_args[@]}"
says sdc_two_views_hold_20ps "with the hand-off Liberty is not met"
two_view_check sdc_two_views_func_view FAIL "$shift_sdc" "${func_args[@]}"
says sdc_two_views_func_view "unconstrained endpoints with sign-off's Liberty"

# The copy must stop on a Liberty file without clock gates.
if "$PYTHON" scripts/checks/icg_arcs.py --lib "${HANDOFF_KIT_LIB_DIR}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
    --out "$work/no_gates.lib" > "$work/icg_arcs_no_gates.out" 2>&1; then
  echo "icg_arcs_no_gates                  exit 0, expected a failure  MISS"; missed=$((missed + 1))
else
  printf '%-34s %-6s as expected\n' icg_arcs_no_gates "exit 1"; passed=$((passed + 1))
fi

# MANIFEST
# A small hand-off folder: one copied file that sign-off also read, and one
# check report. The good case passes, and must name its release. A sign-off
# record of another file, a missing copy, a failed check and a missing
# sign-off report (input hash 'none') each fail it.
manifest_case() {
  local name=$1 expected_status=$2 input_hash=$3 verdict=$4 copy=$5
  local folder=$work/$name
  mkdir -p "$folder/handoff/sdc" "$folder/handoff/check"
  cp constraints/mlse_top.func.sdc "$folder/source.sdc"
  if [ "$copy" = yes ]; then
    cp "$folder/source.sdc" "$folder/handoff/sdc/mlse_top.func.slow.sdc"
  fi
  echo "RESULT handoff_sdc.mlse_top.func.SS $verdict selftest" > "$folder/handoff/check/sdc.mlse_top.func.SS.rpt"
  if [ "$input_hash" = real ]; then
    input_hash=$(sha256sum "$folder/source.sdc" | cut -d' ' -f1)
  fi
  printf '{"inputs": {"%s": "%s"}}\n' "$folder/source.sdc" "$input_hash" > "$folder/report.json"
  printf 'run,commit,level\nlayout_run,abc1234,top\n' > "$folder/runs.csv"
  local report=$folder/report.json
  if [ "$input_hash" = none ]; then
    report=$folder/no_such_report.json
  fi
  "$PYTHON" scripts/handoff/manifest.py --dir "$folder/handoff" --release selftest --runs "$folder/runs.csv" \
    --commit selftest --run top=layout_run --signoff "top=signoff_run=$report" \
    --copied "sdc/mlse_top.func.slow.sdc|$folder/source.sdc|top" > "$work/$name.out" 2>&1
  local status=$?
  if [ "$status" -eq "$expected_status" ]; then
    printf '%-34s status %s as expected\n' "$name" "$status"
    passed=$((passed + 1))
  else
    printf '%-34s status %s, expected %s  MISS\n' "$name" "$status" "$expected_status"
    missed=$((missed + 1))
  fi
}
manifest_case manifest_good 0 real PASS yes
manifest_case manifest_signoff_differs 1 0000 PASS yes
manifest_case manifest_missing_copy 1 real PASS no
manifest_case manifest_failed_check 1 real FAIL yes
manifest_case manifest_missing_signoff 1 none PASS yes
grep -q "differs from the file that signoff_run read" "$work/manifest_signoff_differs.out" \
  && passed=$((passed + 1)) || { echo "manifest_signoff_differs: reason not given  MISS"; missed=$((missed + 1)); }
grep -q "no_such_report.json of signoff_run is missing" "$work/manifest_missing_signoff.out" \
  && passed=$((passed + 1)) || { echo "manifest_missing_signoff: reason not given  MISS"; missed=$((missed + 1)); }
grep -qx "# Release selftest" "$work/manifest_good/handoff/MANIFEST.tsv" \
  && passed=$((passed + 1)) || { echo "manifest_good: no release line  MISS"; missed=$((missed + 1)); }

# The model comparison's summary with one failed report fails the manifest.
folder=$work/manifest_good
printf 'checks: 3 passed, 1 failed\n' > "$folder/comparison.txt"
"$PYTHON" scripts/handoff/manifest.py --dir "$folder/handoff" --release selftest --runs "$folder/runs.csv" \
  --commit selftest --run top=layout_run --signoff "top=signoff_run=$folder/report.json" \
  --copied "sdc/mlse_top.func.slow.sdc|$folder/source.sdc|top" --checks "check/sdc.*.rpt" \
  --liberty-comparison "$folder/comparison.txt" > "$work/manifest_failed_comparison.out" 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -q "says 3 passed, 1 failed" "$work/manifest_failed_comparison.out"; then
  printf '%-34s status %s as expected\n' manifest_failed_comparison "$status"; passed=$((passed + 1))
else
  printf '%-34s status %s, expected 1 with the reason  MISS\n' manifest_failed_comparison "$status"; missed=$((missed + 1))
fi

echo "handoff-selftest: $passed passed, $missed failed"
[ "$missed" -eq 0 ]
