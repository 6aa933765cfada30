#!/usr/bin/env bash
# usage: views_wrong_corner.sh GOOD BAD
# the hand-off views of GOOD, linked into BAD, with the partition's fast Liberty
# view standing as its slow one
set -euo pipefail

good=$(realpath "$1")
rm -rf "$2"
mkdir -p "$2"
for level in erne_l1d_part erne_l1d; do
  mkdir -p "$2/$level"
  ln -s "$good/$level"/* "$2/$level/"
done
ln -sf "$good/erne_l1d_part/erne_l1d_part_fast.lib" "$2/erne_l1d_part/erne_l1d_part_slow.lib"
