#!/bin/sh
# usage: tests/fault_bench.sh NAME PATCH|- [+test=NAME [+seed=N]]...   (JOBS=N for the C++ build)
set -e
cd "$(dirname "$0")/.."
name=$1
patch_file=$2
shift 2
out=build/v2/faults/$name
rm -rf $out
mkdir -p $out

# COPY AND PLANT
# The patch goes into a copy, so rtl/ is never touched.
# RTL_FROM and MODEL_FROM take those files from a commit instead.
mkdir -p $out/src
cp -r rtl model tb $out/src/
if [ -n "$RTL_FROM" ]; then
  rm -rf $out/src/rtl
  git archive "$RTL_FROM" rtl | tar -x -C $out/src
fi
if [ "$patch_file" != "-" ]; then
  patch -s -p1 -d $out/src < "$patch_file"
fi
if [ -n "$MODEL_FROM" ]; then
  git show "$MODEL_FROM:model/alb_model_pkg.sv" > $out/src/model/alb_model_pkg.sv
fi

# BUILD
# Same Verilator options as the sign-off bench.
src=$out/src
files=$(sed -n 's/^ *"\(rtl\/[^"]*\.v\)",\{0,1\}$/\1/p' designs/alb_slice.json | sed "s|^|$src/|")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe \
  --prefix Vbench --top-module alb_slice_tb -o bench --x-initial unique --x-assign unique \
  $src/model/macros/*.v $src/model/cells/*.v $files \
  $src/model/alb_model_pkg.sv $src/tb/alb_slice_tb.sv > $out/build.log 2>&1
make -s -C $out/obj -f Vbench.mk -j ${JOBS:-4} OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $out/build.log 2>&1

# RUN
status=0
for run in "$@"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' ',_').log
  ./$out/obj/bench +verilator+seed+1 $run +period_ns=0.833 > "$log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  echo "$name $run: $verdict"
  grep -m 3 "^ERROR" "$log" || true
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
