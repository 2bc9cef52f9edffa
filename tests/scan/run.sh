#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
level=wtb_chan
database=
report=
damage=
partition_database=
partition_report=
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --broken) damage="$root/tests/cases/scan_broken_hop.tcl" ;;
    --level) shift; level="$1" ;;
    --odb) shift; database="$1" ;;
    --report) shift; report="$1" ;;
    --partition-odb) shift; partition_database="$1" ;;
    --partition-report) shift; partition_report="$1" ;;
    --seed) shift; seed="$1" ;;
    *) echo "usage: $0 [--broken] [--level wtb_chan|wtb_top] [--odb FILE] [--report FILE]" \
         "[--partition-odb FILE --partition-report FILE] [--seed N]" >&2; exit 2 ;;
  esac
  shift
done

# the latest stitched database of the level, and its stitch report
flow="$root/build/flow/$level"
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    database="$flow/results/asap7/$level/base/$stage.odb"
    [ -f "$database" ] && break
  done
fi
[ -n "$report" ] || report="$flow/reports/asap7/$level/base/scan_chains.txt"
if [ -n "$partition_database$partition_report" ] && [ -z "$partition_database" -o -z "$partition_report" ]; then
  echo "FAIL the partition needs both its database and its stitch report" >&2
  exit 1
fi
for file in "$database" "$report" $partition_database $partition_report; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing" >&2
    exit 1
  fi
done

work="$root/build/scan/$level"
[ -n "$damage" ] && work="$work-broken"
mkdir -p "$work"

# netlists
# The kit has models of its RVT cells only. The other flavors have the same functions.
write_netlist() {
  cat > "$work/write_$2.tcl" <<EOF
read_db {$1}
if {{$3} ne ""} {
  source {$3}
}
write_verilog {$work/$2.v}
EOF
  openroad -no_init -exit "$work/write_$2.tcl" > "$work/write_$2.log" 2>&1 || {
    echo "FAIL the netlist could not be written, see $work/write_$2.log" >&2
    exit 1
  }
  sed -E 's/_ASAP7_75t_(SL|L)([^A-Za-z0-9_])/_ASAP7_75t_R\2/g' "$work/$2.v" > "$work/$2_rvt.v"
}
write_netlist "$database" netlist "$damage"

# At the top a chain passes the four partitions first. Without the partition's netlist, each
# partition passes scan_in straight to scan_out, in a stand-in generated from its port list.
models="$root/tb/models/fakeregfile_64x64.v"
copies=0
if [ "$level" = wtb_top ]; then
  models="$models $root/tests/scan/wtb_scan_rams.v"
  if [ -n "$partition_database" ]; then
    write_netlist "$partition_database" partition ""
    models="$models $work/partition_rvt.v"
    copies=4
  else
    {
      sed -n '/^module wtb_chan/,/^);/p' "$root/rtl/wtb_chan.sv"
      printf '\n  assign scan_out = scan_in;\n\nendmodule\n'
    } > "$work/wtb_chan_scan_through.sv"
    models="$models $root/rtl/wtb_pkg.sv $work/wtb_chan_scan_through.sv"
  fi
fi

# expected lengths, with the partitions' added to the top's own
lengths=$(awk -v copies=$copies '
  FNR == 1 { file++ }
  /^chain [0-9]+ flops [0-9]+ cycles [0-9]+ inverted [01] / {
    weight = file == 1 ? 1 : copies
    found[$2] += file == 1
    flops[$2] += weight * $4
    cycles[$2] += weight * $6
    inverted[$2] = (inverted[$2] + weight * $8) % 2
  }
  END {
    for (chain in found) {
      if (found[chain] == 1) {
        printf "+flops%s=%d +cycles%s=%d +inverted%s=%d ", chain, flops[chain], chain, cycles[chain], chain, inverted[chain]
      }
    }
  }' "$report" $partition_report)
if [ "$(echo "$lengths" | wc -w)" -ne 24 ]; then
  echo "FAIL $report does not give eight chains" >&2
  exit 1
fi

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
iverilog -g2012 -DDUT="$level" -o "$work/scan.vvp" -s wtb_scan_tb \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/empty.v" \
  $models \
  "$work/netlist_rvt.v" \
  "$root/tests/scan/wtb_scan_tb.sv" > "$work/compile.log" 2>&1 || {
  echo "FAIL the netlists do not compile, see $work/compile.log" >&2
  exit 1
}

vvp -n "$work/scan.vvp" "+seed=$seed" $lengths | tee "$work/scan.log"
grep -qx PASS "$work/scan.log"
! grep -q '^FAIL' "$work/scan.log"
