#!/usr/bin/env bash
# Register port and command engine unit test: core_clk near 1.22 ns with both
# resets injected, then core_clk slower than reg_clk with core resets only
set -euo pipefail
cd "$(dirname "$0")/../.."

for setting in "1.2195 1" "7.3 0"; do
  read -r period port_resets <<< "$setting"
  tools/unit_sim.sh bas_cmd_tb -GCORE_PERIOD="$period" -GPORT_RESETS="$port_resets" \
    rtl/bas_pkg.sv \
    rtl/bas_sync.sv \
    rtl/bas_reg_port.sv \
    rtl/bas_cmd.sv \
    tests/unit/bas_cmd_tb.sv
done
