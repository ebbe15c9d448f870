#!/usr/bin/env bash
# flow/stage.sh NAME LOG "OUTPUTS" "INPUTS" COMMAND...
# The command is skipped when every output exists and the inputs' contents,
# the command line and the core period hash as at the last good run. File
# dates are not used, so a build folder restored with fresh dates is not
# rebuilt.
set -euo pipefail

name=$1
log=$2
outputs=$3
inputs=$4
shift 4

stamp=$log.sha256
# the core period comes from the environment, so it is hashed as well
current=$( { sha256sum $inputs; printf '%s\n' "$*" "period ${CORE_PERIOD:-}"; } | sha256sum | cut -d' ' -f1 )

complete=yes
for output in $outputs; do
  [ -e "$output" ] || complete=no
done
if [ $complete = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "$name: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
echo "$name: running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: failed after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$current" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
