#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
level=wtb_chan
netlist=
partition_netlist=
damage=
reset_cycles=16
while [ $# -gt 0 ]; do
  case "$1" in
    --broken) damage="$root/tests/cases/xsim_broken_rx_ready.sed" ;;
    --level) shift; level="$1" ;;
    --netlist) shift; netlist="$1" ;;
    --partition-netlist) shift; partition_netlist="$1" ;;
    --reset-cycles) shift; reset_cycles="$1" ;;
    *) echo "usage: $0 [--broken] [--level wtb_chan|wtb_top] [--netlist FILE]" \
         "[--partition-netlist FILE] [--reset-cycles N]" >&2; exit 2 ;;
  esac
  shift
done
case "$level" in
  wtb_chan|wtb_top) ;;
  *) echo "FAIL unknown level $level" >&2; exit 1 ;;
esac

# synthesized netlists
flow="$root/build/flow"
[ -n "$netlist" ] || netlist="$flow/$level/results/asap7/$level/base/1_2_yosys.v"
[ -n "$partition_netlist" ] || partition_netlist="$flow/wtb_chan/results/asap7/wtb_chan/base/1_2_yosys.v"
[ "$level" = wtb_chan ] && partition_netlist="$netlist"
for file in "$netlist" "$partition_netlist"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing" >&2
    exit 1
  fi
done

work="$root/build/xsim/$level"
[ "$reset_cycles" = 16 ] || work="$work-reset$reset_cycles"
[ -n "$damage" ] && work="$work-broken"
mkdir -p "$work"

# The kit has models of its RVT cells only. The other flavors have the same functions.
sed -E 's/_ASAP7_75t_(SL|L)([^A-Za-z0-9_])/_ASAP7_75t_R\2/g' "$partition_netlist" > "$work/wtb_chan_rvt.v"
netlists="$work/wtb_chan_rvt.v"
if [ "$level" = wtb_top ]; then
  sed -E 's/_ASAP7_75t_(SL|L)([^A-Za-z0-9_])/_ASAP7_75t_R\2/g' "$netlist" > "$work/wtb_top_rvt.v"
  netlists="$netlists $work/wtb_top_rvt.v"
fi

# The damage goes into the partition, so that it shows at both levels.
if [ -n "$damage" ]; then
  sed -E -f "$damage" "$work/wtb_chan_rvt.v" > "$work/wtb_chan_damaged.v"
  if cmp -s "$work/wtb_chan_rvt.v" "$work/wtb_chan_damaged.v"; then
    echo "FAIL $damage changed nothing in $partition_netlist" >&2
    exit 1
  fi
  mv "$work/wtb_chan_damaged.v" "$work/wtb_chan_rvt.v"
fi

if [ "$level" = wtb_top ]; then
  bench=wtb_xsim_top_tb
else
  bench=wtb_xsim_chan_tb
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
iverilog -g2012 -o "$work/xsim.vvp" -s "$bench" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/empty.v" \
  "$root/tb/models/fakeregfile_64x64.v" \
  "$root/tests/xsim/wtb_xsim_rams.v" \
  $netlists \
  "$root/rtl/wtb_pkg.sv" \
  "$root/tests/xsim/wtb_xsim_monitor.sv" \
  "$root/tests/xsim/wtb_xsim_link.sv" \
  "$root/tests/xsim/$bench.sv" > "$work/compile.log" 2>&1 || {
  echo "FAIL the netlists do not compile, see $work/compile.log" >&2
  exit 1
}

# Every power-up reset is held for the interface's minimum of 16 cycles of its own clock (8 of
# lclk_h for lrst_n) unless --reset-cycles asks otherwise.
vvp -n "$work/xsim.vvp" "+reset_cycles=$reset_cycles" | tee "$work/xsim.log"
grep -qx PASS "$work/xsim.log"
! grep -q '^FAIL' "$work/xsim.log"
