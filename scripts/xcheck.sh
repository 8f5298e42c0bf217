#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

fail() {
  echo "xcheck: $*" >&2
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Icarus 12 rejects the labelled immediate assertions in cfw_store.sv, so 13 is the minimum.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1 || true)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found version ${version:-unknown}"

# kit models
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
for macro in $macros; do
  models+=("$sram/$macro.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# compile and run against the RTL under $1, in build folder $2
run_check() {
  local source=$1
  local out=$2
  local files
  local -a rtl
  mkdir -p "$out" || return 1
  rm -f "$out/xcheck.vvp" "$out/compile.log" "$out/run.log"
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || return 1
  mapfile -t rtl < <(printf '%s\n' "$files" | sed "s|^|$source/|")
  for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "xcheck: missing $file" >&2; return 1; }
  done

  # Icarus 13 with -g2012 takes the RTL as written, so it is simulated directly rather than as a Yosys
  # netlist, which keeps the RTL's own resets and clock gates in the four-state run.
  # FUNCTIONAL selects the macro model without timing checks.
  if ! timeout 120 iverilog -g2012 -DFUNCTIONAL -s cfw_xcheck -o "$out/xcheck.vvp" \
      tb/cfw_xcheck.sv "${rtl[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
    echo "xcheck: compile failed (log in $out/compile.log)" >&2
    grep -m 20 -vE "warning|sorry" "$out/compile.log" >&2
    return 1
  fi

  local status=0
  timeout 120 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
  grep "^XCHECK" "$out/run.log" || true
  if [ "$status" -eq 124 ]; then
    echo "xcheck: vvp timed out after 120 s" >&2
    return 1
  fi

  # an assertion in the RTL that fires during the idle run also fails it
  if grep -m 20 "^ERROR" "$out/run.log" >&2; then
    echo "xcheck: RTL assertion failed (log in $out/run.log)" >&2
    return 1
  fi
  [ "$status" -eq 0 ] && grep -qx "XCHECK PASS" "$out/run.log"
}

if [ "${1:-}" != "--selftest" ]; then
  run_check . "${1:-build/xcheck}" || fail "x-check failed"
  exit 0
fi

# Self-test: the sequencer state loses its reset, so smp_ready must read unknown.
dir=${2:-build/xcheck_selftest}
mkdir -p "$dir"
rm -rf "$dir/rtl"
cp -r rtl "$dir/rtl"
sed -i '/if (!rst_n) begin/,/end else begin/{/^ *state <= IDLE;$/d}' "$dir/rtl/cfw_acq.sv"
changed=$(diff rtl/cfw_acq.sv "$dir/rtl/cfw_acq.sv" | grep -c '^[<>]' || true)
[ "$changed" -eq 1 ] || fail "self-test mutation changed $changed lines of cfw_acq.sv instead of 1"

if run_check "$dir" "$dir/sim"; then
  fail "self-test: the check passed on RTL without the state reset"
fi
grep -q "^XCHECK FAIL smp_ready " "$dir/sim/run.log" || fail "self-test: no XCHECK FAIL smp_ready line"
echo "xcheck self-test passed"
