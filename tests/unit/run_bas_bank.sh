#!/usr/bin/env bash
# Scoreboard bank unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

tools/unit_sim.sh bas_bank_tb \
  rtl/bas_pkg.sv \
  rtl/bas_clock_gate.sv \
  tests/unit/models/icg_model.sv \
  macros/fakeram7_64x28.sv \
  macros/fakeram7_64x256.sv \
  rtl/bas_sram_64x28.sv \
  rtl/bas_sram_64x256.sv \
  rtl/bas_bank.sv \
  tests/unit/bas_bank_tb.sv
