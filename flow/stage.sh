#!/usr/bin/env bash
set -euo pipefail

# The whole script is read before it runs, so that an edit cannot hit a run.
main() {

  usage="usage: stage.sh LEVEL synth|floorplan|gp|place|report|cts|grt|grt_report|route|eco|final|vt|gds|final_report"
  level=${1:?$usage}
  stage=${2:?$usage}
  flow_dir=$(cd "$(dirname "$0")" && pwd)
  repo_dir=$(dirname "$flow_dir")
  work=$repo_dir/build/flow/$level
  config=$flow_dir/$level/config.mk
  stamps=$work/stamps
  mkdir -p "$stamps"

  orfs() {
    "$flow_dir/orfs.sh" "$level" "$@"
  }

  results=$work/results/asap7/$level/base

  # INPUTS OF EACH STAGE
  # A stage reruns when the content of its inputs changes, or when the stage
  # before it reran. Variables are hashed by value, and files they name by
  # content. stamps/STAGE.inputs keeps what was hashed, to show why a stage reran.
  case $stage in
    synth)
      previous=""
      variables="VERILOG_FILES SDC_FILE CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS
        SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS VERILOG_TOP_PARAMS
        ADDITIONAL_LEFS ADDITIONAL_LIBS DONT_USE_CELLS SYNTH_CANONICALIZE_TCL CLOCK_GATE_CELL
        CLOCK_GATE_MIN_FLOPS"
      files="$flow_dir/rtl_files.py"
      targets="do-yosys-canonicalize do-yosys do-1_synth"
      result=$results/1_synth.odb
      ;;
    floorplan)
      previous=synth
      variables="CORNERS SLOW_LIB_FILES FAST_LIB_FILES CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA CORE_AREA
        MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y FOOTPRINT_TCL MACRO_PLACEMENT_TCL
        POST_FLOORPLAN_TCL PDN_TCL TAPCELL_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
        IO_PLACER_H IO_PLACER_V MACRO_PLACE_HALO TOP_CHANNEL SCAN_ENABLE_NET
        SCAN_KEEP_FLOPS"
      files="$flow_dir/lib/common.tcl $flow_dir/lib/scan_swap.tcl $(ls "$flow_dir/$level"/*.tcl)"
      targets="do-floorplan"
      result=$results/2_floorplan.odb
      ;;
    place)
      previous=floorplan
      variables="CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLACE_DENSITY PLACE_DENSITY_LB_ADDON
        GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL
        SCAN_CHAIN_BITS SCAN_CHAIN_LIMIT CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
        CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_BUFFER_PORTS"
      files="$flow_dir/lib/common.tcl $flow_dir/lib/scan_stitch.tcl"
      # The split of synthesis's clock gates, hashed only where a level sets it
      if grep -q '^export CLOCK_GATE_MAX_FLOPS' "$config"; then
        variables="$variables CLOCK_GATE_MAX_FLOPS"
        files="$files $flow_dir/lib/gate_split.tcl $flow_dir/lib/global_place_done.tcl"
      fi
      # The output port buffers' own master, hashed only where a level sets it
      if grep -q '^export OUTPUT_PORT_BUFFER' "$config"; then
        variables="$variables OUTPUT_PORT_BUFFER"
        files="$files $flow_dir/lib/global_place_done.tcl $flow_dir/lib/output_buffers.tcl"
      fi
      targets="do-place"
      result=$results/3_place.odb
      ;;
    gp)
      previous=floorplan
      variables="CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLACE_DENSITY PLACE_DENSITY_LB_ADDON
        GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_CHAIN_BITS SCAN_CHAIN_LIMIT
        CELL_PAD_IN_SITES_GLOBAL_PLACEMENT DONT_BUFFER_PORTS"
      files="$flow_dir/lib/common.tcl $flow_dir/lib/scan_stitch.tcl"
      # The split of synthesis's clock gates, hashed only where a level sets it
      if grep -q '^export CLOCK_GATE_MAX_FLOPS' "$config"; then
        variables="$variables CLOCK_GATE_MAX_FLOPS"
        files="$files $flow_dir/lib/gate_split.tcl $flow_dir/lib/global_place_done.tcl"
      fi
      targets="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
      result=$results/3_3_place_gp.odb
      ;;
    report)
      previous=place
      variables=""
      files="$flow_dir/lib/place_report.tcl $flow_dir/lib/common.tcl $flow_dir/summarize.py"
      targets="run RUN_SCRIPT=$flow_dir/lib/place_report.tcl RUN_LOG_NAME_STEM=3_report"
      result=$work/reports/asap7/$level/base/place/summary.rpt
      ;;
    cts)
      previous=place
      variables="LAYER_PARASITICS_FILE CTS_BUF_LIST CTS_ARGS CTS_BUF_DISTANCE CTS_CLUSTER_SIZE
        CTS_CLUSTER_DIAMETER PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING LEVEL_SDC
        SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT HOLD_BUF_CELL CLOCK_PORT_NAME CLOCK_PORT_BUFFER CLOCK_PORT_STEP SRAM_CLOCK_LEVELS_UP SRAM_CLOCK_WITH_GATES"
      files="$flow_dir/lib/common.tcl $flow_dir/lib/clock_tree.tcl $flow_dir/lib/scan_restitch.tcl"
      # The top's own tree settings, hashed only where they exist
      if [ "$level" = alb_slice ]; then
        variables="$variables TOP_CLOCK_BUFFER TOP_CLOCK_DELAY_BUFFER TOP_CTS_ARGS TOP_CLOCK_SLEW_TARGET TOP_CLOCK_GROUP_EARLY TOP_CLOCK_BALANCE_AIM TOP_CLOCK_LOAD_MOVE TOP_PARTITION_HOLD_OFFSET TOP_PARTITION_SETUP_OFFSET
          PARTITION_CLOCK_FILES"
        files="$files $flow_dir/lib/clock_slew_repair.tcl"
      fi
      # A partition's slew repair, hashed only where a level sets it
      if grep -q '^export CLOCK_SLEW_TARGET' "$config"; then
        variables="$variables CLOCK_SLEW_TARGET CLOCK_LOAD_MOVE CLOCK_UPSIZE_CAP"
        files="$files $flow_dir/lib/clock_slew_repair.tcl $flow_dir/lib/cts_done.tcl"
      fi
      # The clock gates' move onto the registers' tree, hashed only where a
      # level sets it
      if grep -q '^export CLOCK_GATE_REHANG' "$config"; then
        variables="$variables CLOCK_GATE_REHANG"
        files="$files $flow_dir/lib/gate_rehang.tcl"
      fi
      targets="do-cts"
      result=$results/4_cts.odb
      ;;
    grt)
      previous=cts
      variables="PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS FASTROUTE_TCL
        ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT
        SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN"
      files="$flow_dir/lib/common.tcl"
      targets="do-5_1_grt"
      result=$results/5_1_grt.odb
      ;;
    route)
      previous=grt
      variables="PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS
        DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED FILL_CELLS"
      files="$flow_dir/lib/common.tcl"
      targets="do-5_2_route do-5_3_fillcell"
      result=$results/5_3_fillcell.odb
      ;;
    eco)
      previous=route
      variables="SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS OR_SEED ECO_SPLIT_MARGIN ECO_SPLIT_BUFFER
        ECO_HOLD_TARGET ECO_HOLD_BUFFER ECO_HOLD_STEP ECO_HOLD_SETUP_COST ECO_HOLD_RECOVER_MARGIN
        ECO_KEEP_HOLD_BUFFERS"
      files="$flow_dir/lib/eco_timing.tcl $flow_dir/lib/eco_extract.tcl $flow_dir/lib/hold_recover.tcl $flow_dir/lib/common.tcl"
      targets="run RUN_SCRIPT=$flow_dir/lib/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco"
      result=$results/5_route.odb
      ;;
    final)
      previous=eco
      variables="PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL USE_FILL FILL_CONFIG
        PWR_NETS_VOLTAGES GND_NETS_VOLTAGES"
      files="$flow_dir/lib/common.tcl"
      targets="do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report"
      result=$results/6_final.odb
      ;;
    vt)
      previous=final
      variables="LEVEL_SDC VT_ECO_MARGIN"
      files="$flow_dir/lib/eco_vt.tcl $flow_dir/lib/common.tcl"
      targets="run RUN_SCRIPT=$flow_dir/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_vt"
      result=$results/6_final.odb
      ;;
    gds)
      previous=vt
      variables="GDS_FILES GDS_ALLOW_EMPTY"
      files=""
      targets="do-gds"
      result=$results/6_final.gds
      ;;
    grt_report|final_report)
      report_stage=${stage%_report}
      previous=$report_stage
      # The final report reads the database as the VT swap left it, so it
      # follows the last stage that writes it. Following final, it was kept
      # when only the swap's margin had changed (a lane trial's report read
      # +12.7 ps of setup where the swapped database had +31.7).
      if [ "$stage" = final_report ]; then
        previous=gds
      fi
      variables=""
      files="$flow_dir/lib/stage_report.tcl $flow_dir/lib/common.tcl"
      targets="run RUN_SCRIPT=$flow_dir/lib/stage_report.tcl RUN_LOG_NAME_STEM=${report_stage}_report
        REPORT_STAGE=$report_stage"
      result=$work/reports/asap7/$level/base/$report_stage/summary.rpt
      ;;
    *)
      echo "stage.sh: unknown stage $stage" >&2
      exit 2
      ;;
  esac

  # A failing print stops the stage rather than leave a wrong digest
  values=""
  if [ -n "$variables" ]; then
    values=$(orfs $(for v in $variables; do echo "print-$v"; done))
  fi

  digest() {
    {
      [ -z "$previous" ] || cat "$stamps/$previous"
      if [ -n "$values" ]; then
        echo "$values" | sort
        for word in $(echo "$values" | cut -d: -f2-); do
          [ -f "$word" ] && sha256sum "$word"
        done
      fi
      for file in $files; do
        sha256sum "$file"
      done
    } | tee "$stamps/$stage.inputs.new" | sha256sum | cut -d' ' -f1
  }

  # One flow at a time in a level's build folder. A second one waits, and
  # reads the stamps only once it holds the folder, so that a stage that the
  # first one just ran is kept (make signoff builds the slice while the
  # partitions are signed off, and both ask for the partitions' stages).
  exec 9>"$work/flow.lock"
  if ! flock -n 9; then
    echo "stage.sh: waiting for another flow in $work" >&2
    flock 9
  fi
  export FLOW_LOCK_HELD=1

  if [ -n "$previous" ] && [ ! -f "$stamps/$previous" ]; then
    echo "stage.sh: $level $previous has not run" >&2
    exit 1
  fi

  wanted=$(digest)
  if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$wanted" ] && [ -f "$result" ]; then
    echo "$level $stage: inputs unchanged, kept"
    rm -f "$stamps/$stage.inputs.new"
    exit 0
  fi

  rm -f "$stamps/$stage"
  echo "$level $stage: running $targets"
  orfs $targets
  test -f "$result"
  echo "$wanted" > "$stamps/$stage"
  mv "$stamps/$stage.inputs.new" "$stamps/$stage.inputs"
}

main "$@"; exit $?
