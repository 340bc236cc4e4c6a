#!/usr/bin/env bash
# User list unit test, with two receive lanes
set -euo pipefail
cd "$(dirname "$0")/../.."

tools/unit_sim.sh bas_user_list_tb \
  rtl/bas_pkg.sv \
  rtl/bas_clock_gate.sv \
  tests/unit/models/icg_model.sv \
  rtl/bas_lane_rx.sv \
  rtl/bas_user_list.sv \
  tests/unit/bas_user_list_tb.sv
