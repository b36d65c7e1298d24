#!/bin/sh
# Run one flow stage when the content of its inputs has changed.
# Usage: flow/stage.sh BUILD NAME "INPUT FILES" COMMAND ARGS...
# The stage's product is BUILD/NAME.odb, or the file in PRODUCT.
set -eu

build=$1
name=$2
inputs=$3
shift 3

mkdir -p "$build"
stamp="$build/$name.sha256"
product=${PRODUCT:-$build/$name.odb}
log="$build/$name.log"

# Stamp over the inputs' content, the command and the thread count
current=$( (for file in $inputs; do
              [ -f "$file" ] || { echo "$name: missing input $file" >&2; exit 1; }
              sha256sum "$file"
            done
            echo "$*" "${THREADS:-}") | sha256sum | cut -d' ' -f1)

if [ -f "$product" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "$name: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
echo "$name: running, log in $log"
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi

# A warning from the timer means a constraint that matched nothing or an
# unclocked or unconstrained object, so it stops the flow like an error.
if grep -n '\[WARNING STA-' "$log"; then
  echo "$name: timer warnings in $log" >&2
  exit 1
fi

echo "$current" >"$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
