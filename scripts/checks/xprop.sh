#!/usr/bin/env bash
# Four-state RTL run in Icarus: no control output unknown once the reset has acted
set -uo pipefail
: "${CELLS:?}" "${OUT:?}"
mkdir -p "$OUT"
rtl=${XPROP_RTL:-$(python3 -c "import json; print(' '.join(json.load(open('designs/id_dict.json'))['files']))")}

# The clock gate wrapper names a kit cell, so the cell models come along
if ! iverilog -g2012 -o "$OUT/xprop.vvp" -s xprop_tb tb/gate/xprop_tb.sv $rtl models/fakeram_256x128.v \
    models/fakeregfile_64x64.v "$CELLS" > "$OUT/compile.log" 2>&1; then
  echo "FAIL xprop: the RTL and bench do not compile, see $OUT/compile.log"
  exit 1
fi
timeout 600 vvp -n "$OUT/xprop.vvp" > "$OUT/xprop.log" 2>&1
status=$?
grep '^ERROR\|^FIGURE' "$OUT/xprop.log"
cycles=$(awk '/^FIGURE cycles_checked/ { print $3 }' "$OUT/xprop.log")
if [ "$status" -eq 0 ] && grep -q '^XPROP PASS' "$OUT/xprop.log"; then
  echo "PASS xprop: no control output of the top or a bank unknown in $cycles cycles after reset"
  exit 0
fi
echo "FAIL xprop: $(grep -m1 '^ERROR' "$OUT/xprop.log" || echo "no verdict, exit status $status"), see $OUT/xprop.log"
exit 1
