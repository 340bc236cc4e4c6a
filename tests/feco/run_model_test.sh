#!/usr/bin/env bash
# Reference model self-test on a patched copy (make feco-src first), release 3.0's unless FECO_SRC names another
set -euo pipefail

cd "$(dirname "$0")/../.."
source=${FECO_SRC:-build/feco/src}
build=$(dirname "$source")/model_test
mkdir -p "$build"
test -s "$source/model/bas_ref_model.sv" || { echo "model test: no patched copy, run make feco-src"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bas_ref_model_test --Mdir "$build/obj" -o sim \
  "$source/model/bas_ref_model.sv" "$source/tests/model/bas_ref_model_test.sv" >"$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/sim" | tee "$build/run.log"
grep -q '^MODEL TEST PASS' "$build/run.log"
