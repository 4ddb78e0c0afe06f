#!/usr/bin/env bash
set -euo pipefail

# usage: damaged_views.sh [build/handoff/LEVEL]
# Without a folder the checks run on the small case in tests/cases/handoff,
# which needs no layout.
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
work=$(mktemp -d "${TMPDIR:-/tmp}/damaged_views.XXXXXX")
trap 'rm -rf "$work"' EXIT
OPENROAD="openroad -no_splash -no_init -threads 1 -exit"
STA="sta -no_splash -threads 1 -exit"

# INTACT VIEWS
# The small case gets its timing model here, written as the hand-off writes
# the levels' models, and the arrivals at its output that the model must
# reproduce, in a session of their own.
if [ -z "${1:-}" ]; then
  level=handoff_case
  source_folder=$work/case/$level
  mkdir -p "$source_folder/work"
  cp tests/cases/handoff/$level.v tests/cases/handoff/$level.pg.v tests/cases/handoff/$level.lef "$source_folder"
  cat > "$work/case.tcl" <<'TCL'
source scripts/handoff/common.tcl
foreach file [kit_libraries slow] {
  read_liberty $file
}
read_verilog $out/$level.v
link_design $level
create_clock -name clk -period 833 [get_ports clk]
if {$::env(CASE_STEP) eq "model"} {
  write_timing_model -library_name ${level}_slow $out/${level}_slow.lib
  exit
}
set_output_delay 0 -clock clk [all_outputs]
set_load -pin_load 1.44 [all_outputs]
set stream [open $work/arrivals_slow.txt w]
foreach edge {rise fall} {
  set path [find_timing_paths -${edge}_to [get_ports data_out] -path_delay max]
  puts $stream [format "data_out %s %.2f" $edge [expr {[$path data_arrival_time] * 1e12}]]
}
close $stream
TCL
  for step in model arrivals; do
    CASE_STEP=$step HANDOFF_DIR=$work/case HANDOFF_LEVEL=$level $STA "$work/case.tcl" > "$work/case_$step.log" 2>&1 \
      || { tail -n 5 "$work/case_$step.log"; exit 1; }
  done
else
  source_folder=$(realpath "$1")
  level=$(basename "$source_folder")
fi

# The views are mirrored by links, with the other levels beside them, and one
# view at a time is replaced by a damaged copy.
export HANDOFF_DIR=$work/handoff HANDOFF_LEVEL=$level
folder=$HANDOFF_DIR/$level
mkdir -p "$folder/work"
for view in "$source_folder"/*; do
  [ -f "$view" ] && ln -s "$view" "$folder/$(basename "$view")"
done
cp "$source_folder"/work/arrivals_*.txt "$folder/work"
for other in "$(dirname "$source_folder")"/*; do
  [ "$other" = "$source_folder" ] || ln -s "$other" "$HANDOFF_DIR/$(basename "$other")"
done

damage_view() {
  local view=$1
  shift
  rm "$folder/$view"
  "$@" < "$source_folder/$view" > "$folder/$view"
}

restore_view() {
  rm "$folder/$1"
  ln -s "$source_folder/$1" "$folder/$1"
}

failed=0

expect_pass() {
  local name=$1
  shift
  if env "$@" > "$work/$name.log" 2>&1; then
    echo "intact $name: pass"
  else
    echo "intact $name: FAIL, the check rejects an intact view"
    tail -n 5 "$work/$name.log"
    failed=1
  fi
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" > "$work/$name.log" 2>&1; then
    echo "damaged $name: FAIL, the check passed"
    failed=1
  elif line=$(grep -m1 -E "$pattern" "$work/$name.log"); then
    echo "damaged $name: rejected: $line"
  else
    echo "damaged $name: FAIL, rejected without '$pattern'"
    tail -n 5 "$work/$name.log"
    failed=1
  fi
}

# LIBERTY AND LEF
expect_pass liberty HANDOFF_CORNER=slow $STA scripts/handoff/model_check.tcl
expect_pass abstract $OPENROAD scripts/handoff/lef_check.tcl

size=$(stat -c %s "$source_folder/${level}_slow.lib")
damage_view ${level}_slow.lib head -c $(( size / 2 ))
expect_failure truncated_liberty "syntax error" HANDOFF_CORNER=slow $STA scripts/handoff/model_check.tcl
restore_view ${level}_slow.lib

damage_view ${level}_slow.lib sed '0,/timing_type : setup_rising/s//timing_type : setup_risen/'
expect_failure misspelt_liberty "unknown timing_type" HANDOFF_CORNER=slow $STA scripts/handoff/model_check.tcl
restore_view ${level}_slow.lib

# Every clock-to-output delay of one arc 5 ps late
damage_view ${level}_slow.lib awk '/timing_type : rising_edge;/ {armed = 1}
  armed && !done && /values\("/ {
    split($0, parts, "\""); count = split(parts[2], numbers, ","); row = ""
    for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 5)
    $0 = parts[1] "\"" row "\"" parts[3]; done = 1
  }
  {print}'
expect_failure shifted_arc "differs from the netlist" HANDOFF_CORNER=slow $STA scripts/handoff/model_check.tcl
restore_view ${level}_slow.lib

damage_view $level.lef sed -E '0,/LAYER (M[0-9]) ;/s//LAYER \10 ;/'
expect_failure abstract_layer "undefined layer" $OPENROAD scripts/handoff/lef_check.tcl
restore_view $level.lef

damage_view $level.lef grep -v "USE GROUND"
expect_failure abstract_ground "needs one GROUND pin" $OPENROAD scripts/handoff/lef_check.tcl
restore_view $level.lef

damage_view $level.lef awk '/^  PIN / && !dropped {skipping = 1} skipping && /^  END / {skipping = 0; dropped = 1; next} !skipping {print}'
expect_failure missing_pin "has no pin in" $OPENROAD scripts/handoff/lef_check.tcl
restore_view $level.lef

damage_view $level.pg.v sed '0,/\.VSS(VSS)/s//.VSS()/'
expect_failure unconnected_supply "is not connected" $OPENROAD scripts/handoff/lef_check.tcl
restore_view $level.pg.v

size=$(stat -c %s "$source_folder/$level.lef")
damage_view $level.lef head -c $(( size / 2 ))
expect_failure truncated_abstract "ODB-0292|syntax" $OPENROAD scripts/handoff/lef_check.tcl
restore_view $level.lef

# PARASITICS, CONSTRAINTS AND GDS
if [ -n "${1:-}" ]; then
  expect_pass timing HANDOFF_MODE=func HANDOFF_CORNER=slow $STA scripts/handoff/timing_check.tcl

  # One net of the parasitics renamed, as if they came from another layout
  damage_view $level.spef awk 'mapping && !renamed && /^\*[0-9]+ / {$2 = $2 "_moved"; renamed = 1} /^\*NAME_MAP/ {mapping = 1} {print}'
  expect_failure renamed_net "not found" HANDOFF_MODE=func HANDOFF_CORNER=slow $STA scripts/handoff/timing_check.tcl
  restore_view $level.spef

  damage_view $level.spef awk '!dropped && /^\*D_NET/ {skipping = 1} skipping && /^\*END/ {skipping = 0; dropped = 1; next} !skipping {print}'
  expect_failure dropped_net "has loads but no parasitics" HANDOFF_MODE=func HANDOFF_CORNER=slow \
    $STA scripts/handoff/timing_check.tcl
  restore_view $level.spef

  damage_view $level.lef sed -E 's/^(\s*SIZE )[0-9.]+/\1 10.0/'
  expect_failure abstract_size "spans" ${PYTHON_EXE:-python3} scripts/handoff/layout_check.py $level \
    --gds "$folder/$level.gds" --lef "$folder/$level.lef"
  restore_view $level.lef

  damage_view ${level}_func.sdc sed '$a source /opt/signoff/sdc.tcl'
  expect_failure sourced_constraints "matches" HANDOFF_MODE=func HANDOFF_CORNER=slow $STA scripts/handoff/timing_check.tcl
  restore_view ${level}_func.sdc

  damage_view ${level}_func.sdc sed '/^create_clock /d'
  expect_failure clockless_constraints "Warning|Error" HANDOFF_MODE=func HANDOFF_CORNER=slow \
    $STA scripts/handoff/timing_check.tcl
  restore_view ${level}_func.sdc

  damage_view ${level}_func.sdc sed '0,/^set_output_delay .* -max /{//d}'
  expect_failure missing_delay "port delays missing" HANDOFF_MODE=func HANDOFF_CORNER=slow \
    $STA scripts/handoff/timing_check.tcl
  restore_view ${level}_func.sdc

  damage_view $level.gds head -c 1000000
  expect_failure truncated_layout "cannot be read" ${PYTHON_EXE:-python3} scripts/handoff/layout_check.py $level \
    --gds "$folder/$level.gds" --lef "$folder/$level.lef"
  restore_view $level.gds
fi

if [ $failed = 0 ]; then
  echo "damaged views: PASS"
else
  echo "damaged views: FAIL"
fi
exit $failed
