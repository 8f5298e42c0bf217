#!/usr/bin/env bash
# Directed simulations of the RTL beside the locked bench, in Icarus Verilog 13 with the kit's cell and macro models.
#   scripts/directed.sh BENCH [OUT]             run one bench; it passes on its "TAG PASS" line alone
#   scripts/directed.sh --selftest BENCH [DIR]  run it on mutated copies of the RTL, each of which must fail it
# BENCH is xcheck (tb/cfw_xcheck.sv, unknown inputs through the resets) or reset_access (tb/cfw_reset_access.sv,
# register accesses across a reset of the other domain).
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

fail() {
  echo "directed: $*" >&2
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

bench=${1:-}
[ "$bench" = "--selftest" ] && bench=${2:-}
case "$bench" in
  xcheck) top=cfw_xcheck; tag=XCHECK ;;
  reset_access) top=cfw_reset_access; tag=RESET_ACCESS ;;
  *) fail "unknown bench '${bench}': xcheck or reset_access" ;;
esac

# compile and run the bench against the RTL under $1, in build folder $2
run_check() {
  local source=$1
  local out=$2
  local files
  local -a rtl
  mkdir -p "$out" || return 1
  rm -f "$out/sim.vvp" "$out/compile.log" "$out/run.log"
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || return 1
  mapfile -t rtl < <(printf '%s\n' "$files" | sed "s|^|$source/|")
  for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "directed: missing $file" >&2; return 1; }
  done

  # Icarus 13 with -g2012 takes the RTL as written, so it is simulated directly rather than as a Yosys
  # netlist, which keeps the RTL's own resets and clock gates in the four-state run.
  # FUNCTIONAL selects the macro model without timing checks.
  if ! timeout 120 iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$out/sim.vvp" \
      "tb/$top.sv" "${rtl[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
    echo "directed: compile failed (log in $out/compile.log)" >&2
    grep -m 20 -vE "warning|sorry" "$out/compile.log" >&2
    return 1
  fi

  local status=0
  timeout 120 vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 || status=$?
  grep "^$tag" "$out/run.log" || true
  if [ "$status" -eq 124 ]; then
    echo "directed: vvp timed out after 120 s" >&2
    return 1
  fi

  # an assertion in the RTL that fires during the idle run also fails it
  if grep -m 20 "^ERROR" "$out/run.log" >&2; then
    echo "directed: RTL assertion failed (log in $out/run.log)" >&2
    return 1
  fi
  [ "$status" -eq 0 ] && grep -qx "$tag PASS" "$out/run.log" && ! grep -q "^$tag FAIL" "$out/run.log"
}

if [ "${1:-}" != "--selftest" ]; then
  run_check . "${2:-build/$bench}" || fail "$bench failed"
  exit 0
fi

# Self-test: each mutation changes one line of one RTL file, and the bench must then fail with the line given.
dir=${3:-build/${bench}_selftest}
mutants=0

# mutate NAME FILE SED EXPECTED: copy the RTL, apply SED to FILE, run, and expect a line starting with EXPECTED
mutate() {
  local name=$1 file=$2 script=$3 expected=$4
  local copy=$dir/$name
  local changed
  mkdir -p "$copy"
  rm -rf "$copy/rtl"
  cp -r rtl "$copy/rtl"
  sed -i "$script" "$copy/rtl/$file"
  changed=$(diff "rtl/$file" "$copy/rtl/$file" | grep -c '^[<>]' || true)
  [ "$changed" -eq 2 ] || fail "self-test $name changed $((changed / 2)) lines of $file instead of 1"
  if run_check "$copy" "$copy/sim"; then
    fail "self-test $name: the bench passed on the mutated RTL"
  fi
  grep -q "^$expected" "$copy/sim/run.log" || fail "self-test $name: no line '$expected'"
  echo "$bench self-test $name failed as it should"
  mutants=$((mutants + 1))
}

case "$bench" in
  xcheck)
    # the sequencer state loses its reset, so smp_ready must read unknown
    mutate state_reset cfw_acq.sv '/if (!rst_n) begin/,/end else begin/{s/^\( *\)state <= IDLE;$/\1\/\/ no reset/}' \
      "XCHECK FAIL smp_ready "
    ;;
  reset_access)
    # read_data loads from two flops that the core reset clears, as before the access flop
    mutate read_enable cfw_regs.sv 's/^\( *\)if (access) begin$/\1if (req_seen \&\& !ack_level) begin/' \
      "RESET_ACCESS FAIL read acknowledged in the core reset "
    # the held request loads from two flops that the port reset clears, as before the idle flop
    mutate take_enable cfw_cfg_port.sv 's/^\( *\)assign take = idle \&\& cfg_req;$/\1assign take = !req_level \&\& !releasing \&\& cfg_req;/' \
      "RESET_ACCESS FAIL GAIN after the write taken before the port reset "
    ;;
esac
[ "$mutants" -gt 0 ] || fail "self-test ran no mutation"
echo "$bench self-test passed"
