#!/usr/bin/env bash
# Record crossbar unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

tools/unit_sim.sh bas_xbar_tb \
  rtl/bas_pkg.sv \
  rtl/bas_xbar.sv \
  tests/unit/bas_xbar_tb.sv
