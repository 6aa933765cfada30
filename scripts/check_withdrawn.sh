#!/usr/bin/env bash
# usage: check_withdrawn.sh FOLDER...
# Fails when the withdrawn fakeram_256x128 is named in a netlist, a list of views,
# a database or a GDS stream under the folders, or when there is nothing to search.
set -euo pipefail

withdrawn=fakeram_256x128
searched=0
found=0

for folder in "$@"; do
  if [ ! -d "$folder" ]; then
    echo "check_withdrawn: $folder is missing" >&2
    exit 1
  fi
  while IFS= read -r -d '' file; do
    searched=$((searched + 1))
    if grep -aq "$withdrawn" "$file"; then
      echo "check_withdrawn: $file names $withdrawn"
      found=1
    fi
  done < <(find "$folder" -type f \( -name '*.v' -o -name '*.rtlil' -o -name '*.odb' -o -name '*.def' \
    -o -name '*.lef' -o -name '*.lib' -o -name '*.gds' -o -name 'views.txt' \) -print0)
done

if [ "$searched" -eq 0 ]; then
  echo "check_withdrawn: no netlist, view list, database or stream under $*" >&2
  exit 1
fi
if [ "$found" -ne 0 ]; then
  echo "check_withdrawn: FAIL"
  exit 1
fi
echo "check_withdrawn: $searched files, none names $withdrawn"
