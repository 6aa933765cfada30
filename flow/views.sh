#!/usr/bin/env bash
# usage: views.sh LEVEL FINAL VARIANT LIBRARIES SIGNOFF OUT
# FINAL is the level's final database without its extension, LIBRARIES the
# flow's list of Liberty files by corner, SIGNOFF the folder of sign-off runs.
set -euo pipefail

level=$1
final=$2
variant=$3
libraries=$4
signoff=$5
out=$6
threads=${NUM_CORES:-4}

# netlist and parasitics
# Sign-off's export and extraction of the final database: those of the level's
# full run where that run read this very database, else a run of their own.
run=$signoff/$level
if ! cmp -s "$final.odb" "$run/layout/final.odb"; then
  run=$signoff/$level.views
  signoff run "signoff/$level.toml" -D "variant=$variant" --only parasitics -j "$threads" --out "$run"
fi
echo "views: $level netlist and parasitics from $run"

rm -rf "$out"
mkdir -p "$out"
cp "$final.gds" "$out/$level.gds"
cp "$run/layout/final.v" "$out/$level.v"
for corner in SS TT FF; do
  cp "$run/parasitics/$corner.spef" "$out/${level}_$corner.spef"
done

# timing views, one corner a session
# With several corners loaded, the fast view gets the slow clock-to-output.
for corner in SS:slow:SLOW TT:typical:TYPICAL FF:fast:FAST; do
  IFS=: read -r name role list <<<"$corner"
  lef=()
  if [ "$name" = SS ]; then
    lef=("ABSTRACT_LEF=$out/$level.lef")
  fi
  env ABSTRACT_VIEWS="$libraries" ABSTRACT_CORNER="$list" ABSTRACT_ODB="$final.odb" \
    ABSTRACT_SPEF="$out/${level}_$name.spef" ABSTRACT_SDC="flow/constraints/${level}_abstract.sdc" \
    ABSTRACT_NAME="${level}_$role" ABSTRACT_LIBERTY="$out/${level}_$role.lib" "${lef[@]}" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/abstract.tcl
done

# constraints of each mode
for mode in func shift; do
  VIEWS_LIBRARIES=$(sed -n 's/^SLOW_LIB_FILES: //p' "$libraries") VIEWS_ODB="$final.odb" \
    VIEWS_SPEF="$out/${level}_SS.spef" VIEWS_MODE_SDC="flow/constraints/${level}_$mode.sdc" VIEWS_SDC="$out/${level}_$mode.sdc" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/views_sdc.tcl
done

scripts/check_withdrawn.sh "$out"
