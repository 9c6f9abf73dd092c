#!/bin/bash
# Runs one flow stage when its inputs, its command or the stage before it have changed in content since its
# last good run, so that dates alone never start it.
# Usage: flow_stage.sh STAMP_DIR STAGE OUTPUT_FILE PREVIOUS_STAGE|- INPUT_FILE... -- COMMAND...
set -euo pipefail

stamp_dir=$1
stage=$2
output=$3
previous=$4
shift 4

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "flow_stage: no command for stage $stage" >&2
  exit 2
fi
shift

mkdir -p "$stamp_dir"
stamp="$stamp_dir/$stage.sha256"

# Stage key: previous stage's key, tools, command and input contents
key=$(
  {
    echo "stage $stage"
    if [ "$previous" != "-" ]; then
      if [ ! -f "$stamp_dir/$previous.sha256" ]; then
        echo "flow_stage: stage $previous has not run" >&2
        exit 2
      fi
      cat "$stamp_dir/$previous.sha256"
    else
      openroad -version 2>/dev/null | head -1
      yosys -V 2>/dev/null | head -1
      echo "${FLOW_HOME:-}"
    fi
    echo "command $*"
    for file in "${inputs[@]}"; do
      if [ ! -f "$file" ]; then
        echo "flow_stage: input $file is missing" >&2
        exit 2
      fi
      echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "flow_stage: $stage is up to date"
  exit 0
fi

rm -f "$stamp"
echo "flow_stage: running $stage"
"$@"
if [ ! -f "$output" ]; then
  echo "flow_stage: $stage left no $output" >&2
  exit 1
fi
echo "$key" > "$stamp"
