#!/usr/bin/env bash
# usage: make_platform.sh SOURCE_PLATFORM TARGET_PLATFORM
set -euo pipefail

source_dir=$1
target_dir=$2
withdrawn=fakeram_256x128

test -f "$source_dir/config.mk"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"

# copy the kit without any view of the withdrawn macro
rsync -a --exclude "*${withdrawn}*" "$source_dir/" "$target_dir/"

# drop the withdrawn macro from configuration and map files that list it
for file in $(grep -rlI "$withdrawn" "$target_dir" || true); do
  sed -i "/${withdrawn}/d" "$file"
  echo "make_platform: removed lines naming $withdrawn from ${file#"$target_dir"/}"
done

# compressed views are searched too
for file in $(find "$target_dir" -name "*.gz"); do
  if zgrep -q "$withdrawn" "$file"; then
    echo "make_platform: $file still names $withdrawn" >&2
    exit 1
  fi
done

if grep -rqI "$withdrawn" "$target_dir" || find "$target_dir" -name "*${withdrawn}*" | grep -q .; then
  echo "make_platform: $withdrawn is still in $target_dir" >&2
  exit 1
fi

echo "make_platform: $target_dir holds $(find "$target_dir" -type f | wc -l) files, none of $withdrawn"
