#!/usr/bin/env bash
# Lookup latency bench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lookup
mkdir -p "$out"

sources=(
  rtl/ldm_pkg.sv
  rtl/ldm_ingress.sv
  rtl/ldm_gear_hash.sv
  rtl/ldm_sample_pick.sv
  rtl/ldm_sampler.sv
  rtl/ldm_sram_256x128.sv
  rtl/ldm_bank.sv
  rtl/ldm_hit_order.sv
  rtl/ldm_bucket_table.sv
  views/fakeram_256x128.v
  tests/lookup/lookup_tb.sv
)

echo "lookup: building in $out"
cd "$root"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module lookup_tb --Mdir "$out/obj" -o lookup_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "lookup: running"
"$out/obj/lookup_tb" | tee "$out/run.log"
if grep -q '^LOOKUP PASS' "$out/run.log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
