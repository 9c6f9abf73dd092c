#!/bin/bash
# Hand-off views: every source present before the build, every view present, non-empty and naming its
# design after it, and the manifest of what was handed over.
# Usage: handoff_check.sh sources FILE...
#        handoff_check.sh views HANDOFF_DIR
set -uo pipefail

fail=0
complain() {
  echo "HANDOFF FAIL: $*"
  fail=1
}

case "${1:-}" in
  sources)
    shift
    for file in "$@"; do
      if [ ! -e "$file" ]; then
        complain "source $file does not exist"
      elif [ ! -s "$file" ]; then
        complain "source $file is empty"
      fi
    done
    [ $fail -eq 0 ] && echo "HANDOFF sources: $# present"
    exit $fail
    ;;
  views)
    handoff=$2
    ;;
  *)
    echo "usage: handoff_check.sh sources FILE... | views HANDOFF_DIR" >&2
    exit 2
    ;;
esac

# Text that each kind of view must hold for its design
names_design() {
  local file=$1 design=$2
  case "$file" in
    *.gds) head -c 4 "$file" | od -An -tx1 | grep -q '00 06 00 02' && grep -aq "$design" "$file" ;;
    *.lef) grep -q "^MACRO $design\$" "$file" ;;
    *.lib) grep -Eq "^ *cell *\(\"?$design\"?\)" "$file" ;;
    *.v) grep -q "^module $design" "$file" ;;
    *.spef) grep -q "^\*DESIGN \"$design\"" "$file" ;;
    *.sdc) grep -q '^create_clock -name core_clk' "$file" && grep -q '^set_input_delay' "$file" ;;
    *) return 1 ;;
  esac
}

manifest=$handoff/MANIFEST.txt
rm -f "$manifest"
rows=()
for design in dgb_channel dgb_top; do
  for view in $design.gds $design.lef $design.v \
      ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib \
      ${design}_slow.spef ${design}_typ.spef ${design}_fast.spef \
      ${design}_func.sdc ${design}_shift.sdc; do
    file=$handoff/$design/$view
    note=$handoff/logs/$view.source
    if [ ! -e "$file" ]; then
      complain "$file is missing"
      continue
    fi
    if [ ! -s "$file" ]; then
      complain "$file is empty"
      continue
    fi
    if ! names_design "$file" "$design"; then
      complain "$file does not name $design as its kind of view should"
      continue
    fi
    if [ ! -s "$note" ]; then
      complain "$file has no recorded source ($note)"
      continue
    fi
    rows+=("$design/$view $(stat -c %s "$file") $(sha256sum < "$file" | cut -d' ' -f1) $(cat "$note")")
  done
done

if [ $fail -ne 0 ]; then
  echo "HANDOFF FAIL: no manifest written"
  exit 1
fi

{
  echo "# file size_bytes sha256 source"
  printf '%s\n' "${rows[@]}"
} > "$manifest"
echo "HANDOFF PASS: ${#rows[@]} views, $manifest"
