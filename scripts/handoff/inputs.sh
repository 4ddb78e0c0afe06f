#!/usr/bin/env bash
set -euo pipefail

# The digest of what a level's hand-off is built from. The stamp is rewritten
# only when a digest changes, so make rebuilds on content and not on dates.
level=${1:?usage: inputs.sh LEVEL STAMP}
stamp=${2:?usage: inputs.sh LEVEL STAMP}
repo=$(cd "$(dirname "$0")/../.." && pwd)
results=$repo/build/flow/$level/results/asap7/$level/base

# The SDCs source the sign-off command's port-budget helper, so it counts too
files="$results/6_final.odb $results/6_final.gds
  $repo/constraints/$level.sdc /opt/signoff/sdc.tcl
  $repo/scripts/load_levels.tcl $repo/doc/budgets.rst $repo/scripts/handoff/*
  $FLOW_HOME/platforms/asap7/rcx_patterns.rules"
digest=$(sha256sum $files)

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$level: inputs unchanged"
  exit 0
fi
echo "$digest" > "$stamp"
echo "$level: inputs changed"
