#!/usr/bin/env bash
# usage: stage.sh STAMP INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the inputs' content and of the command itself.
# A folder among the inputs counts with every file under it.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

# hash of the inputs' content
hash=$(
  {
    for input in "${inputs[@]}"; do
      if [ -d "$input" ]; then
        (cd "$input" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
      elif [ -f "$input" ]; then
        sha256sum <"$input"
      else
        echo "stage: input $input is missing" >&2
        exit 1
      fi
    done
    # The thread or core count changes how fast a stage runs, not what it reads, and the
    # checkout's own path only where it runs, so both are left out.
    printf '%s\n' "${command[@]}" | sed -E "s#$PWD(/|\b)#.\1#g; s/NUM_CORES=[0-9]+//g; s/-threads [0-9]+//g; s/ -j [0-9]+//g"
  } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

# STAGE_RECORD=1 takes the outputs on disk as those of the inputs now, for instance
# after a change to this script, records the stamp and runs nothing.
if [ "${STAGE_RECORD:-0}" = 1 ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
  echo "stage $name: recorded"
  exit 0
fi

echo "stage $name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"${command[@]}"
echo "$hash" >"$stamp"
