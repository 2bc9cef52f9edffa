#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: $0 --level wtb_chan|wtb_top --results DIR --abstract DIR --signoff DIR --out DIR [--write-lef]"
level=
results=
abstract=
signoff=
out=
write_lef=
while [ $# -gt 0 ]; do
  case "$1" in
    --level) shift; level="$1" ;;
    --results) shift; results="$1" ;;
    --abstract) shift; abstract="$1" ;;
    --signoff) shift; signoff="$1" ;;
    --out) shift; out="$1" ;;
    --write-lef) write_lef=1 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
for value in "$level" "$results" "$abstract" "$signoff" "$out"; do
  [ -n "$value" ] || { echo "$usage" >&2; exit 2; }
done

fail() {
  echo "views: FAIL $level: $*" >&2
  exit 1
}

need() {
  for file in "$@"; do
    [ -f "$file" ] || fail "$file is missing"
  done
}

# A failed run leaves its files in $out.part and no $out.
part="$out.part"
rm -rf "$out" "$part"

odb="$results/6_final.odb"
gds="$results/6_final.gds"
netlist="$results/6_final.v"
report="$signoff/report.json"
need "$odb" "$gds" "$netlist" "$report"
mkdir -p "$part"

# layout and netlist
cp "$gds" "$part/$level.gds"
cp "$netlist" "$part/$level.v"

# abstract and timing views
if [ -n "$write_lef" ]; then
  openroad -no_init -no_splash -threads 1 -exit \
    <(echo "read_db $odb"; echo "write_abstract_lef -bloat_occupied_layers $part/$level.lef") \
    > "$part.lef.log" 2>&1 || { cat "$part.lef.log" >&2; fail "write_abstract_lef on $odb failed"; }
  need "$part/$level.lef"
else
  # A view older than the final database is of an earlier layout.
  need "$abstract/$level.lef"
  [ "$abstract/$level.lef" -nt "$odb" ] || fail "$abstract/$level.lef is older than $odb"
  cp "$abstract/$level.lef" "$part/$level.lef"
fi
for corner in slow typical fast; do
  lib="$abstract/${level}_$corner.lib"
  need "$lib"
  [ "$lib" -nt "$odb" ] || fail "$lib is older than $odb"
  cp "$lib" "$part/${level}_$corner.lib"
done

# parasitics
# The sign-off run records the hash of the GDS that it judged, so its SPEF is taken only when
# that GDS is the one collected here.
gds_hash=$(sha256sum "$gds" | cut -d ' ' -f 1)
grep -Eq "\"[^\"]*6_final\.gds\": *\"$gds_hash\"" "$report" \
  || fail "$report is of another GDS than $gds"
verdict=$(grep -Eo '"verdict": *"[A-Z]+"' "$report" | cut -d '"' -f 4) || fail "$report has no verdict"
for corner in SS TT FF; do
  need "$signoff/parasitics/$corner.spef"
  cp "$signoff/parasitics/$corner.spef" "$part/${level}_$corner.spef"
done

# constraints
# Each mode's files are inlined in the order that they are sourced, each under a line naming
# it. The sign-off command's own helper is installed with it, so its source line stays.
flatten() {
  local file="$1"
  local line sourced
  while IFS= read -r line || [ -n "$line" ]; do
    if [[ $line =~ ^[[:space:]]*source[[:space:]]+([^[:space:]]+)[[:space:]]*$ ]]; then
      sourced="${BASH_REMATCH[1]}"
      need "$sourced"
      case "$sourced" in
        /*) echo "$line" ;;
        *) echo "# $sourced"; flatten "$sourced" ;;
      esac
    else
      echo "$line"
    fi
  done < "$file"
}
for mode in full half shift; do
  sdc="constraints/$level/$mode.sdc"
  need "$sdc"
  flatten "$sdc" > "$part/${level}_$mode.sdc"
done

# manifest
(cd "$part" && find . -type f | sed 's|^\./||' | sort | xargs sha256sum) > "$part.manifest"
mv "$part.manifest" "$part/MANIFEST"
rm -f "$part.lef.log"
mv "$part" "$out"
echo "views: $level in $out, $(wc -l < "$out/MANIFEST") files, parasitics from a run that ended SIGNOFF $verdict"
