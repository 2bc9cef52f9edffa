#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

for variable in FLAT_CHAN_NETLIST FLAT_TOP_NETLIST FLAT_CHAN_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_LIB_DIR FLAT_VTS \
  FLAT_MODES FLAT_CORNERS FLAT_THREADS FLAT_OUT; do
  if [ -z "${!variable:-}" ]; then
    echo "FLAT FAIL: $variable is not set" >&2
    exit 1
  fi
done
export FLAT_CHAN_NETLIST FLAT_TOP_NETLIST FLAT_CHAN_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_LIB_DIR FLAT_VTS

mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/*.rpt "$FLAT_OUT"/*.log "$FLAT_OUT"/*.status "$FLAT_OUT"/*.seconds "$FLAT_OUT"/summary.txt

# The sessions write copies of the sequential libraries without the clock gate's arc condition
# in this folder. The value none reads the platform's files unchanged.
export FLAT_LIB_COPIES=${FLAT_LIB_COPIES:-$FLAT_OUT/liberty}

# one sta session a mode and corner, each on one thread
session() {
  local name=$1_$2
  local start=$(date +%s)
  FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_VT_SHARE=$3 FLAT_REPORT="$FLAT_OUT/$name.rpt" \
    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$FLAT_OUT/$name.log" 2>&1
  echo $? > "$FLAT_OUT/$name.status"
  echo $(( $(date +%s) - start )) > "$FLAT_OUT/$name.seconds"
}

share=1
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge "$FLAT_THREADS" ]; do
      wait -n
    done
    session "$mode" "$corner" "$share" &
    share=0
  done
done
wait

# summary
summary="$FLAT_OUT/summary.txt"
problems="$FLAT_OUT/problems.txt"
: > "$problems"
{
  echo "flat timing of wtb_top with u_chan0 to u_chan3"
  echo "top netlist $FLAT_TOP_NETLIST, parasitics $FLAT_TOP_SPEF"
  echo "partition netlist $FLAT_CHAN_NETLIST, parasitics $FLAT_CHAN_SPEF"
  if [ "$FLAT_LIB_COPIES" = none ]; then
    echo "sequential libraries of $FLAT_LIB_DIR as they are"
  else
    echo "sequential libraries of $FLAT_LIB_DIR without the clock gate's arc condition, in $FLAT_LIB_COPIES"
  fi
  echo "setup and hold are judged at SS and FF and reported at TT; fab_clk insertion and skew at SS"
  echo
  printf "%-6s %-6s %9s %11s %6s %9s %11s %6s %9s %8s %7s %s\n" mode corner setup_wns setup_tns viol \
    hold_wns hold_tns viol fab_max fab_skew seconds result
} > "$summary"
share=1
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    name=${mode}_$corner
    report="$FLAT_OUT/$name.rpt"
    seconds=$(cat "$FLAT_OUT/$name.seconds" 2>/dev/null || echo -)
    if [ ! -s "$report" ]; then
      echo "$name|no report, see its log" >> "$problems"
      printf "%-6s %-6s %s\n" "$mode" "$corner" "no report" >> "$summary"
      continue
    fi
    figures=$(awk -v want_insertion=$([ "$corner" = SS ] && [ "$mode" != shift ] && echo 1 || echo 0) \
      -v want_vt=$share '
      /^slack by clock group/ { table = 1; next }
      table && /^(setup|hold) +[^ ]+ +-?[0-9.]+ +-?[0-9.]+ +[0-9]+$/ {
        check = $1
        rows[check]++
        if (!(check in wns) || $3 + 0 < wns[check]) wns[check] = $3 + 0
        tns[check] += $4
        violating[check] += $5
        next
      }
      table && !/^check / { table = 0 }
      /^insertion +[0-9]+ / { insertion = $4; skew = $5 }
      /^vt +[0-9]+ / { vt = $6 }
      /^FLAT PASS$/ { verdict = "PASS" }
      /^FLAT FAIL: [0-9]+ failures in / { verdict = "FAIL" }
      END {
        unparsed = ""
        split("setup hold", checks)
        for (i = 1; i <= 2; i++) {
          check = checks[i]
          if (rows[check]) {
            figures = figures sprintf("%.1f|%.1f|%d|", wns[check], tns[check], violating[check])
          } else {
            figures = figures "-|-|-|"
            unparsed = unparsed " " check
          }
        }
        if (want_insertion && insertion == "") unparsed = unparsed " insertion"
        if (want_vt && vt == "") unparsed = unparsed " vt"
        if (verdict == "") unparsed = unparsed " verdict"
        printf "%s%s|%s|%s|%s|%s\n", figures, (insertion == "" ? "-" : insertion), (skew == "" ? "-" : skew), \
          (vt == "" ? "-" : vt), (verdict == "" ? "-" : verdict), unparsed
      }' "$report")
    IFS='|' read -r setup_wns setup_tns setup_viol hold_wns hold_tns hold_viol fab_max fab_skew vt verdict unparsed \
      <<< "$figures"
    printf "%-6s %-6s %9s %11s %6s %9s %11s %6s %9s %8s %7s %s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" \
      "$setup_viol" "$hold_wns" "$hold_tns" "$hold_viol" "$fab_max" "$fab_skew" "$seconds" "$verdict" >> "$summary"
    [ "$share" = 1 ] && slvt="$vt"
    share=0
    for section in $unparsed; do
      echo "$name|the $section section of the report is empty or unparsed" >> "$problems"
    done
    if [ "$(cat "$FLAT_OUT/$name.status" 2>/dev/null)" != 0 ] && [ "$verdict" != FAIL ]; then
      echo "$name|sta ended with status $(cat "$FLAT_OUT/$name.status" 2>/dev/null || echo unknown) and no verdict, see its log" >> "$problems"
    fi
    grep '^FLAT FAIL: ' "$report" | grep -v '^FLAT FAIL: [0-9]* failures in ' | sed "s/^FLAT FAIL: /$name|/" >> "$problems"
  done
done
{
  echo
  echo "SLVT share of all cells: ${slvt:--}% (limit 32%)"
  echo
  if [ -s "$problems" ]; then
    echo "failures, each with the sessions that found it"
    awk -F'|' '!($2 in sessions) { order[++count] = $2 }
      { sessions[$2] = sessions[$2] (sessions[$2] == "" ? "" : " ") $1 }
      END { for (i = 1; i <= count; i++) print order[i] " (" sessions[order[i]] ")" }' "$problems"
    echo
    echo "FLAT TIMING FAIL"
  else
    echo "FLAT TIMING PASS"
  fi
} >> "$summary"
rm -f "$problems"
cat "$summary"
grep -qx "FLAT TIMING PASS" "$summary"
