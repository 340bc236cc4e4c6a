#!/usr/bin/env bash
# The delimiters run of release 3.2 on the released RTL (must fail on delimiters and lengths) and on both steppings (must pass)
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${MEND_CASE_BUILD:-build/mend/failing_case}
rev2_rtl=${MEND_CASE_REV2_RTL:-build/mend/src}
rev3_rtl=${MEND_CASE_REV3_RTL:-build/mend_r1/src}
mkdir -p "$build"

bash tests/mend/make_src.sh >"$build/make_src.log" 2>&1 || { cat "$build/make_src.log"; echo "failing case: make_src.sh failed"; exit 1; }

# Revision 1 as released: the frozen RTL with the functional ECO of release 3.0 only
rm -rf "$build/released_r1"
mkdir -p "$build/released_r1"
cp -r rtl "$build/released_r1/rtl"
patch -p1 -s -N -d "$build/released_r1" < eco/feco/rtl.patch || { echo "failing case: eco/feco/rtl.patch does not apply"; exit 1; }

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
period() {
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$1"
}

# $1 side, $2 folder that holds rtl/, $3 folder that holds the bench and model
build_side() {
  local file
  local sources=()
  for file in $rtl_files; do
    sources+=("$2/$file")
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bosham_bas_tb --Mdir "$build/$1" -o sim \
    "${sources[@]}" macros/*.sv tests/unit/models/icg_model.sv "$3/model/bas_ref_model.sv" "$3/tb/bosham_bas_tb.sv" \
    >"$build/$1.build.log" 2>&1
}

# $1 side, $2 design description for the clock, then plusargs
run_side() {
  local side=$1
  local clock
  clock=$(period "$2") || return 1
  shift 2
  timeout 300 "$build/$side/sim" +test=delimiters +seed=13 +period_ns="$clock" "$@" >"$build/$side.log" 2>&1
}

# Failures that a lane reading the released delimiter can cause: the run's
# own checks, the frames against the model, the lane counters and FRAMES_SENT
expected='delimiters case [ABC]: |PPDU [0-9]+: (expected a|frame of|entry at|header|entry of session)|LANE_(MPDUS|DELIMITER_ERRORS|FCS_ERRORS|TA_MISMATCHES)\[[0-9]+\] \(register|counter 0x23 '

# $1 side, $2 label: the run must fail, on delimiters and lengths only
expect_fail() {
  local log="$build/$1.log"
  local code=$2
  local fails
  local known
  local crc
  local length
  local last
  fails=$(grep -c 'BENCH FAIL \[' "$log")
  known=$(grep -E "BENCH FAIL \[" "$log" | grep -cE "$expected")
  crc=$(grep -c 'BENCH FAIL \[.*delimiters case A: ' "$log")
  length=$(grep -c 'BENCH FAIL \[.*delimiters case B: ' "$log")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH FAIL" ] && [ "$crc" -gt 0 ] && [ "$length" -gt 0 ] && [ "$known" -eq "$fails" ]; then
    echo "$3: FAIL as expected, $fails failures, all on delimiters or lengths ($crc in case A, $length in case B)"
    grep 'BENCH FAIL \[' "$log" | sed 's/^BENCH FAIL \[[^]]*\] /    /' | head -n 4
    grep -E '^run delimiters seed' "$log" | tail -n 1 | sed 's/^/    /'
    return 0
  fi
  echo "$3: not the expected failure (exit $code, last line '$last', $known of $fails failures on delimiters or lengths, $crc in case A, $length in case B), see $log"
  grep 'BENCH FAIL \[' "$log" | grep -vE "$expected" | head -n 5
  return 1
}

# $1 side, $2 exit code, $3 label: the run must pass
expect_pass() {
  local log="$build/$1.log"
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$2" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$3: PASS, $(grep -E '^run delimiters seed' "$log" | tail -n 1 | sed 's/^run delimiters seed [0-9]*: //')"
    return 0
  fi
  echo "$3: FAIL (exit $2, last line '$last'), see $log"
  grep -m 5 'BENCH FAIL \[' "$log"
  return 1
}

status=0
sides="released_r0:.:build/mend/src:design.json:0 released_r1:$build/released_r1:build/mend_r1/src:design_feco.json:1"
sides="$sides revision2:$rev2_rtl:build/mend/src:design.json: revision3:$rev3_rtl:build/mend_r1/src:design_feco.json:"
for entry in $sides; do
  IFS=: read -r side rtl bench design revision <<< "$entry"
  if [ -n "$revision" ]; then
    label="released RTL revision $revision (RTL $rtl, bench $bench)"
  else
    label="$side (RTL $rtl, bench $bench)"
  fi
  if ! build_side "$side" "$rtl" "$bench"; then
    grep -m 5 '%Error' "$build/$side.build.log"
    echo "$label: bench build failed, see $build/$side.build.log"
    status=1
    continue
  fi
  if [ -n "$revision" ]; then
    run_side "$side" "$design" +revision="$revision"
    expect_fail "$side" $? "$label" || status=1
  else
    run_side "$side" "$design"
    expect_pass "$side" $? "$label" || status=1
  fi
done

exit $status
