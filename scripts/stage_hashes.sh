#!/bin/bash
# SHA-1 of every stage's database and view in a build folder, to compare two builds of one
# commit. A SPEF is hashed without its *DATE line, the only line that differs between two
# extractions of one database.
set -euo pipefail
build=${1:?usage: stage_hashes.sh BUILD}
cd "$build"
files=$(find dict_bank id_dict -maxdepth 2 -type f -not -path '*/reports/*' \
  \( -name '*.odb' -o -name '*.v' -o -name '*.def' -o -name '*.gds' -o -name '*.lib' \
     -o -name '*.lef' -o -name '*.spef' -o -name '*.latency' \) | LC_ALL=C sort)
if [ -z "$files" ]; then
  echo "stage_hashes: no stage files under $build" >&2
  exit 1
fi
for file in $files; do
  case $file in
    *.spef) hash=$(grep -v '^\*DATE ' "$file" | sha1sum | cut -d' ' -f1) ;;
    *) hash=$(sha1sum < "$file" | cut -d' ' -f1) ;;
  esac
  echo "$hash  $file"
done
