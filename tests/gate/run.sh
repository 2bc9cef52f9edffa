#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
level=wtb_top
top_netlist="$root/build/flow/wtb_top/results/asap7/wtb_top/base/6_final.v"
chan_netlist="$root/build/flow/wtb_chan/results/asap7/wtb_chan/base/6_final.v"
runs="workload_full workload_half rate_switch nak_replay reset_link reset_fab reset_cfg tracker_cases saturate_channel bready_stall fault_pages model_cases"
seed=1
jobs=2
damage=
work=
check_only=
build=1
run_seconds=900
while [ $# -gt 0 ]; do
  case "$1" in
    --level) shift; level="$1" ;;
    --top-netlist) shift; top_netlist="$1" ;;
    --chan-netlist) shift; chan_netlist="$1" ;;
    --runs) shift; runs="$1" ;;
    --seed) shift; seed="$1" ;;
    --jobs) shift; jobs="$1" ;;
    --out) shift; work="$1" ;;
    --broken) damage="$root/tests/cases/gate_switch_stopped.sed" ;;
    --check-logs) shift; check_only="$1" ;;
    --no-build) build= ;;
    *) echo "usage: $0 [--level wtb_top|wtb_chan|rtl] [--top-netlist FILE] [--chan-netlist FILE]" \
         "[--runs \"NAME ...\"] [--seed N] [--jobs N] [--out DIR] [--broken] [--no-build] [--check-logs DIR]" >&2; exit 2 ;;
  esac
  shift
done

top_netlist=$(readlink -f "$top_netlist")
chan_netlist=$(readlink -f "$chan_netlist")

# bounds on the figures, as NAME RUN RELATION VALUE; run * is any run that prints the figure
# A figure named for one run must be printed by it.
bounds="full_rate_writes_per_kcycle workload_full >= 800
half_rate_writes_per_kcycle workload_half >= 500
rate_switches rate_switch >= 20
clock_switches rate_switch >= 20
clock_stop_lclk_h_cycles rate_switch <= 8
clock_stop_lclk_h_cycles * <= 8
clock_shortest_phase_ns * >= 0.499
nak_to_replay_cycles_worst nak_replay <= 6
replays_measured nak_replay >= 1"

# verdict of each run's log: BENCH PASS as the bench's last verdict, exit status 0, no error
# line, and every figure present and within its bound
check_logs() {
  logs="$1"
  names="$2"
  summary="$3"
  failed=0
  : > "$summary"
  for name in $names; do
    log="$logs/$name.log"
    verdict=pass
    reason=
    if [ ! -f "$log" ]; then
      verdict=fail
      reason="no log"
    else
      status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
      last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
      if [ "$status" != 0 ]; then
        verdict=fail
        reason="exit status $status"
      elif [ "$last" != "BENCH PASS" ]; then
        verdict=fail
        reason="verdict '${last:-none}'"
      elif grep -qE '^BENCH FAIL|%Error|Assertion failed|^ERROR' "$log"; then
        verdict=fail
        reason="error line: $(grep -m 1 -E '^BENCH FAIL|%Error|Assertion failed|^ERROR' "$log")"
      fi
      figures=$(echo "$bounds" | awk -v run="$name" -v file="$log" '
        BEGIN {
          while ((getline line < file) > 0) {
            split(line, field, " ")
            if (field[1] == "FIGURE") {
              value[field[2]] = field[3]
            }
          }
        }
        $2 == run {
          named[$1] = 1
        }
        ($2 == run || $2 == "*") && !($2 == "*" && $1 in named) {
          if (!($1 in value)) {
            if ($2 == run) {
              printf "missing %s; ", $1
            }
            next
          }
          good = ($3 == ">=") ? value[$1] + 0 >= $4 + 0 : value[$1] + 0 <= $4 + 0
          if (!good) {
            printf "%s %s against %s %s; ", $1, value[$1], $3, $4
          }
        }') || figures="the figure check could not run; "
      if [ -n "$figures" ]; then
        verdict=fail
        reason="$reason${reason:+; }$figures"
      fi
    fi
    shown=$(grep '^FIGURE' "$log" 2>/dev/null | awk '{printf "%s=%s ", $2, $3}')
    echo "$name $verdict ${reason:+($reason) }$shown" >> "$summary"
    [ "$verdict" = pass ] || failed=1
  done
  cat "$summary"
  return $failed
}

if [ -n "$check_only" ]; then
  names=$(ls "$check_only" | sed -n 's/\.log$//p')
  if [ -z "$names" ]; then
    echo "FAIL no logs in $check_only" >&2
    exit 1
  fi
  [ -n "$work" ] || work="$root/build/gate/check"
  mkdir -p "$work"
  if check_logs "$check_only" "$names" "$work/summary.txt"; then
    echo PASS
  else
    echo "FAIL a run failed or a figure is missing or out of bound"
    exit 1
  fi
  exit 0
fi

case "$level" in
  wtb_top|wtb_chan|rtl) ;;
  *) echo "FAIL unknown level $level" >&2; exit 1 ;;
esac
if [ -n "$damage" ] && [ "$level" = rtl ]; then
  echo "FAIL the damage goes into the partition's netlist, which level rtl does not read" >&2
  exit 1
fi
[ -n "$work" ] || work="$root/build/gate/$level"
[ -n "$damage" ] && work="$work-broken"
mkdir -p "$work"

# sources from the design files, the partition's RTL replaced by its netlist, and the top's
# RTL by its own where the level asks
list() {
  python3 -c "import json, sys; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))$1))"
}
rtl=$(list "['files']")
bench=$(list "['bench']['files']")
netlists=
case "$level" in
  wtb_top)
    rtl="$root/rtl/wtb_pkg.sv"
    netlists="$work/wtb_top.v $work/wtb_chan.v" ;;
  wtb_chan)
    rtl=$(echo "$rtl" | tr ' ' '\n' | grep -v '/rtl/wtb_chan\.sv$' | tr '\n' ' ')
    netlists="$work/wtb_chan.v" ;;
esac
for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing" >&2
    exit 1
  fi
done
if [ "$level" != rtl ]; then
  for file in "$chan_netlist" $([ "$level" = wtb_top ] && echo "$top_netlist"); do
    if [ ! -f "$file" ]; then
      echo "FAIL $file is missing" >&2
      exit 1
    fi
  done
fi

# A reused build must have been made from the same netlists.
if [ -z "$build" ]; then
  if [ ! -x "$work/obj/bench" ]; then
    echo "FAIL no build in $work to reuse" >&2
    exit 1
  fi
  if [ "$level" != rtl ] && ! sha256sum -c --status "$work/netlists.sha256"; then
    echo "FAIL the netlists changed since the build in $work" >&2
    exit 1
  fi
else
  # copies of the netlists, and the sums that a reused build is held to
  if [ "$level" != rtl ]; then
    cp "$chan_netlist" "$work/wtb_chan.v"
    [ "$level" = wtb_top ] && cp "$top_netlist" "$work/wtb_top.v"
    sha256sum "$chan_netlist" $([ "$level" = wtb_top ] && echo "$top_netlist") > "$work/netlists.sha256"
  fi

  # The damage stops the half-rate clock of every partition.
  if [ -n "$damage" ]; then
    sed -E -f "$damage" "$work/wtb_chan.v" > "$work/wtb_chan_damaged.v"
    if cmp -s "$work/wtb_chan.v" "$work/wtb_chan_damaged.v"; then
      echo "FAIL $damage changed nothing in $chan_netlist" >&2
      exit 1
    fi
    mv "$work/wtb_chan_damaged.v" "$work/wtb_chan.v"
  fi

  # cell models from the typical Liberty of each flavor
  # read_liberty leaves out the integrated clock gates, so each gets a latch model here.
  lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
  : > "$work/cells.ys"
  for flavor in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$lib"/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
      if [ -z "$file" ]; then
        echo "FAIL no $group $flavor typical Liberty in $lib" >&2
        exit 1
      fi
      echo "read_liberty -ignore_miss_func $file" >> "$work/cells.ys"
    done
  done
  echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
  yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || {
    echo "FAIL the cell models could not be written, see $work/cells.log" >&2
    exit 1
  }
  cat "$lib"/asap7sc7p5t_SEQ_*_TT_nldm_*.lib | sed -n 's/^ *cell *(\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)).*/\1/p' | sort -u |
  while read -r cell; do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg open;\n  always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n\n' "$cell"
  done >> "$work/cells.v"

  # build
  start=$(date +%s)
  verilator --cc --exe --main --timing --build -j 2 --top-module wtb_gate_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -Mdir "$work/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "$work/cells.v" "$root/tests/gate/wtb_gate_rams.v" $netlists $rtl $bench \
    "$root/tests/gate/wtb_gate_tb.sv" > "$work/build.log" 2>&1 || {
    echo "FAIL the bench does not build, see $work/build.log" >&2
    exit 1
  }
  echo "build $(( $(date +%s) - start )) s" > "$work/times.txt"
fi

# runs, a few at a time, each from a random start
logs="$work/seed$seed"
rm -rf "$logs"
mkdir -p "$logs"
start=$(date +%s)
echo $runs | tr ' ' '\n' | xargs -P "$jobs" -I RUN sh -c '
  begin=$(date +%s)
  cd "$1"
  status=0
  timeout "$2" "$3/obj/bench" +test=RUN +verilator+seed+"$5" +verilator+rand+reset+2 > "$4/RUN.log" 2>&1 || status=$?
  echo $status > "$4/RUN.status"
  echo "RUN seed $5 $(( $(date +%s) - begin )) s" >> "$3/times.txt"
' run "$root" "$run_seconds" "$work" "$logs" "$seed"
echo "runs seed $seed $(( $(date +%s) - start )) s" >> "$work/times.txt"

if check_logs "$logs" "$runs" "$logs/summary.txt"; then
  echo PASS
else
  echo "FAIL a run failed or a figure is missing or out of bound"
  exit 1
fi
