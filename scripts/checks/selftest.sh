#!/usr/bin/env bash
set -u

: "${CHECKS_DIR:?}" "${STA:?}" "${PYTHON:?}" "${CHECK_CELL_LEFS:?}" "${CHECK_SLOW_LIBS:?}" "${CHECK_PLATFORM:?}"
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

# $1 name, $2 a line that the report must hold, $3 the report.
report_has() {
  if grep -q -- "$2" "$3" 2>/dev/null; then
    printf '%-34s holds "%s"\n' "$1" "$2"
    passed=$((passed + 1))
  else
    printf '%-34s lacks "%s"  MISS, see %s\n' "$1" "$2" "$3"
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
# Fillers close the rows of a routed DEF, and the latest figure must not count them.
sed -e 's/^COMPONENTS 3 ;/COMPONENTS 5 ;/' \
  -e '/^END COMPONENTS/i\    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1080 540 ) N ;\n    - fill_1 DECAPx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;' \
  $cases/sparse_floorplan.def > "$CHECKS_DIR/filled.def"
expect utilization_filled_lane FAIL "$CHECKS_DIR/util_filled.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level lane --start-def $cases/sparse_floorplan.def \
  --def "$CHECKS_DIR/filled.def" "${lefs[@]}" --target 58 --report "$CHECKS_DIR/util_filled.rpt"
start_figure=$(awk '$1 == "start" {print $6}' "$CHECKS_DIR/util_filled.rpt")
report_has utilization_filled_latest "^latest .* $start_figure " "$CHECKS_DIR/util_filled.rpt"
expect utilization_missing ERROR "$CHECKS_DIR/util_missing.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level lane --start-def "$CHECKS_DIR/no_such.def" \
  --def $cases/sparse_floorplan.def "${lefs[@]}" --target 58 --report "$CHECKS_DIR/util_missing.rpt"
# A top that places one block, whose own DEF is the sparse floorplan again.
# The integrated density adds the block's cells but leaves the verdict alone.
sed 's/^DESIGN sparse_floorplan ;/DESIGN sparse_block ;/' $cases/sparse_floorplan.def > "$CHECKS_DIR/block.def"
sed -e 's/^COMPONENTS 3 ;/COMPONENTS 4 ;/' \
  -e '/^END COMPONENTS/i\    - u_block sparse_block + FIXED ( 5400 0 ) N ;' \
  $cases/sparse_floorplan.def > "$CHECKS_DIR/with_block.def"
printf 'MACRO sparse_block\n  SIZE 1.08 BY 0.54 ;\nEND sparse_block\n' > "$CHECKS_DIR/block.lef"
expect utilization_block_open OPEN "$CHECKS_DIR/util_block.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level top --start-def "$CHECKS_DIR/with_block.def" \
  --def "$CHECKS_DIR/with_block.def" "${lefs[@]}" --lef "$CHECKS_DIR/block.lef" --block sparse_block \
  --block-def "$CHECKS_DIR/block.def" --target 54 --open-below "known open item" --report "$CHECKS_DIR/util_block.rpt"
report_has utilization_block_density "^sparse_block: 1 placed" "$CHECKS_DIR/util_block.rpt"
expect utilization_block_def_missing ERROR "$CHECKS_DIR/util_block_missing.rpt" \
  "$PYTHON" scripts/checks/utilization.py --level top --start-def "$CHECKS_DIR/with_block.def" \
  --def "$CHECKS_DIR/with_block.def" "${lefs[@]}" --lef "$CHECKS_DIR/block.lef" --block sparse_block \
  --block-def "$CHECKS_DIR/no_such.def" --target 54 --open-below "known open item" \
  --report "$CHECKS_DIR/util_block_missing.rpt"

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
  local sections=${6:-FIFO CROSSINGS} top_sdc=${7:-$cases/tiny_top.sdc}
  timing_check "$name" "$expected" "$script" CHECK_TOP=mlse_top CHECK_STAGE=routed \
    CHECK_NETLISTS="$folder/mlse_lane.v $folder/mlse_top.v" CHECK_SPEF="$folder/mlse_top.spef" \
    CHECK_BLOCKS="$blocks" CHECK_BLOCK_SPEF="$folder/mlse_lane.spef" CHECK_SDC="$top_sdc" \
    CHECK_BLOCK_SDC="$block_sdc" CHECK_BLOCK_SECTIONS="$sections" CHECK_CAPTURE_LANES="$capture_lanes" \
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

# FALLING-EDGE REGISTERS
# The fall capture row as the lane builds it: falling-edge scan flops on a
# clock that is not inverted. In the late copy a chain of buffers delays their
# leaves, so only the falling-edge registers miss the insertion limit.
"$PYTHON" - "$design/mlse_lane.v" "$CHECKS_DIR" <<'EOF'
import re
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
text = source.read_text().replace("INVx4_ASAP7_75t_R u_adc_invert", "BUFx4_ASAP7_75t_R u_adc_invert")
text = re.sub(r"DFFHQNx1_ASAP7_75t_R (\\u_capture\.fall_word\[\d+\] +)\(",
              r"SDFLx1_ASAP7_75t_R \1(.SE(1'b0), .SI(1'b0), ", text)
root = re.search(r"u_adc_invert \(\.A\(adc_fclk\), \.Y\((\w+)\)\);", text).group(1)
chain = [f"u_adc_invert (.A(adc_fclk), .Y(late_0));", "  wire late_0;"]
for index in range(40):
    output = root if index == 39 else f"late_{index + 1}"
    if index < 39:
        chain.append(f"  wire {output};")
    chain.append(f"  BUFx2_ASAP7_75t_R u_adc_late_{index} (.A(late_{index}), .Y({output}));")
late = text.replace(f"u_adc_invert (.A(adc_fclk), .Y({root}));", "\n".join(chain))
for name, body in (("falling", text), ("falling_late", late)):
    folder = Path(sys.argv[2]) / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "mlse_lane.v").write_text(body)
    shutil.copy(source.with_name("mlse_lane.spef"), folder / "mlse_lane.spef")
EOF
lane_check clocks_lane_falling_good PASS clock_report "$CHECKS_DIR/falling"
report_has clocks_lane_falling_counted "adc_fclk  *129  *64 " "$CHECKS_DIR/clocks_lane_falling_good.rpt"
lane_check capture_lane_falling_good PASS capture_report "$CHECKS_DIR/falling"
lane_check clocks_lane_falling_late FAIL clock_report "$CHECKS_DIR/falling_late"

# Without the lane's own exceptions, the FIFO crossings of all eight copies are
# timed as synchronous paths and miss.
sed '/^# FIFO CROSSINGS/,$ s/^set_/# set_/' $cases/tiny_lane.sdc > "$CHECKS_DIR/empty_section.sdc"
top_check flat_timing_top_crossings_untimed FAIL flat_timing "$design" "$CHECKS_DIR/empty_section.sdc"
grep -v '^# FIFO CROSSINGS' $cases/tiny_lane.sdc > "$CHECKS_DIR/no_section.sdc"
top_check flat_timing_top_no_section ERROR flat_timing "$design" "$CHECKS_DIR/no_section.sdc"
sed 's/u_fifo.sync_stage1/u_fifo.no_such_stage/' $cases/tiny_lane.sdc > "$CHECKS_DIR/no_match.sdc"
top_check flat_timing_top_no_match ERROR flat_timing "$design" "$CHECKS_DIR/no_match.sdc"
# The lane's mode settings under each copy. Holding the lanes' core_clk at 0
# removes the long path, and the report lists the setting over the top's
# clock. A setting against a constant of the top, a port that the lane does
# not have, and a missing section stop the check.
block_mode() {
  { cat $cases/tiny_lane.sdc; printf '\n# MODE\nset_case_analysis %s [get_ports %s]\n' "$2" "$3"; } \
    > "$CHECKS_DIR/$1.sdc"
}
block_mode mode_core_stopped 0 core_clk
block_mode mode_core_high 1 core_clk
block_mode mode_no_port 0 no_such_port
{ cat $cases/tiny_top.sdc; echo 'set_case_analysis 0 [get_ports core_clk]'; } > "$CHECKS_DIR/top_core_stopped.sdc"
top_check flat_timing_top_block_mode PASS flat_timing "$CHECKS_DIR/long_path" "$CHECKS_DIR/mode_core_stopped.sdc" \
  "MODE,FIFO CROSSINGS"
report_has flat_timing_top_block_mode_listed "core_clk carries core_clk in mlse_top and is held at 0 in the block, at 8 pins" \
  "$CHECKS_DIR/flat_timing_top_block_mode.rpt"
top_check flat_timing_top_block_mode_conflict ERROR flat_timing "$design" "$CHECKS_DIR/mode_core_high.sdc" \
  "MODE,FIFO CROSSINGS" "$CHECKS_DIR/top_core_stopped.sdc"
top_check flat_timing_top_block_mode_no_port ERROR flat_timing "$design" "$CHECKS_DIR/mode_no_port.sdc" \
  "MODE,FIFO CROSSINGS"
top_check flat_timing_top_block_no_mode ERROR flat_timing "$design" $cases/tiny_lane.sdc "MODE,FIFO CROSSINGS"
lane_check capture_lane_falling_late FAIL capture_report "$CHECKS_DIR/falling_late"
report_has capture_lane_falling_late_insertion "RESULT .* FAIL mlse_lane .*adc_fclk insertion" \
  "$CHECKS_DIR/capture_lane_falling_late.rpt"

# PORT BUFFERS
# The small top with a buffer between every ADC port and its lane pin, and
# extracted wires on both sides of it, as the band of the real top has them.
# The capture figures must then count from the ports through the buffers.
"$PYTHON" - "$design" "$CHECKS_DIR/banded" <<'EOF'
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
buffer = "BUFx4_ASAP7_75t_L"
top = source.joinpath("mlse_top.v").read_text()
cells = []
top_nets = []
for lane in range(8):
    cells += [f"  wire [63:0] adc_port_data_{lane};", f"  wire adc_port_fclk_{lane};",
              f"  {buffer} adc_port_buffer_adc_fclk_{lane} (.A(adc_fclk_{lane}), .Y(adc_port_fclk_{lane}));"]
    top_nets.append((f"adc_fclk_{lane}", f"adc_port_buffer_adc_fclk_{lane}", f"adc_port_fclk_{lane}",
                     f"u_lane_{lane}:adc_fclk"))
    for bit in range(64):
        name = f"adc_port_buffer_adc_data_{lane}_{bit}"
        cells.append(f"  {buffer} {name} (.A(adc_data_{lane}[{bit}]), .Y(adc_port_data_{lane}[{bit}]));")
        top_nets.append((f"adc_data_{lane}[{bit}]", name, f"adc_port_data_{lane}[{bit}]",
                         f"u_lane_{lane}:adc_data[{bit}]"))
    top = top.replace(f".adc_fclk(adc_fclk_{lane}), .adc_data(adc_data_{lane})",
                      f".adc_fclk(adc_port_fclk_{lane}), .adc_data(adc_port_data_{lane})")
top = top.replace("endmodule", "\n".join(cells) + "\nendmodule")


def spef(design, nets):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "selftest"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for net, driver, loads in nets:
        lines += [f"*D_NET {net} 0.2", "*CONN", driver, *loads, "*CAP", f"1 {net}:1 0.2", "*RES"]
        for index, pin in enumerate([driver] + loads):
            lines.append(f"{index + 1} {pin.split()[1]} {net}:1 0.05")
        lines += ["*END", ""]
    return "\n".join(lines)


escape = lambda name: re.sub(r"([.\[\]])", r"\\\1", name)
nets = []
for port, cell, output, lane_pin in top_nets:
    nets.append((port, f"*P {port} I", [f"*I {cell}:A I"]))
    nets.append((output, f"*I {cell}:Y O", [f"*I {lane_pin} I"]))
lane_nets = [("adc_fclk", "*P adc_fclk I", ["*I u_adc_root:A I", "*I u_adc_invert:A I"])]
for bit in range(64):
    lane_nets.append((f"adc_data[{bit}]", f"*P adc_data[{bit}] I",
                      [f"*I {escape(f'u_capture.{word}[{bit}]')}:D I" for word in ("rise_word", "fall_word")]))
folder.joinpath("mlse_top.v").write_text(top)
folder.joinpath("mlse_lane.v").write_text(source.joinpath("mlse_lane.v").read_text())
folder.joinpath("mlse_top.spef").write_text(spef("mlse_top", nets))
folder.joinpath("mlse_lane.spef").write_text(spef("mlse_lane", lane_nets))
EOF
CHECK_PORT_BUFFERS='adc_port_buffer_*' top_check capture_top_banded PASS capture_report "$CHECKS_DIR/banded"
report_has capture_top_banded_routes "^u_lane_3 *adc_data_3\[\*\] *64 *0  *adc_fclk_3 *adc_port_buffer_adc_fclk_3 *0$" \
  "$CHECKS_DIR/capture_top_banded.rpt"
# Twelve more buffers before the band buffer of one bit: only that lane fails.
mkdir -p "$CHECKS_DIR/band_chained"
cp "$CHECKS_DIR/banded/mlse_lane.v" "$CHECKS_DIR/banded/mlse_lane.spef" "$CHECKS_DIR/band_chained/"
"$PYTHON" scripts/checks/capture_fault.py --netlist "$CHECKS_DIR/banded/mlse_top.v" \
  --spef "$CHECKS_DIR/banded/mlse_top.spef" --lane 3 --bit 17 --buffers 12 \
  --out-netlist "$CHECKS_DIR/band_chained/mlse_top.v" --out-spef "$CHECKS_DIR/band_chained/mlse_top.spef" \
  > "$CHECKS_DIR/band_chained.log" 2>&1
CHECK_PORT_BUFFERS='adc_port_buffer_*' top_check capture_top_band_chained FAIL capture_report "$CHECKS_DIR/band_chained"
report_has capture_top_band_chained_lane "^RESULT mlse_top.capture_top_band_chained FAIL u_lane_3 spread [0-9.]* ps$" \
  "$CHECKS_DIR/capture_top_band_chained.rpt"
report_has capture_top_band_chained_cells "^u_lane_3 *adc_data_3\[\*\] *64 *12 " \
  "$CHECKS_DIR/capture_top_band_chained.rpt"
# A port that reaches its lane with no buffer, and band wires without parasitics.
CHECK_PORT_BUFFERS='adc_port_buffer_*' top_check capture_top_no_band ERROR capture_report "$design"
report_has capture_top_no_band_reason "not through exactly one port buffer" "$CHECKS_DIR/capture_top_no_band.log"
mkdir -p "$CHECKS_DIR/band_unextracted"
cp "$CHECKS_DIR/banded/mlse_lane.v" "$CHECKS_DIR/banded/mlse_lane.spef" "$CHECKS_DIR/banded/mlse_top.v" \
  "$CHECKS_DIR/band_unextracted/"
"$PYTHON" $cases/tiny_design.py --out "$CHECKS_DIR/band_unextracted_base"
cp "$CHECKS_DIR/band_unextracted_base/mlse_top.spef" "$CHECKS_DIR/band_unextracted/"
CHECK_PORT_BUFFERS='adc_port_buffer_*' top_check capture_top_band_unextracted ERROR capture_report \
  "$CHECKS_DIR/band_unextracted"
report_has capture_top_band_unextracted_reason "has no extracted parasitics" \
  "$CHECKS_DIR/capture_top_band_unextracted.log"
STA=no_such_timer lane_check capture_lane_no_timer ERROR capture_report "$design"
rm "$design/mlse_lane.spef"
top_check flat_timing_top_missing_spef ERROR flat_timing "$design"

# FLOORPLAN
# The sparse floorplan with pins and one net, which the routed stage reads
# with and without wires, and once with a connection that it cannot read. The
# other targets fail on so small a DEF, so the routing line is checked too.
floorplan_def() {
  { sed '/^END DESIGN/d' $cases/sparse_floorplan.def
    printf 'PINS 0 ;\nEND PINS\nNETS 1 ;\n    - n1 %s ;\nEND NETS\nEND DESIGN\n' "$2"
  } > "$CHECKS_DIR/$1.def"
}
floorplan_def unrouted '( cell_0 Y ) ( cell_1 A )'
floorplan_def routed '( cell_0 Y ) ( cell_1 A ) + USE SIGNAL + ROUTED M2 ( 594 600 ) ( * 870 ) RECT ( -9 5 9 17 )'
floorplan_def unread_net '( cell_0 Y ) ( cell_1 + ROUTED M2 ( 594 600 ) ( * 870 )'
floorplan_check() {
  local name=$1 expected=$2 def=$3
  expect "$name" "$expected" "$CHECKS_DIR/$name.rpt" "$PYTHON" scripts/check_floorplan.py --stage routed \
    --chains stitched --def "$def" --floorplan-def "$CHECKS_DIR/unrouted.def" --settings flow/lane/settings.tcl \
    --platform "$CHECK_PLATFORM" --result "$CHECKS_DIR/$name.rpt"
}
floorplan_check floorplan_routed_wired FAIL "$CHECKS_DIR/routed.def"
report_has floorplan_routed_wires_read "^PASS routing/layers: 1 routed nets" "$CHECKS_DIR/floorplan_routed_wired.rpt"
report_has floorplan_routed_one_net "^FAIL scan/flops: 0 scan flops" "$CHECKS_DIR/floorplan_routed_wired.rpt"
floorplan_check floorplan_routed_unrouted FAIL "$CHECKS_DIR/unrouted.def"
report_has floorplan_routed_no_wires "^FAIL routing/layers: 0 routed nets" "$CHECKS_DIR/floorplan_routed_unrouted.rpt"
floorplan_check floorplan_unread_net ERROR "$CHECKS_DIR/unread_net.def"
floorplan_check floorplan_missing ERROR "$CHECKS_DIR/no_such.def"

# A small top: eight lanes of 10 x 20 um above the port buffer band, one
# H-tree buffer and fillers in the channels, and in the bad copies a stray
# cell in a channel or the lanes on the die edge. The SRAMs, pins and grid are
# missing, so only the lines named here are judged.
"$PYTHON" - "$CHECKS_DIR/top_floorplan" <<'EOF'
import sys
from pathlib import Path

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "mlse_lane.lef").write_text("VERSION 5.8 ;\nMACRO mlse_lane\n  CLASS BLOCK ;\n  SIZE 10 BY 20 ;\n"
                                      "END mlse_lane\nEND LIBRARY\n")


def top(name, lane_y, stray):
    lines = ["VERSION 5.8 ;", "DESIGN mlse_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 94000 30000 ) ;"]
    lines += [f"ROW ROW_{row} asap7sc7p5t 0 {270 * row} N DO 1700 BY 1 STEP 54 0 ;" for row in range(100)]
    cells = [f"- u_lane_{lane} mlse_lane + FIXED ( {lane * 12000} {lane_y} ) N ;" for lane in range(8)]
    cells.append("- clk_htree_1_3 BUFx16f_ASAP7_75t_SL + PLACED ( 46500 10530 ) N ;")
    cells.append("- fill_0 FILLER_ASAP7_75t_R + PLACED ( 22500 10530 ) N ;")
    cells.append("- fill_1 DECAPx10_ASAP7_75t_R + PLACED ( 22500 10800 ) N ;")
    if stray:
        cells.append("- u_stray BUFx2_ASAP7_75t_R + PLACED ( 70500 10530 ) N ;")
    lines += [f"COMPONENTS {len(cells)} ;"] + ["    " + cell for cell in cells] + ["END COMPONENTS"]
    lines += ["PINS 0 ;", "END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    (folder / f"{name}.def").write_text("\n".join(lines))


top("good", 2304, False)
top("stray", 2304, True)
top("edge", 0, False)
EOF
top_floorplan_check() {
  local name=$1 expected=$2 def=$3
  expect "$name" "$expected" "$CHECKS_DIR/$name.rpt" "$PYTHON" scripts/check_floorplan_top.py --stage routed \
    --def "$def" --lane-lef "$CHECKS_DIR/top_floorplan/mlse_lane.lef" --settings flow/top/settings.tcl \
    --platform "$CHECK_PLATFORM" --result "$CHECKS_DIR/$name.rpt"
}
top_floorplan_check top_floorplan_routed FAIL "$CHECKS_DIR/top_floorplan/good.def"
report_has top_floorplan_lanes_on_band "^PASS top/lanes:" "$CHECKS_DIR/top_floorplan_routed.rpt"
report_has top_floorplan_tree_in_channel "^PASS top/channel_keepouts: 1 H-tree buffers and 0 other" \
  "$CHECKS_DIR/top_floorplan_routed.rpt"
report_has top_floorplan_fill_apart "^OPEN top/utilization: .* cells 0\.3 um2, .* fillers and decaps (0\.3 um2)" \
  "$CHECKS_DIR/top_floorplan_routed.rpt"
top_floorplan_check top_floorplan_stray FAIL "$CHECKS_DIR/top_floorplan/stray.def"
report_has top_floorplan_stray_found "^FAIL top/channel_keepouts: 1 H-tree buffers and 1 other logic cells" \
  "$CHECKS_DIR/top_floorplan_stray.rpt"
top_floorplan_check top_floorplan_edge FAIL "$CHECKS_DIR/top_floorplan/edge.def"
report_has top_floorplan_edge_found "^FAIL top/lanes:" "$CHECKS_DIR/top_floorplan_edge.rpt"
top_floorplan_check top_floorplan_missing ERROR "$CHECKS_DIR/no_such.def"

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
