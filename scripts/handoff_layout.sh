#!/bin/bash
# Parasitics at the three corners and the netlist of one level for the hand-off. Sign-off's extraction is
# taken when it has all three corners and is not older than the database, and the netlist likewise;
# otherwise one session extracts and writes them from the database (scripts/handoff_extract.tcl).
# Usage: handoff_layout.sh DESIGN DATABASE PARASITICS_DIR NETLIST OUT_DIR LOG_DIR
set -euo pipefail

design=$1
database=$2
parasitics=$3
netlist=$4
out=$5
logs=$6
mkdir -p "$out" "$logs"

# Fresh: present, not empty and not older than the database
fresh() {
  [ -s "$1" ] && [ ! "$1" -ot "$database" ]
}

take_spef=1
for process in SS TT FF; do
  fresh "$parasitics/$process.spef" || take_spef=0
done
take_netlist=0
fresh "$netlist" && take_netlist=1

if [ $take_spef -eq 1 ]; then
  for pair in slow:SS typ:TT fast:FF; do
    cp "$parasitics/${pair#*:}.spef" "$out/${design}_${pair%:*}.spef"
    echo "$parasitics/${pair#*:}.spef (sign-off extraction)" > "$logs/${design}_${pair%:*}.spef.source"
  done
  echo "handoff_layout: $design parasitics from sign-off's extraction ($parasitics)"
fi

if [ $take_netlist -eq 1 ]; then
  cp "$netlist" "$out/$design.v"
  echo "$netlist" > "$logs/$design.v.source"
  echo "handoff_layout: $design netlist from $netlist"
fi

if [ $take_spef -eq 0 ] || [ $take_netlist -eq 0 ]; then
  # ASAP7 has one set of extraction rules, so one extraction serves all three corners.
  echo "handoff_layout: writing the $design $([ $take_spef -eq 0 ] && echo 'parasitics ')$([ $take_netlist -eq 0 ] && echo 'netlist ')from $database"
  HANDOFF_DB=$database HANDOFF_SPEF=$([ $take_spef -eq 0 ] && echo "$out/${design}_slow.spef") \
    HANDOFF_NETLIST=$([ $take_netlist -eq 0 ] && echo "$out/$design.v") \
    openroad -no_init -no_splash -threads "${HANDOFF_CORES:-4}" -exit scripts/handoff_extract.tcl \
    > "$logs/${design}_extract.log" 2>&1
  if grep -q '^Error' "$logs/${design}_extract.log"; then
    echo "handoff_layout: the $design session failed, see $logs/${design}_extract.log" >&2
    exit 1
  fi
  if [ $take_spef -eq 0 ]; then
    cp "$out/${design}_slow.spef" "$out/${design}_typ.spef"
    cp "$out/${design}_slow.spef" "$out/${design}_fast.spef"
    for corner in slow typ fast; do
      echo "scripts/handoff_extract.tcl on $database (one rule set for every corner)" > "$logs/${design}_$corner.spef.source"
    done
  fi
  if [ $take_netlist -eq 0 ]; then
    echo "scripts/handoff_extract.tcl on $database" > "$logs/$design.v.source"
  fi
fi
