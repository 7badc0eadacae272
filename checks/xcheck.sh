#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${XCHECK_RTL:-rtl}
work=${XCHECK_WORK:-build/checks/xcheck}
start=$(date +%s)
mkdir -p "$work"
rm -f "$work/xcheck.vvp"

checks/macro_models.sh "$work"

iverilog -g2012 -s acu_xcheck_tb -o "$work/xcheck.vvp" "$rtl/acu_pkg.sv" \
  $(ls "$rtl"/*.sv | grep -v '/acu_pkg.sv$') sim/icg_model.sv \
  "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v" checks/xcheck_tb.sv > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; echo "XCHECK FAIL no simulation"; exit 1; }
timeout 600 vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"

echo "run time $(( $(date +%s) - start )) s" | tee -a "$work/xcheck.log"
grep -q '^XCHECK PASS$' "$work/xcheck.log"
