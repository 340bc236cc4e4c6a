#!/usr/bin/env bash
# Unit testbench in the four-state simulator: unit_sim.sh TOP FILE...
# Passes only on exit 0 and a closing line "N passed, 0 failed".
set -uo pipefail

top=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/unit/$top
mkdir -p "$out"

poppy sim --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 "$@" >"$out/sim.log" 2>&1
status=$?
grep -E 'FAIL|rror' "$out/sim.log" | head -40

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ -z "$result" ]; then
  tail -20 "$out/sim.log"
  echo "$top: no result line"
  exit 1
fi
echo "$top: $result"

failed=$(echo "$result" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  exit 1
fi
