#!/usr/bin/env bash
# Scan shift simulation through every chain of one level's netlist (Icarus, zero delay)
set -uo pipefail
: "${LEVEL:?}" "${NETLIST:?}" "${CELLS:?}" "${OUT:?}"
mkdir -p "$OUT"
models=("$CELLS" models/fakeram_256x128.v models/fakeregfile_64x64.v)

case $LEVEL in
  dict_bank)
    chains=2
    bench=bank_scan_tb
    netlists=("$NETLIST")
    trace=()
    ;;
  id_dict)
    : "${BANK_NETLIST:?}"
    chains=10
    bench=top_scan_tb
    netlists=("$NETLIST" "$BANK_NETLIST")
    trace=(--bank-netlist "$BANK_NETLIST")
    ;;
  *)
    echo "FAIL scan: no level $LEVEL"
    exit 1
    ;;
esac

for file in "${netlists[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan $LEVEL: no file $file"
    exit 1
  fi
done

# Chain lengths and inversions from the netlists
python3 scripts/checks/scan_chains.py --netlist "$NETLIST" --top "$LEVEL" "${trace[@]}" \
  --models "${models[@]}" --chains "$chains" --plusargs "$OUT/$LEVEL.plusargs" | tee "$OUT/$LEVEL.trace.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# Shift
if ! iverilog -g2012 -o "$OUT/$LEVEL.vvp" -s "$bench" tb/gate/scan_chain_check.sv "tb/gate/$bench.sv" \
    "${netlists[@]}" "${models[@]}" > "$OUT/$LEVEL.compile.log" 2>&1; then
  echo "FAIL scan $LEVEL: the bench does not compile, see $OUT/$LEVEL.compile.log"
  exit 1
fi
timeout 3600 vvp -n "$OUT/$LEVEL.vvp" $(cat "$OUT/$LEVEL.plusargs") > "$OUT/$LEVEL.log" 2>&1
status=$?
grep '^SCAN' "$OUT/$LEVEL.log"

flops=$(awk -F'[ =]' '{ for (i = 1; i <= NF; i++) if ($i ~ /^\+length/) sum += $(i + 1) } END { print sum + 0 }' "$OUT/$LEVEL.plusargs")
if [ "$status" -eq 0 ] && [ "$(grep '^SCAN \(PASS\|FAIL\)' "$OUT/$LEVEL.log")" = "SCAN PASS: $chains of $chains chains" ]; then
  echo "PASS scan $LEVEL: $chains of $chains chains shift, $flops flops"
  exit 0
fi
summary=$(grep -m1 '^SCAN \(PASS\|FAIL\)' "$OUT/$LEVEL.log" | sed 's/^SCAN [A-Z]*: //')
echo "FAIL scan $LEVEL: ${summary:-no verdict} shift as expected, exit status $status, see $OUT/$LEVEL.log"
exit 1
