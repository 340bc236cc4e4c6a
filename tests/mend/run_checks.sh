#!/usr/bin/env bash
# Unit benches, model self-test, four-state reset bench and top-level bench of one stepping: run_checks.sh 2|3
set -uo pipefail

cd "$(dirname "$0")/../.."
case ${1:-} in
  2) stepping=mend; design=design_mend.json ;;
  3) stepping=mend_r1; design=design_mend_feco.json ;;
  *) echo "usage: run_checks.sh 2|3"; exit 1 ;;
esac
copy=build/$stepping/src
out=build/$stepping/checks
mkdir -p "$out"
bash tests/mend/make_src.sh || exit 1

failed=0
# $1 name, then the command; prints PASS or FAIL with the run time
step() {
  local name=$1
  local start
  local seconds
  local code
  shift
  start=$(date +%s.%N)
  "$@" >"$out/$name.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $code -eq 0 ]; then
    printf 'PASS  %-22s %7.1f s\n' "$name" "$seconds"
  else
    printf 'FAIL  %-22s %7.1f s  (exit %d, see %s)\n' "$name" "$seconds" "$code" "$out/$name.log"
    tail -n 5 "$out/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Unit benches from the copy, beside its own simulator wrapper and macro models
rm -rf "$copy/tools" "$copy/macros"
mkdir -p "$copy/tools"
cp tools/unit_sim.sh "$copy/tools/"
cp -r macros "$copy/macros"
for script in "$copy"/tests/unit/run_*.sh; do
  name=$(basename "$script" .sh)
  step "${name#run_}" bash "$script"
done

model_test() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bas_ref_model_test --Mdir "$out/model_test" -o sim \
    "$copy/model/bas_ref_model.sv" "$copy/tests/model/bas_ref_model_test.sv" || return 1
  "$out/model_test/sim" | tee "$out/model_test.run.log"
  grep -q '^MODEL TEST PASS' "$out/model_test.run.log"
}
step model_test model_test

rtl=$(python3 -c "import json; print(' '.join('$copy/' + f for f in json.load(open('design.json'))['files']))")
step xprop make --no-print-directory xprop THREADS=4 XPROP_RTL="$rtl" XPROP_LOG="$out/xprop/sim.log" \
  XPROP_BENCH="$(echo macros/*.sv) tests/unit/models/icg_model.sv $copy/tests/xprop/xprop_reset_tb.sv"

# Every run of the stepping's design description, the delimiter cases among them
step bench env BENCH_DESIGN="$design" BENCH_BUILD="$out/bench" bash tests/run_bench.sh
grep -E '^(PASS|FAIL)  \+' "$out/bench.log" | sed 's/^/      /'

echo "revision $1: $failed failed"
test $failed -eq 0
