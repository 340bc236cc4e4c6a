#!/usr/bin/env bash
# The stale-setup case of the 3.0 bench on the released RTL (must fail) and on the patched RTL (must pass)
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${FECO_CASE_BUILD:-build/feco/failing_case}
message='which never arrived from that station'
mkdir -p "$build"

make --no-print-directory feco-src >"$build/feco_src.log" 2>&1 || { tail -n 20 "$build/feco_src.log"; echo "failing case: make feco-src failed"; exit 1; }

files() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d[sys.argv[2]]['files'] if sys.argv[2] else d['files']))" "$@"
}
bench_files=$(files design_feco.json bench) || { echo "failing case: cannot read design_feco.json"; exit 1; }
period=$(python3 -c "import json; print(json.load(open('design_feco.json'))['clocks'][0]['period_ns'])") || exit 1

# $1 side, $2 design description of the RTL
build_side() {
  local rtl
  rtl=$(files "$2" "") || return 1
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bosham_bas_tb --Mdir "$build/$1" -o sim \
    $rtl macros/*.sv tests/unit/models/icg_model.sv $bench_files >"$build/$1.build.log" 2>&1
}

# $1 side, then plusargs
run_side() {
  local side=$1
  shift
  timeout 300 "$build/$side/sim" +test=stale_setup +seed=7 +period_ns="$period" "$@" >"$build/$side.log" 2>&1
}

status=0

if ! build_side released design.json; then
  grep -m 5 '%Error' "$build/released.build.log"
  echo "released RTL: bench build failed, see $build/released.build.log"
  exit 1
fi
if ! build_side patched design_feco.json; then
  grep -m 5 '%Error' "$build/patched.build.log"
  echo "patched RTL: bench build failed, see $build/patched.build.log"
  exit 1
fi

# Released RTL with the released ID and SESSION_CMD expected: every failure must be a stale acknowledgement
run_side released +revision=0
code=$?
fails=$(grep -c 'BENCH FAIL \[' "$build/released.log")
stale=$(grep -c "BENCH FAIL \[.*$message" "$build/released.log")
last=$(grep -v '^- ' "$build/released.log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "BENCH FAIL" ] && [ "$stale" -gt 0 ] && [ "$stale" -eq "$fails" ]; then
  echo "released RTL: FAIL as expected, $stale stale acknowledgements, the last: $(grep "$message" "$build/released.log" | tail -n 1 | sed 's/^BENCH FAIL \[[^]]*\] //')"
else
  echo "released RTL: not the expected failure (exit $code, last line '$last', $stale of $fails failures stale), see $build/released.log"
  status=1
fi

run_side patched
code=$?
last=$(grep -v '^- ' "$build/patched.log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/patched.log"; then
  echo "patched RTL: PASS, $(grep -E '^run stale_setup' "$build/patched.log" | tail -n 1 | sed 's/^run stale_setup seed [0-9]*: //')"
else
  echo "patched RTL: FAIL (exit $code, last line '$last'), see $build/patched.log"
  grep -m 5 'BENCH FAIL \[' "$build/patched.log"
  status=1
fi

exit $status
