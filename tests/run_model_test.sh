#!/usr/bin/env bash
# Reference model self-test in Verilator
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/model_test
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bas_ref_model_test --Mdir "$build/obj" -o sim \
  model/bas_ref_model.sv tests/model/bas_ref_model_test.sv >"$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/sim" | tee "$build/run.log"
grep -q '^MODEL TEST PASS' "$build/run.log"
