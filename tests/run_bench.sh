#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every plusargs entry of design.json
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Sources: the bench's files, the RTL, the macro models and the clock-gate cell model
read -r -a bench_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
read -r -a rtl_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/obj" -o sim \
    "${rtl_files[@]}" macros/*.sv tests/unit/models/icg_model.sv "${bench_files[@]}" \
    >"$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  log="$build/${name//[^A-Za-z0-9_=,-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/sim" $run +period_ns="$period" >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log" | tr -d '\r')
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS  %-28s %6.1f s\n' "$run" "$seconds"
  else
    printf 'FAIL  %-28s %6.1f s  (%s)\n' "$run" "$seconds" "$last"
    grep -m 5 'BENCH FAIL' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "bench: ${#runs[@]} runs, $failed failed"
test $failed -eq 0
