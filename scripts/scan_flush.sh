#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist, in Icarus with the platform's cells
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_flush.sh NETLIST.v|DB.odb TOP [OTHER_NETLIST.v ...] [--max-length N]
       scripts/scan_flush.sh --case tests/cases/CASE.sed
SCAN_FLUSH_WORK names the work folder, build/verif/scan by default. A case damages its netlist with sed,
or gives the testbench plusargs (# plusargs: +idle_edges=0) and links the netlist as it is."
work=${SCAN_FLUSH_WORK:-build/verif/scan}
mkdir -p "$work"
netlists=()
top=""
max_length=""
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --max-length) max_length=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) if [ ${#netlists[@]} -eq 1 ] && [ -z "$top" ]; then top=$1; else netlists+=("$1"); fi; shift ;;
  esac
done

# A case damages a copy of its netlist and links the others as they are
run=$top
plusargs=()
if [ -n "$case_file" ]; then
  source_netlist=$(sed -n 's/^# netlist: *//p' "$case_file")
  top=$(sed -n 's/^# top: *//p' "$case_file")
  run=$(basename "$case_file" .sed)
  plusargs=($(sed -n 's/^# plusargs: *//p' "$case_file"))
  netlists=("$work/case_$(basename "$source_netlist")" $(sed -n 's/^# link: *//p' "$case_file"))
  sed -f "$case_file" "$source_netlist" > "${netlists[0]}" || exit 2
  if [ ${#plusargs[@]} -eq 0 ] && cmp -s "$source_netlist" "${netlists[0]}"; then
    echo "scan_flush: $case_file changes nothing in $source_netlist" >&2
    exit 2
  fi
fi
if [ ${#netlists[@]} -eq 0 ] || [ -z "$top" ]; then
  echo "$usage" >&2
  exit 2
fi

# Netlist from a database
if [[ ${netlists[0]} == *.odb ]]; then
  written=$work/$top.v
  echo "read_db ${netlists[0]}; write_verilog $written" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -threads 2 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail "$work/write_netlist.log"; exit 2; }
  netlists[0]=$written
fi

# Cell models from the platform's Liberty
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
if [ ! -s "$work/cells.v" ]; then
  reads=""
  for lib in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_*.lib*; do
    reads+="read_liberty -ignore_miss_func $lib; "
  done
  TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { tail "$work/cells.log"; exit 2; }
fi

# Clock gates from the template, and empty taps, fillers and decaps
{
  for gate in $(grep -ho '^ *ICGx[0-9A-Za-z]*_ASAP7_75t_S\?[LR] ' "${netlists[@]}" | sort -u); do
    sed "s/ICG_CELL/$gate/" tests/scan/icg_cell.v
  done
  for cell in $(grep -ho '^ *\(TAPCELL\|FILLER\|DECAP\)[0-9A-Za-z_]* ' "${netlists[@]}" | sort -u); do
    echo "module $cell (); endmodule"
  done
} > "$work/$run.extra_cells.v"

# Chains and flip-flops in the netlist, the partitions' own flops counted once for each instance
chains=$(awk -v top="$top" '$1 == "module" { name = $2; sub(/[ (;].*/, "", name); inside = (name == top) }
  inside && $1 == "input" && $NF == "scan_in;" { split($2, range, /[^0-9]+/); print range[2] - range[3] + 1 }' "${netlists[@]}")
flops=$(awk -v top="$top" '
  function total(module,   sum, kind) {
    sum = own[module]
    for (kind in defined) if ((module, kind) in used) sum += used[module, kind] * total(kind)
    return sum
  }
  $1 == "module" { name = $2; sub(/[ (;].*/, "", name); defined[name] = 1; next }
  $1 ~ /^(SDF|DFF|ASYNC_DFF)/ { own[name]++; next }
  NF >= 2 && $1 ~ /^[A-Za-z_]/ { used[name, $1]++ }
  END { print total(top) }' "${netlists[@]}")
if [ -z "$chains" ] || [ "$flops" -eq 0 ]; then
  echo "scan_flush: $top in ${netlists[*]} has no scan_in bus or no flip-flops"
  exit 2
fi
[ -n "$max_length" ] || max_length=$((2 * (flops + chains - 1) / chains + 16))
echo "scan_flush: $top, $chains chains, $flops flip-flops, lengths searched up to $max_length"

# Shift
log=$work/$run.log
iverilog -g2012 -s dgb_scan_flush -DDUT="$top" -P dgb_scan_flush.CHAINS="$chains" \
  -P dgb_scan_flush.MAX_LENGTH="$max_length" -o "$work/$run.vvp" \
  tests/scan/dgb_scan_flush.sv "${netlists[@]}" "$work/cells.v" "$work/$run.extra_cells.v" macros/fakeregfile_64x64.v \
  > "$log" 2>&1 || { head -20 "$log"; echo "scan_flush: $top does not elaborate"; exit 2; }
vvp -n "$work/$run.vvp" "${plusargs[@]}" >> "$log" 2>&1
grep '^SCAN' "$log"
status=2
if grep -q '^SCAN PASS' "$log"; then
  on_chains=$(sed -n 's/^SCAN flops on chains: //p' "$log")
  if [ "$on_chains" -eq "$flops" ]; then
    echo "scan_flush $top: PASS"
    status=0
  else
    echo "scan_flush $top: FAIL, $on_chains flops on chains against $flops in the netlist"
    status=1
  fi
elif grep -q '^SCAN FAIL' "$log"; then
  echo "scan_flush $top: FAIL"
  status=1
else
  echo "scan_flush $top: no verdict in $log"
fi

# A case must fail the check itself, not the build
if [ -n "$case_file" ]; then
  if [ $status -eq 1 ]; then
    echo "scan_flush case $case_file: failed as expected"
    exit 0
  fi
  echo "scan_flush case $case_file: did not fail the check"
  exit 1
fi
exit $status
