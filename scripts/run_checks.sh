#!/usr/bin/env bash
# Run named make targets in order and count the results
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_names=()
listed=()
mkdir -p build/checks

for target in "$@"; do
  log="build/checks/${target}.log"
  start=$(date +%s)
  echo "=== ${target}"
  if make --no-print-directory "${target}" > "${log}" 2>&1; then
    passed=$((passed + 1))
    verdict="PASS"
  elif grep -q "^${target//-/_}[[:space:]]" signoff/pending 2>/dev/null; then
    listed+=("${target}")
    verdict="FAIL, listed in signoff/pending"
  else
    failed=$((failed + 1))
    failed_names+=("${target}")
    verdict="FAIL"
  fi
  tail -n 15 "${log}"
  echo "=== ${target}: ${verdict} in $(( $(date +%s) - start )) s (log ${log})"
done

if [ ${#listed[@]} -gt 0 ]; then
  echo "listed misses: ${listed[*]}"
fi
if [ ${failed} -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
