#!/usr/bin/env bash
# Every step runs even when an earlier one fails, and the last line counts them. With the argument signoff the
# steps are the full sign-off run and the project's own checks on the final database of the flow variant
# SIGNOFF_VARIANT (base by default), and SIGNOFF_RECORD=1 writes the figures to runs/signoff.csv. The clock skew
# is timed on the slow-corner SPEF that make handoff wrote for that variant.
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${SIGNOFF_VARIANT:-base}
out=build/${1:-ci}
if [ "${1:-ci}" = "signoff" ]; then
  out=build/signoff-$variant
fi
jobs=${CI_JOBS:-8}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $((SECONDS - start)) s  (log in $out/$name.log)"
    tail -20 "$out/$name.log" | sed 's/^/      /'
  fi
}

# The regenerated cases must equal the committed ones.
regenerate_cases() {
  rm -rf "$out/cases_committed"
  cp -r tests/cases "$out/cases_committed"
  python3 model/make_cases.py || return 1
  diff -r "$out/cases_committed" tests/cases
}

# signoff prints SIGNOFF PARTIAL at best when checks are left out, so each of its own lines must say PASS.
signoff_only() {
  signoff run signoff/seacoast_cfw.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/signoff" \
    || return 1
}

early() {
  signoff run signoff/seacoast_cfw.toml --early build/flow/results/ihp-sg13g2/seacoast_cfw/base/3_3_place_gp.odb \
    -j "$jobs" --out "$out/early" || return 1
}

if [ "${1:-ci}" = "signoff" ]; then
  final=build/flow/results/ihp-sg13g2/seacoast_cfw/$variant/6_final.odb
  step signoff signoff run signoff/seacoast_cfw.toml -D variant="$variant" -j "$jobs" --out "$out/signoff" ${SIGNOFF_RECORD:+--record}
  step scan-shift python3 scripts/scan_shift.py "$final" --out "$out/scan"
  step clocks python3 scripts/clock_checks.py --odb "$final" \
    --spef "build/handoff/$variant/seacoast_cfw_slow_1p08V_125C.spef" --out "$out/clocks"
  step hold-cells python3 scripts/hold_cells.py "$final"
  step xcheck scripts/directed.sh xcheck "$out/xcheck"
  step reset-access scripts/directed.sh reset_access "$out/reset_access"
else
  step model python3 model/test_model.py
  step cases regenerate_cases
  step signoff signoff_only
  step xcheck scripts/directed.sh xcheck "$out/xcheck"
  step xcheck-selftest scripts/directed.sh --selftest xcheck "$out/xcheck_selftest"
  step reset-access scripts/directed.sh reset_access "$out/reset_access"
  step reset-access-selftest scripts/directed.sh --selftest reset_access "$out/reset_access_selftest"
  step flow make --no-print-directory place-global NUM_CORES="$jobs"
  step flow-selftest make --no-print-directory check-flow-selftest
  step floorplan make --no-print-directory check-floorplan
  step floorplan-selftest make --no-print-directory check-floorplan-selftest
  step early early
fi

echo "$passed passed, $failed failed${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
