#!/bin/sh
# usage: stage.sh STAMP INPUT... -- COMMAND
# Runs COMMAND in sh unless the checksums of the inputs and the command
# itself match those recorded in STAMP by its last successful run.
set -e
stamp=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ "$1" = "--" ] || { echo "stage.sh: no command after --" >&2; exit 2; }
shift

for file in $inputs; do
  [ -e "$file" ] || { echo "stage.sh: missing input $file" >&2; exit 1; }
done

digest=$( { for file in $inputs; do
              find "$file" -type f | LC_ALL=C sort | xargs sha256sum
            done
            printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $stamp"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
sh -c "$*"
echo "$digest" > "$stamp"
