#!/usr/bin/env bash
# Flat timing of both levels in every mode and corner, two sessions at a time. A % in
# TOP_SPEF and BANK_SPEF stands for the corner.
set -uo pipefail
: "${TOP_NETLIST:?}" "${BANK_NETLIST:?}" "${TOP_SPEF:?}" "${BANK_SPEF:?}" "${OUT:?}"
mkdir -p "$OUT"

run() {
  local mode=$1 corner=$2
  MODE=$mode CORNER=$corner TOP_NETLIST=$TOP_NETLIST BANK_NETLIST=$BANK_NETLIST \
    TOP_SPEF=${TOP_SPEF//%/$corner} BANK_SPEF=${BANK_SPEF//%/$corner} REPORT=$OUT/${mode}_$corner.rpt \
    timeout 1800 sta -no_init -no_splash -exit -threads 1 scripts/checks/flat_timing.tcl > "$OUT/${mode}_$corner.log" 2>&1
}

for mode in func scan_shift; do
  run "$mode" SS &
  run "$mode" FF &
  wait
done

failed=0
worst_setup=
worst_hold=
for mode in func scan_shift; do
  for corner in SS FF; do
    line=$(grep '^RESULT' "$OUT/${mode}_$corner.log")
    if [ -z "$line" ]; then
      echo "flat timing $mode $corner: no result, see $OUT/${mode}_$corner.log"
      grep -m3 -i 'error' "$OUT/${mode}_$corner.log"
      failed=1
      continue
    fi
    read -r _ _ _ _ setup _ hold _ boundary_setup _ boundary_hold _ missing <<< "$line"
    echo "flat timing $mode $corner: setup $setup ps, hold $hold ps (across a bank boundary $boundary_setup and $boundary_hold)"
    if [ "$missing" != 0 ]; then
      echo "flat timing $mode $corner: parasitics missing: $(grep -m1 '^missing parasitics' "$OUT/${mode}_$corner.rpt" | cut -d: -f2)"
      failed=1
    fi
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
      failed=1
    fi
    worst_setup=$(awk -v a="${worst_setup:-1e9}" -v b="$setup" 'BEGIN { print (b < a) ? b : a }')
    worst_hold=$(awk -v a="${worst_hold:-1e9}" -v b="$hold" 'BEGIN { print (b < a) ? b : a }')
  done
done

if [ "$failed" -eq 0 ]; then
  echo "PASS flat timing: worst setup ${worst_setup} ps, worst hold ${worst_hold} ps over func and scan_shift at SS and FF"
else
  echo "FAIL flat timing: worst setup ${worst_setup:-none} ps, worst hold ${worst_hold:-none} ps over func and scan_shift at SS and FF"
fi
exit "$failed"
