#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every plusargs entry of design.json.
# BENCH_DESIGN names another design description (its period and runs),
# BENCH_TB another copy of the bench file in place of the committed one, and
# BENCH_RTL_ROOT a folder that holds another copy of the RTL files.
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
design=${BENCH_DESIGN:-design.json}
mkdir -p "$build"
test -s "$design" || { echo "bench: no design description $design"; exit 1; }

# Sources: the bench's files, the RTL, the macro models and the clock-gate cell model
read -r -a bench_files < <(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
if [ -n "${BENCH_TB:-}" ]; then
  test -s "$BENCH_TB" || { echo "bench: no bench file $BENCH_TB"; exit 1; }
  for i in "${!bench_files[@]}"; do
    if [ "${bench_files[$i]}" = tb/bosham_bas_tb.sv ]; then bench_files[$i]=$BENCH_TB; fi
  done
  printf '%s\n' "${bench_files[@]}" | grep -qxF "$BENCH_TB" || { echo "bench: tb/bosham_bas_tb.sv is not in $design"; exit 1; }
fi
read -r -a rtl_files < <(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
if [ -n "${BENCH_RTL_ROOT:-}" ]; then
  rtl_files=("${rtl_files[@]/#/$BENCH_RTL_ROOT/}")
  for file in "${rtl_files[@]}"; do test -s "$file" || { echo "bench: no RTL file $file"; exit 1; }; done
fi
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
echo "bench: $top at $period ns from $design, bench files ${bench_files[*]}, RTL ${rtl_files[0]} and on"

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
