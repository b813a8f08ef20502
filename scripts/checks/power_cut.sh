#!/usr/bin/env bash
# Gate-level power cut of VDD_DICT and the workload after power-up (Icarus, zero delay)
set -uo pipefail
: "${TOP_NETLIST:?}" "${BANK_NETLIST:?}" "${CELLS:?}" "${OUT:?}"
mkdir -p "$OUT"
models=("$CELLS" models/fakeram_256x128.v models/fakeregfile_64x64.v)
for file in "$TOP_NETLIST" "$BANK_NETLIST" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL power cut: no file $file"
    exit 1
  fi
done

python3 scripts/checks/power_cut.py --top-netlist "$TOP_NETLIST" --bank-netlist "$BANK_NETLIST" \
  --models "${models[@]}" --out "$OUT/power_cut_hooks.vh" || exit 1
if ! iverilog -g2012 -o "$OUT/power_cut.vvp" -s power_cut_tb -I "$OUT" tb/gate/power_cut_tb.sv \
    "$TOP_NETLIST" "$BANK_NETLIST" "${models[@]}" > "$OUT/compile.log" 2>&1; then
  echo "FAIL power cut: the bench does not compile, see $OUT/compile.log"
  exit 1
fi

# About 17,000 cycles; the run takes tens of minutes
timeout 10800 vvp -n "$OUT/power_cut.vvp" +case="${POWER_CUT_CASE:-tests/cases/workload.hex}" \
  +cut_beat="${POWER_CUT_BEAT:-2000}" +cut_cycles="${POWER_CUT_CYCLES:-400}" > "$OUT/power_cut.log" 2>&1
status=$?
grep '^CUT\|^ERROR\|^unknown\|^FIGURE' "$OUT/power_cut.log" | head -40
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$OUT/power_cut.log"
}
if [ "$status" -eq 0 ] && grep -q '^POWER CUT PASS' "$OUT/power_cut.log"; then
  echo "PASS power cut: no top register or output unknown in $(figure cut_cycles_checked) cycles without VDD_DICT" \
    "($(figure cycles_checked) cycles checked), then $(figure results) results matched the model in $(figure cycles) cycles"
  exit 0
fi
echo "FAIL power cut: $(grep -m1 '^ERROR' "$OUT/power_cut.log" || echo "no verdict, exit status $status"), see $OUT/power_cut.log"
exit 1
