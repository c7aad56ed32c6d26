#!/usr/bin/env bash
# Lookup latency bench
set -uo pipefail

bench=${1:-lookup}
shift $(( $# > 0 ? 1 : 0 ))
top=${bench//-/_}_tb
root=$(cd "$(dirname "$0")/../.." && pwd)

# Options: the release 1.3 sampler copy, a data set of the random bench, and plusargs
release=current
data_set=random
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --release-1.3) release=1.3 ;;
    --set) data_set=$2; shift ;;
    *) plusargs+=("$1") ;;
  esac
  shift
done

out=$root/build/$bench
[ "$release" = 1.3 ] && out=$out-release-1.3
run_log=$out/run.log
mkdir -p "$out"

cd "$root"

# Take the sampler, table and package of release 1.3 from its commit into the build folder
if [ "$release" = 1.3 ]; then
  mkdir -p "$out/rtl"
  for file in ldm_pkg.sv ldm_sampler.sv ldm_sample_pick.sv ldm_bucket_table.sv ldm_hit_order.sv ldm_bank.sv; do
    if ! git show "0779560:rtl/$file" > "$out/rtl/$file"; then
      echo "$bench: cannot read rtl/$file of release 1.3"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  rtl=$out/rtl
  path=tests/lookup/lookup_path_release13.sv
  echo "$bench: release 1.3 sampler, table and package in $rtl"
else
  rtl=rtl
  path=tests/lookup/lookup_path.sv
fi

sources=(
  "$rtl/ldm_pkg.sv"
  rtl/ldm_ingress.sv
  rtl/ldm_gear_hash.sv
  "$rtl/ldm_sample_pick.sv"
  "$rtl/ldm_sampler.sv"
  rtl/ldm_sram_256x128.sv
  "$rtl/ldm_bank.sv"
  "$rtl/ldm_hit_order.sv"
  "$rtl/ldm_bucket_table.sv"
  views/fakeram_256x128.v
  "$path"
  tests/lookup/lookup_monitor.sv
  "tests/lookup/$top.sv"
)

# Write the bench's cases from the model where it has them
cases=tests/lookup/${top%_tb}_cases.py
if [ -f "$cases" ]; then
  echo "$bench: writing cases from the model"
  if ! python3 "$cases" "$out/cases.svh"; then
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# Write the random bench's data from the model
if [ "$bench" = lookup-random ]; then
  echo "$bench: writing the $data_set data from the model"
  if ! python3 tests/lookup/lookup_random_data.py --set "$data_set" "$out/$data_set"; then
    echo "0 passed, 1 failed"
    exit 1
  fi
  plusargs+=("+data=$out/$data_set" "+lookup_log=$out/$data_set/lookups.log")
  run_log=$out/$data_set/run.log
fi

# Build again only when a source or the command changes
command=(verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I"$out"
         --top-module "$top" --Mdir "$out/obj" -o "$top" "${sources[@]}")
stamp=$( { sha256sum "${sources[@]}" "$out/cases.svh" 2>/dev/null; echo "${command[*]}"; } | sha256sum)
if [ -x "$out/obj/$top" ] && [ "$stamp" = "$(cat "$out/build.stamp" 2>/dev/null)" ]; then
  echo "$bench: build in $out is up to date"
else
  echo "$bench: building in $out"
  rm -f "$out/build.stamp"
  if ! "${command[@]}" > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$stamp" > "$out/build.stamp"
fi

echo "$bench: running"
"$out/obj/$top" "${plusargs[@]}" | tee "$run_log"
if grep -q '^LOOKUP PASS' "$run_log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
