#!/usr/bin/env bash
# Receive lane unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

tools/unit_sim.sh bas_lane_rx_tb \
  rtl/bas_pkg.sv \
  rtl/bas_clock_gate.sv \
  tests/unit/models/icg_model.sv \
  rtl/bas_lane_rx.sv \
  tests/unit/bas_lane_rx_tb.sv
