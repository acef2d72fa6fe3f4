#!/usr/bin/env bash
# run_if_changed.sh STAMP OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the digest of the inputs' content and of the command
# equals STAMP, written by the last run that produced OUTPUT.
set -euo pipefail
stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 1 ] || { echo "run_if_changed.sh: no command after --" >&2; exit 2; }
shift
digest=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $output"
  exit 0
fi
rm -f "$stamp"
"$@"
test -f "$output"
echo "$digest" > "$stamp"
