#!/usr/bin/env bash
# usage: flow/stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the files or the variables in STAMP_VARS changed, so that make
# reruns a stage on new content and not on a new date
set -euo pipefail

stamp=$1
shift

sums=$(sha256sum "$@")
new=$(printf '%s\n%s\n' "$sums" "${STAMP_VARS:-}" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$new" ]]; then
  echo "$new" > "$stamp"
fi
