#!/usr/bin/env bash
# Runs a step only when the content of its inputs has changed since it last ran.
# stage.sh STAMP OUTPUT INPUT... -- COMMAND
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage.sh: missing input $input" >&2
    exit 1
  fi
done
sum=$(for input in "${inputs[@]}"; do sha256sum "$input"; done | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp")
if [[ -f $stamp && -f $output && $(cat "$stamp") == "$sum" ]]; then
  echo "$name: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
bash -c "$*"
if [[ ! -f $output ]]; then
  echo "stage.sh: $name left no $output" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
