#!/bin/bash
# usage: flow/stage.sh OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and its stamp holds the checksum of the
# inputs' contents. An input of the form =TEXT counts as its text. An input
# that is itself a stage output counts by its stamp, so a stage is redone
# exactly when something upstream changed content.
set -euo pipefail
output=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 1 ] || { echo "stage.sh: no command for $output" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  if [[ $input != =* ]] && [ ! -f "$input" ]; then
    echo "stage.sh: missing input $input for $output" >&2
    exit 1
  fi
done

key=$(
  for input in "${inputs[@]}"; do
    echo "== $input"
    if [[ $input == =* ]]; then
      echo "${input#=}"
    elif [ -f "$input.stamp" ]; then
      cat "$input.stamp"
    else
      sha256sum < "$input"
    fi
  done | sha256sum | cut -d' ' -f1
)

stamp=$output.stamp
if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "up to date: $output"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")/logs"
"$@"
[ -e "$output" ] || { echo "stage.sh: $output was not written" >&2; exit 1; }
echo "$key" > "$stamp"
