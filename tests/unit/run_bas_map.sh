#!/usr/bin/env bash
# Station/TID map unit test at eight and seven lanes
set -euo pipefail
cd "$(dirname "$0")/../.."

for lanes in 8 7; do
  tools/unit_sim.sh bas_map_tb -GLANES="$lanes" \
    rtl/bas_pkg.sv \
    macros/fakeram_256x64.sv \
    rtl/bas_sram_256x64.sv \
    rtl/bas_map.sv \
    tests/unit/bas_map_tb.sv
done
