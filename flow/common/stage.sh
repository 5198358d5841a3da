#!/usr/bin/env bash
# stage.sh STAMP PREVIOUS OUTPUT COMMAND -- INPUT...
# Runs COMMAND when the hash of its inputs, of the previous stage's stamp and of the command
# itself differs from STAMP, or when OUTPUT is missing. Dates play no part.
# STAGE_TOUCH=1 records the hash of an existing OUTPUT without running COMMAND, as make -t does,
# for a change of inputs that is shown not to alter the stage's result
set -euo pipefail
stamp=$1
previous=$2
output=$3
command=$4
shift 4
if [ "${1:-}" = "--" ]; then
  shift
fi

hash=$(
  {
    if [ "$previous" != "-" ]; then
      cat "$previous"
    fi
    echo "$command"
    for input in "$@"; do
      echo "== $input"
      cat "$input"
    done
  } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .sha)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, $output kept"
  exit 0
fi

if [ "${STAGE_TOUCH:-0}" = 1 ]; then
  if [ ! -e "$output" ]; then
    echo "$name: $output missing, nothing to touch" >&2
    exit 1
  fi
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "$name: touched, $output taken as current"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
bash -c "$command"
if [ ! -e "$output" ]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
