#!/usr/bin/env bash
# Lookup latency bench
set -uo pipefail

bench=${1:-lookup}
top=${bench//-/_}_tb
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/$bench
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
  tests/lookup/$top.sv
)

cd "$root"

# Write the bench's cases from the model where it has them
cases=tests/lookup/${top%_tb}_cases.py
if [ -f "$cases" ]; then
  echo "$bench: writing cases from the model"
  if ! python3 "$cases" "$out/cases.svh"; then
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

echo "$bench: building in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I"$out" \
     --top-module "$top" --Mdir "$out/obj" -o "$top" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$bench: running"
"$out/obj/$top" | tee "$out/run.log"
if grep -q '^LOOKUP PASS' "$out/run.log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
