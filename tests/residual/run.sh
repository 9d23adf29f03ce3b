#!/usr/bin/env bash
# Residual latency test
#
# Usage: tests/residual/run.sh                                   (the RTL in rtl/)
#        BUILD_DIR=build/x RTL_DIR=build/x/rtl tests/residual/run.sh   (another RTL tree)
#        tests/residual/run.sh --self-test tests/cases/residual
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/residual}
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-2}
case $build in /*) ;; *) build=$PWD/$build ;; esac
case $rtl_dir in /*) ;; *) rtl_dir=$PWD/$rtl_dir ;; esac
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Build and run the test on one RTL tree: build folder, RTL folder
simulate() {
  local folder=$1 sources=$2
  local files=("$sources/olc_pkg.sv")
  local file
  for file in "$sources"/*.sv; do
    [ "$file" = "$sources/olc_pkg.sv" ] || files+=("$file")
  done
  files+=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$root/tests/residual/residual_latency_tb.sv"
  )
  for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "residual_latency: missing $file"; return 2; }
  done
  mkdir -p "$folder"
  rm -f "$folder/run.log"

  echo "residual_latency: building with Verilator from $sources"
  local start=$(date +%s)
  if ! verilator --binary --timing -j "$jobs" --top-module residual_latency_tb -o residual_latency_tb --Mdir "$folder/obj" \
      --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
      -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -Wno-SPECIFYIGN -Wno-MODDUP -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${files[@]}" >"$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log"
    echo "residual_latency: build failed, see $folder/build.log"
    return 2
  fi
  echo "residual_latency: built in $(( $(date +%s) - start )) s"

  # Start every register without a reset from a random value
  timeout 300 "$folder/obj/residual_latency_tb" +verilator+rand+reset+2 +verilator+seed+3 >"$folder/run.log" 2>&1
  local code=$?
  grep -e '^residual_latency:' -e '^RESIDUAL LATENCY' "$folder/run.log"
  if [ $code -ne 0 ]; then
    echo "residual_latency: the simulation exited with $code, see $folder/run.log"
    return 2
  fi
  case $(grep '^RESIDUAL LATENCY' "$folder/run.log" | tail -n 1) in
    "RESIDUAL LATENCY PASS") return 0 ;;
    "RESIDUAL LATENCY FAIL"*) return 1 ;;
    *) echo "residual_latency: no verdict in $folder/run.log"; return 2 ;;
  esac
}

if [ "${1:-}" != "--self-test" ]; then
  simulate "$build" "$rtl_dir"
  exit $?
fi

# Self-test: every patch in the folder must make the test fail with its message
cases=${2:?give the folder of cases}
case $cases in /*) ;; *) cases=$PWD/$cases ;; esac
[ -f "$cases/expect.txt" ] || { echo "residual_latency self-test: missing $cases/expect.txt"; exit 2; }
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
echo "residual_latency self-test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
