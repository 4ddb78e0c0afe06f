#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: manifest.sh LEVEL FOLDER}
folder=${2:?usage: manifest.sh LEVEL FOLDER}
repo=$(cd "$(dirname "$0")/../.." && pwd)
results=build/flow/$level/results/asap7/$level/base

# BUDGET TABLE
if [ -f "$folder/budgets.rst" ]; then
  cmp "$folder/budgets.rst" "$repo/doc/budgets.rst"
  echo "read: $folder/budgets.rst" > "$folder/work/budgets.log"
fi

# EVERY VIEW READ BACK
# Each check names the files it read in lines 'read: PATH' of its log.
unread=0
for file in "$folder"/*; do
  name=$(basename "$file")
  [ "$name" = manifest.txt ] || [ -d "$file" ] && continue
  if ! grep -qE "^read: .*/$level/${name//./\\.}\$" "$folder"/work/*.log; then
    echo "manifest: $level/$name was not read back" >&2
    unread=1
  fi
done
[ $unread = 0 ]
grep -h "^RESULT" "$folder"/work/*.log | sort > "$folder/work/readback.txt"

# MANIFEST
changes=$(cd "$repo" && git status --porcelain -- constraints/$level.sdc scripts/handoff scripts/load_levels.tcl doc/budgets.rst \
  | awk '{print $2}' | tr '\n' ' ')
{
  echo "level     $level"
  echo "run       ${HANDOFF_RUN:-unnamed}, $(date -u '+%Y-%m-%d %H:%M') UTC on $(hostname)"
  echo "commit    ${HANDOFF_COMMIT:?}${changes:+ with local changes in $changes}"
  echo "database  $(awk '/6_final.odb$/ {print $1}' "$folder/work/inputs.sha256")  $results/6_final.odb"
  echo "layout    $(awk '/6_final.gds$/ {print $1}' "$folder/work/inputs.sha256")  $results/6_final.gds"
  echo
  printf "%12s  %-64s  %s\n" bytes sha256 file
  for file in "$folder"/*; do
    name=$(basename "$file")
    [ "$name" = manifest.txt ] || [ -d "$file" ] && continue
    printf "%12d  %s  %s\n" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$name"
  done
} > "$folder/work/manifest.txt"
mv "$folder/work/manifest.txt" "$folder/manifest.txt"
echo "manifest: $folder/manifest.txt"
