#!/usr/bin/env bash
# each step runs even when an earlier one failed; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL"
  fi
}

step model make model
step test make test
step stale-status-test make stale-status-test
step hd-count-reset-test make hd-count-reset-test
step reset-timing make reset-timing
step reset-timing-test make reset-timing-test
step signoff-function signoff run signoff/ldpc_slice.toml --only lock,design,bench,coverage,mutants -j 8
step flow make ci-flow
step flow-tools make flow-tools-test
step rail-check make rail-check
step rail-check-test make rail-check-test
step early make ci-early
step floorplan-check make ci-check-floorplan
step shift-sdc make shift-sdc-check SHIFT_ODB=build/flow/results/asap7/ldpc_slice/base/3_3_place_gp.odb
step shift-sdc-test make shift-sdc-check-test SHIFT_ODB=build/flow/results/asap7/ldpc_slice/base/3_3_place_gp.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
