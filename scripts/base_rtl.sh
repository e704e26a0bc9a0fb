#!/usr/bin/env bash
# Usage: scripts/base_rtl.sh FOLDER [FAULT_PATCH ...]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
folder=$1
shift

rm -rf "$folder/rtl" "$folder/rtl.list"
mkdir -p "$folder"
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in $files; do
    mkdir -p "$folder/$(dirname "$file")"
    cp "$file" "$folder/$file"
done

# Each fault patch takes one fix back out
for patch in "$@"; do
    echo "applying $patch"
    patch -p1 --batch --forward -d "$folder" < "$patch"
done
echo "$files" > "$folder/rtl.list"
