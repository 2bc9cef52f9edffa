#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
switch="$root/rtl/wtb_clk_switch.sv"
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --broken) switch="$root/tests/cases/clk_switch_broken.sv" ;;
    --seed) shift; seed="$1" ;;
    *) echo "usage: $0 [--broken] [--seed N]" >&2; exit 2 ;;
  esac
  shift
done

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
work="$root/build/bench/clk_switch"
mkdir -p "$work"

iverilog -g2012 -o "$work/clk_switch.vvp" -s wtb_clk_switch_tb \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$root/rtl/wtb_sync.sv" \
  "$root/rtl/wtb_clk_test_mux.sv" \
  "$switch" \
  "$root/tests/clk_switch/wtb_clk_switch_tb.sv"

vvp -n "$work/clk_switch.vvp" "+seed=$seed" | tee "$work/clk_switch.log"
grep -qx PASS "$work/clk_switch.log"
! grep -q '^FAIL' "$work/clk_switch.log"
