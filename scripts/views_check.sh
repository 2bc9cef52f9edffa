#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-python3}

usage="usage: $0 lef|read|sdc|timing --views DIR --out DIR [--level L] [--signoff DIR] [--macro-libs PATTERN]
  [--chan-views DIR] [--chan-lib PATTERN] [--modes 'full half shift'] [--corners 'SS TT FF'] [--tolerance PS] [--damage FILE]"
check="${1:-}"
shift || true
views=
out=
level=
signoff=
macro_libs=
chan_views=
chan_lib=
modes="full half shift"
corners="SS TT FF"
tolerance=
damage=
while [ $# -gt 0 ]; do
  case "$1" in
    --views) shift; views="$1" ;;
    --out) shift; out="$1" ;;
    --level) shift; level="$1" ;;
    --signoff) shift; signoff="$1" ;;
    --macro-libs) shift; macro_libs="$1" ;;
    --chan-views) shift; chan_views="$1" ;;
    --chan-lib) shift; chan_lib="$1" ;;
    --modes) shift; modes="$1" ;;
    --corners) shift; corners="$1" ;;
    --tolerance) shift; tolerance="$1" ;;
    --damage) shift; damage="$1" ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
[ -n "$views" ] && [ -n "$out" ] || { echo "$usage" >&2; exit 2; }
level=${level:-$(basename "$views")}
mkdir -p "$out"
export VIEWS_LIB_COPIES="$out/liberty"
summary="$out/$check.txt"
: > "$summary"
failures=0

say() {
  echo "$*" | tee -a "$summary"
}

fail() {
  say "VIEWS CHECK FAIL: $*"
  failures=$((failures + 1))
}

finish() {
  if [ "$failures" -gt 0 ]; then
    say "VIEWS CHECK FAIL: $check of $level, $failures failures"
    exit 1
  fi
  say "VIEWS CHECK PASS: $check of $level"
  exit 0
}

need() {
  for file in "$@"; do
    [ -f "$file" ] || { fail "$file is missing"; finish; }
  done
}

# A damage script (tests/cases) is applied to a copy of the view that the check reads, whose
# path is left in $view.
damaged() {
  local file="$1"
  view="$file"
  [ -n "$damage" ] || return 0
  view="$out/damaged_$(basename "$file")"
  sed -f "$damage" "$file" > "$view"
  if cmp -s "$file" "$view"; then
    fail "the damage $damage changed nothing in $file"
    finish
  fi
}

case "$check" in

# The LEF against the GDS outline, pin shapes, labels and drawn metals, and its signal pins
# against the netlist's ports, read by KLayout.
lef)
  need "$views/$level.lef" "$views/$level.gds" "$views/$level.v"
  damaged "$views/$level.lef"
  lef="$view"
  say "LEF $lef against GDS $views/$level.gds and netlist $views/$level.v"
  "$PYTHON_EXE" scripts/views_lef_check.py --lef "$lef" --gds "$views/$level.gds" --netlist "$views/$level.v" \
    > "$out/lef.log" 2>&1
  status=$?
  cat "$out/lef.log" >> "$summary"
  cat "$out/lef.log"
  grep -qx "LEF CHECK PASS" "$out/lef.log" && [ $status = 0 ] || fail "the LEF does not match the GDS or the netlist"
  finish
  ;;

# The LEF and each corner's timing model, read back by OpenROAD: the macro's class, size and
# supplies, and in every model the LEF's signal pins with their directions and an arc at each
# output.
read)
  need "$views/$level.lef"
  libraries="$views/${level}_{corner}.lib"
  for corner in $corners; do
    need "$views/${level}_$corner.lib"
    damaged "$views/${level}_$corner.lib"
    [ -n "$damage" ] && libraries="$out/damaged_${level}_{corner}.lib"
  done
  VIEWS_LEVEL=$level VIEWS_LEF="$views/$level.lef" VIEWS_LIB="$libraries" \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_read.tcl > "$out/read.log" 2>&1
  status=$?
  grep -E "^(LEF|SS|TT|FF|VIEWS READ)" "$out/read.log" | tee -a "$summary"
  grep -qx "VIEWS READ PASS" "$out/read.log" && [ $status = 0 ] || fail "the LEF or a timing model does not read back whole"
  finish
  ;;

# The hand-off SDC, read with the level's netlist and parasitics alone in sta, against the worst
# setup and hold slack of the sign-off run in each mode and corner. The sign-off run picks the
# reference register of each budget for its corner alone, so a small difference is expected.
sdc)
  tolerance=${tolerance:-2}
  need "$signoff/report.json" "$views/$level.v"
  say "hand-off SDC of $level in $views against the sign-off figures of $signoff/report.json, tolerance $tolerance ps"
  say "$(printf '%-6s %-6s %-6s %10s %10s %8s' mode corner check views signoff difference)"
  for mode in $modes; do
    need "$views/${level}_$mode.sdc"
    damaged "$views/${level}_$mode.sdc"
    sdc="$view"
    for corner in $corners; do
      need "$views/${level}_$corner.spef"
      log="$out/sdc_${mode}_$corner.log"
      VIEWS_LEVEL=$level VIEWS_CORNER=$corner VIEWS_NETLIST="$views/$level.v" VIEWS_SPEF="$views/${level}_$corner.spef" \
        VIEWS_SDC="$sdc" VIEWS_MACRO_LIBS="$macro_libs" \
        sta -no_splash -threads 1 -exit scripts/views_sdc_check.tcl > "$log" 2>&1
      status=$?
      # a name in the SDC that matches nothing, or any other error, fails the mode
      if grep -E "^(Error|Warning)" "$log" | grep -v "STA-1212" | grep -q .; then
        fail "$mode $corner: the SDC read with messages, such as: $(grep -E '^(Error|Warning)' "$log" | grep -v STA-1212 | head -1)"
      fi
      for kind in setup hold; do
        figure=$(grep -o "\"${kind}_slack_${mode}_${corner}_ns\": *-\?[0-9.e-]*" "$signoff/report.json" | head -1 | awk -F: '{print $2 * 1000}')
        measured=$(awk -v kind=$kind '$1 == "VIEWS" && $2 == "SDC" && $3 == kind {print $4}' "$log")
        if [ -z "$figure" ] || [ -z "$measured" ] || [ $status != 0 ]; then
          fail "$mode $corner $kind: no figure (views '${measured}', sign-off '${figure}', sta status $status), see $log"
          continue
        fi
        difference=$(awk -v a="$measured" -v b="$figure" 'BEGIN {printf "%.2f", a - b}')
        say "$(printf '%-6s %-6s %-6s %10.2f %10.2f %8s' $mode $corner $kind $measured $figure $difference)"
        if awk -v d="$difference" -v t="$tolerance" 'BEGIN {exit !(d > t || d < -t)}'; then
          fail "$mode $corner $kind: $measured ps with the hand-off SDC, $figure ps at sign-off"
        fi
      done
    done
  done
  finish
  ;;

# The top timed on the partition's Liberty views against the top timed flat with the partitions'
# netlists and parasitics, both from the hand-off SDC, pin by pin across every partition boundary.
timing)
  tolerance=${tolerance:-5}
  [ -n "$chan_views" ] || { echo "$usage" >&2; exit 2; }
  need "$views/wtb_top.v" "$chan_views/wtb_chan.v"
  say "top $views on the partition's views in $chan_views against flat timing, tolerance $tolerance ps"
  for mode in $modes; do
    need "$views/wtb_top_$mode.sdc"
    for corner in $corners; do
      view_lib="$chan_views/wtb_chan_{corner}.lib"
      [ -n "$chan_lib" ] && view_lib="$chan_lib"
      damaged "${view_lib//\{corner\}/$corner}"
      view_lib="$view"
      for side in abstract flat; do
        log="$out/timing_${mode}_${corner}_$side.log"
        VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_SIDE=$side VIEWS_TOP_NETLIST="$views/wtb_top.v" \
          VIEWS_TOP_SPEF="$views/wtb_top_{corner}.spef" VIEWS_TOP_SDC="$views/wtb_top_$mode.sdc" \
          VIEWS_CHAN_LIB="$view_lib" VIEWS_CHAN_NETLIST="$chan_views/wtb_chan.v" \
          VIEWS_CHAN_SPEF="$chan_views/wtb_chan_{corner}.spef" VIEWS_OUT="$out/pins_${mode}_${corner}_$side.tsv" \
          sta -no_splash -threads 1 -exit scripts/views_timing.tcl > "$log" 2>&1
        status=$?
        if [ $status != 0 ] || ! grep -q "^views_timing: " "$log"; then
          fail "$mode $corner $side: sta ended with status $status, see $log"
        fi
      done
      python3 scripts/views_compare.py --abstract "$out/pins_${mode}_${corner}_abstract.tsv" \
        --flat "$out/pins_${mode}_${corner}_flat.tsv" --tolerance "$tolerance" --label "$mode $corner" \
        > "$out/compare_${mode}_$corner.txt" 2>&1
      status=$?
      cat "$out/compare_${mode}_$corner.txt" | tee -a "$summary"
      [ $status = 0 ] || fail "$mode $corner: the views' boundary slack differs from flat timing"
    done
  done
  finish
  ;;

*)
  echo "$usage" >&2
  exit 2
  ;;
esac
