#!/usr/bin/env bash
# usage: stage.sh OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and OUTPUT.hash holds the hash of the
# inputs' contents and of the command line. Dates are never compared.
set -euo pipefail

output=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for $output" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage.sh: input $input of $output is missing" >&2
    exit 2
  fi
done

hash=$( {
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    printf '%s ' "$input"
    sha256sum <"$input"
  done
} | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $output.hash && $(cat "$output.hash") == "$hash" ]]; then
  echo "$output is up to date"
  exit 0
fi

rm -f "$output.hash"
mkdir -p "$(dirname "$output")"
start=$(date +%s)
"$@"
if [[ ! -f $output ]]; then
  echo "stage.sh: $output was not written" >&2
  exit 1
fi
echo "$hash" >"$output.hash"
echo "$output written in $(($(date +%s) - start)) s"
