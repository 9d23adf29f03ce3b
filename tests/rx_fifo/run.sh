#!/usr/bin/env bash
# Credit link test
#
# Usage: tests/rx_fifo/run.sh                                  (the RTL in rtl/)
#        BUILD_DIR=build/x RTL_DIR=build/x/rtl tests/rx_fifo/run.sh   (another RTL tree)
#        tests/rx_fifo/run.sh --self-test tests/cases/rx_fifo
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/credit_link}
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-4}
case $build in /*) ;; *) build=$PWD/$build ;; esac
case $rtl_dir in /*) ;; *) rtl_dir=$PWD/$rtl_dir ;; esac
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Build and run the test on one RTL tree: build folder, RTL folder
simulate() {
  local folder=$1 sources=$2
  local files=()
  for name in olc_pkg olc_sync olc_reset_sync olc_readout olc_strip_stage olc_clock_gate olc_rx_fifo olc_arbiter olc_out_buffer; do
    files+=("$sources/$name.sv")
  done
  files+=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$root/tests/rx_fifo/credit_link_tb.sv"
  )
  for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "credit_link: missing $file"; return 2; }
  done
  mkdir -p "$folder"
  rm -f "$folder/run.log"

  echo "credit_link: building with Verilator from $sources"
  if ! verilator --binary --timing -j "$jobs" --top-module credit_link_tb -o credit_link_tb --Mdir "$folder/obj" \
      --x-initial unique --x-assign unique -DFUNCTIONAL --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MODDUP \
      "${files[@]}" >"$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log"
    echo "credit_link: build failed, see $folder/build.log"
    return 2
  fi

  # Start every register without a reset from a random value
  timeout 300 "$folder/obj/credit_link_tb" +verilator+rand+reset+2 +verilator+seed+5 >"$folder/run.log" 2>&1
  local code=$?
  grep -e '^credit_link:' -e '^CREDIT LINK' "$folder/run.log"
  if [ $code -ne 0 ]; then
    echo "credit_link: the simulation exited with $code, see $folder/run.log"
    return 2
  fi
  case $(grep '^CREDIT LINK' "$folder/run.log" | tail -n 1) in
    "CREDIT LINK PASS") return 0 ;;
    "CREDIT LINK FAIL"*) return 1 ;;
    *) echo "credit_link: no verdict in $folder/run.log"; return 2 ;;
  esac
}

if [ "${1:-}" != "--self-test" ]; then
  simulate "$build" "$rtl_dir"
  exit $?
fi

# Self-test: every patch in the folder must make the test fail with its message
cases=${2:?give the folder of cases}
case $cases in /*) ;; *) cases=$PWD/$cases ;; esac
passed=0
failed=0
while read -r patch message; do
  [ -n "$patch" ] || continue
  echo "--- case $patch: expect $message"
  folder=$build/self_test/${patch%.patch}
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"
  if ! patch -s -p1 -d "$folder" <"$cases/$patch"; then
    echo "--- case $patch: the patch does not apply to rtl/"
    failed=$((failed + 1))
    continue
  fi
  simulate "$folder" "$folder/rtl" >"$folder/case.log"
  code=$?
  sed 's/^/    /' "$folder/case.log"
  if [ $code -eq 1 ] && grep -qE -- "$message" "$folder/case.log"; then
    echo "--- case $patch: as expected"
    passed=$((passed + 1))
  else
    echo "--- case $patch: NOT as expected (exit $code)"
    failed=$((failed + 1))
  fi
done <"$cases/expect.txt"
echo "credit_link self-test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
