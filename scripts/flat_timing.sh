#!/usr/bin/env bash
# Flat timing of dgb_top and its partitions in OpenSTA: setup at SS, hold at SS and FF
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--corner slow|fast] [--channel VIEW] [--top VIEW] [--case tests/cases/CASE.tcl] [--work DIR]
VIEW is a netlist (.v) or a database (.odb); by default each level's most advanced one under build/
DIR holds the logs and derived netlists, by default build/verif/flat_timing
A case is sourced after the constraints and names each figure that it must fail (# fails: func SS setup inside)."
work=build/verif/flat_timing
corners=(slow fast)
channel=""
top=""
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corners=("$2"); shift 2 ;;
    --channel) channel=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --case) case_file=$(realpath "$2"); shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
mkdir -p "$work"
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

# Most advanced view of a level: sign-off's extracted layout, then the flow's databases, then synthesis
find_view() {
  local results=build/$1/results/asap7/$1/base
  for view in build/signoff/$1/layout/final.v $results/6_final.odb $results/5_3_fillcell.odb \
      $results/5_2_route.odb $results/5_1_grt.odb $results/4_cts.odb $results/3_place.odb \
      $results/3_3_place_gp.odb $results/1_2_yosys.v build/$1/synth.v; do
    [ -s "$view" ] && { echo "$view"; return; }
  done
}

# Netlist and parasitics of a level for one corner; a database gets parasitics estimated from placement
prepare() {
  local name=$1 view=$2 corner=$3 signoff_corner
  signoff_corner=$([ "$corner" = slow ] && echo SS || echo FF)
  netlist=$view
  spef=""
  source_note="netlist without parasitics"
  if [[ $view == build/signoff/* ]]; then
    spef=$(dirname "$(dirname "$view")")/parasitics/$signoff_corner.spef
    source_note="sign-off layout, extracted $signoff_corner parasitics"
    [ -s "$spef" ] || { echo "flat_timing: $spef is missing" >&2; return 1; }
  elif [[ $view == *.odb ]]; then
    netlist=$work/$name.v
    spef=$work/$name.spef
    source_note="$(basename "$view"), parasitics estimated from placement"
    if [[ $(basename "$view") == 6_final.odb && -s ${view%.odb}.spef ]]; then
      spef=${view%.odb}.spef
      source_note="6_final.odb, the flow's extracted parasitics"
    fi
    if [ ! "$netlist" -nt "$view" ]; then
      # Clock wires as the flow's tree step estimates them (flow/dgb_top/pre_cts.tcl)
      printf '%s\n' "foreach lib {$libs} { read_liberty \$lib }" "read_db $view" "source $platform/setRC.tcl" \
        "set_wire_rc -clock -layer M5" "estimate_parasitics -placement -spef_file $work/$name.spef" \
        "write_verilog $netlist" > "$work/$name.tcl"
      openroad -no_init -no_splash -threads 2 -exit "$work/$name.tcl" > "$work/$name.log" 2>&1 \
        || { tail "$work/$name.log" >&2; return 1; }
    fi
  fi
  case $(basename "$view") in
    final.v|6_*|5_*|4_*) tree=1 ;;
    *) tree=0 ;;
  esac
}

[ -n "$channel" ] || channel=$(find_view dgb_channel)
[ -n "$top" ] || top=$(find_view dgb_top)
if [ -z "$channel" ] || [ -z "$top" ]; then
  echo "flat_timing: no view of dgb_channel (${channel:-none}) or dgb_top (${top:-none}) under build/"
  exit 2
fi

# A case names the figures that it must fail
failing_figures=""
if [ -n "$case_file" ]; then
  failing_figures=$(sed -n 's/^# fails: *//p' "$case_file")
  if [ -z "$failing_figures" ]; then
    echo "flat_timing: $case_file names no figure that it must fail" >&2
    exit 2
  fi
fi

status=0
logs=()
for corner in "${corners[@]}"; do
  corner_name=$([ "$corner" = slow ] && echo SS || echo FF)
  checks=$([ "$corner" = slow ] && echo "setup hold" || echo "hold")
  libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${corner_name}_nldm_2[12]*.lib* \
    "$platform"/lib/NLDM/fakeregfile_64x64.lib | tr '\n' ' ')
  prepare channel "$channel" "$corner" || exit 2
  export FLAT_CHANNEL_NETLIST=$netlist FLAT_CHANNEL_SPEF=$spef
  channel_tree=$tree
  echo "flat_timing dgb_channel: $channel ($source_note)"
  prepare top "$top" "$corner" || exit 2
  export FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF=$spef
  echo "flat_timing dgb_top: $top ($source_note)"
  export FLAT_CLOCK_TREE=$((channel_tree && tree)) FLAT_CORNER=$corner_name FLAT_CHECKS=$checks FLAT_LIBS=$libs
  [ "$FLAT_CLOCK_TREE" = 1 ] || echo "flat_timing: ideal clock, since a level has no clock tree yet"
  [ -z "$case_file" ] || export FLAT_CASE=$case_file

  for mode in func shift; do
    log=$work/${mode}_$corner${case_file:+_$(basename "$case_file" .tcl)}.log
    logs+=("$log")
    FLAT_MODE=$mode sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
    grep '^FLAT' "$log"

    # Every figure of the run must carry a verdict
    for check in $checks; do
      for group in top crossing inside; do
        if ! grep -Eq "^FLAT $mode $corner_name $check $group: .*, (PASS|FAIL)$" "$log"; then
          grep -m5 -i "error" "$log"
          echo "flat_timing $mode $corner_name $check $group: no result in $log"
          exit 2
        fi
      done
    done
    if [ "$mode" = func ] && [ "$FLAT_CLOCK_TREE" = 1 ] && \
        [ "$(grep -Ec "^FLAT func $corner_name level skew .*, (PASS|FAIL)$" "$log")" -ne 8 ]; then
      echo "flat_timing func $corner_name: no level skew for each of the eight partitions in $log"
      exit 2
    fi
    if grep -q '^FLAT .*, FAIL$' "$log"; then
      status=1
    fi
  done
done

# A case must fail each figure that it names
if [ -n "$case_file" ]; then
  missed=0
  while read -r figure; do
    if grep -hq "^FLAT $figure: .*, FAIL$" "${logs[@]}"; then
      echo "flat_timing case $case_file: $figure fails, as it must"
    else
      echo "flat_timing case $case_file: $figure does not fail"
      missed=1
    fi
  done <<< "$failing_figures"
  exit $missed
fi
echo "flat_timing: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
