#!/usr/bin/env bash
# Builds and runs the block-ack assembler unit testbench; fails on any failed check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/h_asm/unit
mkdir -p "$out"

verilator --binary -j 4 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module bas_ba_asm_tb -Mdir "$out/obj" \
  "$root/rtl/bas_pkg.sv" \
  "$root/tests/unit/models/icg_model.sv" \
  "$root/rtl/bas_clock_gate.sv" \
  "$root/rtl/bas_ba_skid.sv" \
  "$root/rtl/bas_ba_packer.sv" \
  "$root/rtl/bas_ba_asm.sv" \
  "$root/tests/unit/bas_ba_asm_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

"$out/obj/Vbas_ba_asm_tb" | tee "$out/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
