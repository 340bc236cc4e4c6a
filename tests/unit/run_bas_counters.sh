#!/usr/bin/env bash
# Event counter unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

tools/unit_sim.sh bas_counters_tb \
  rtl/bas_pkg.sv \
  rtl/bas_clock_gate.sv \
  tests/unit/models/icg_model.sv \
  rtl/bas_counters.sv \
  tests/unit/bas_counters_tb.sv
