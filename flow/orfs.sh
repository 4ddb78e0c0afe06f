#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: orfs.sh LEVEL [make arguments]}
shift
flow_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(dirname "$flow_dir")

# FLOW_ARGS adds settings for a trial run (FLOW_ARGS=SCAN_CHAIN_LIMIT=1000).
# The platform sets DONT_USE_CELLS with '=', so it is given here. DFFHQx4 has no
# scan twin, so flops must map to DFFHQN, which swaps pin for pin to SDFH.
export TMPDIR=/tmp

# One flow at a time in a level's build folder, a second one waiting for the
# first; printing variables needs no lock
work=$repo_dir/build/flow/$level
if [ -z "${FLOW_LOCK_HELD:-}" ] && [[ "${1:-}" != print-* ]]; then
  mkdir -p "$work"
  exec 9>"$work/flow.lock"
  if ! flock -n 9; then
    echo "orfs.sh: waiting for another flow in $work" >&2
    flock 9
  fi
  export FLOW_LOCK_HELD=1
fi

# -j1: the flow's targets named in one call run in order. Under a parallel
# make (make -j2 lane-views monitor-views) the job slots were passed down, and
# do-5_3_fillcell started before do-5_2_route had written its database.
exec make -j1 --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$flow_dir/$level/config.mk" \
  WORK_HOME="$repo_dir/build/flow/$level" \
  NUM_CORES="${FLOW_CORES:-6}" \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
  ${FLOW_ARGS:-} "$@"
