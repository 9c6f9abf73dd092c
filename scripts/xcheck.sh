#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus, at the top and on the partition alone
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/xcheck.sh [--rtl DIR] [--work DIR] [top] [channel]
       scripts/xcheck.sh [--rtl DIR] [--work DIR] --case tests/cases/CASE.sed
DIR of --rtl holds the sources, rtl by default (build/eco/src/rtl for the delivered design). DIR of --work
holds the logs, build/verif/xcheck by default."

work=build/verif/xcheck
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
source_rtl=rtl
levels=()
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_file=$2; shift 2 ;;
    --rtl) source_rtl=${2%/}; shift 2 ;;
    --work) work=$2; shift 2 ;;
    top|channel) levels+=("$1"); shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(top channel)

# RTL, or a damaged copy of it
rtl=$source_rtl
if [ ! -s "$source_rtl/dgb_pkg.sv" ]; then
  echo "xcheck: no sources in $source_rtl" >&2
  exit 2
fi
if [ -n "$case_file" ]; then
  target=$source_rtl/$(basename "$(sed -n 's/^# file: *//p' "$case_file")")
  levels=($(sed -n 's/^# levels\?: *//p' "$case_file"))
  rtl=$work/case_rtl
  mkdir -p "$work"
  rm -rf "$rtl" && mkdir -p "$rtl" && cp "$source_rtl"/*.sv "$rtl"/ || exit 2
  sed -i -f "$case_file" "$rtl/$(basename "$target")"
  if cmp -s "$target" "$rtl/$(basename "$target")"; then
    echo "xcheck: $case_file changes nothing in $target" >&2
    exit 2
  fi
fi
echo "xcheck: sources from $source_rtl"

# One simulation per level
mkdir -p "$work"
status=0
for level in "${levels[@]}"; do
  partition=0
  [ "$level" = channel ] && partition=1
  log=$work/$level.log
  sources=("$rtl/dgb_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/dgb_pkg.sv$') macros/fakeregfile_64x64.v)
  if ! iverilog -g2012 -s dgb_xcheck -P dgb_xcheck.PARTITION=$partition -o "$work/$level.vvp" \
      tests/xcheck/dgb_xcheck.sv "${sources[@]}" \
      -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      > "$log" 2>&1; then
    grep -i 'error' "$log" | sort -u | head -20
    echo "xcheck $level: does not elaborate"
    exit 2
  fi
  vvp -n "$work/$level.vvp" >> "$log" 2>&1
  grep '^XCHECK' "$log" | head -40
  if grep -q '^XCHECK PASS' "$log"; then
    echo "xcheck $level: PASS"
  elif grep -q '^XCHECK FAIL' "$log"; then
    echo "xcheck $level: FAIL"
    status=1
  else
    echo "xcheck $level: no verdict in $log"
    exit 2
  fi
done

# A case must fail the check itself, not the build
if [ -n "$case_file" ]; then
  if [ $status -eq 1 ]; then
    echo "xcheck case $case_file: failed as expected"
    exit 0
  fi
  echo "xcheck case $case_file: passed, but it should fail"
  exit 1
fi
exit $status
