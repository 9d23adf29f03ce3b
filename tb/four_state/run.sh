#!/usr/bin/env bash
# Four-state reset simulation of olc_top
#
# Usage: tb/four_state/run.sh                          (the RTL in rtl/)
#        BUILD_DIR=build/x RTL_DIR=build/x/rtl tb/four_state/run.sh   (another RTL tree)
#        tb/four_state/run.sh --self-test tests/cases/four_state
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/four_state}
rtl_dir=${RTL_DIR:-$root/rtl}
case $build in /*) ;; *) build=$PWD/$build ;; esac
case $rtl_dir in /*) ;; *) rtl_dir=$PWD/$rtl_dir ;; esac
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Build and run the bench on one RTL tree: build folder, RTL folder
simulate() {
  local folder=$1 sources=$2
  local rtl=("$sources/olc_pkg.sv")
  for file in "$sources"/*.sv; do
    [ "$file" = "$sources/olc_pkg.sv" ] || rtl+=("$file")
  done
  local models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  )
  for file in "${rtl[@]}" "${models[@]}" "$root/tb/four_state/olc_four_state.sv"; do
    [ -f "$file" ] || { echo "four_state: missing $file"; return 2; }
  done
  mkdir -p "$folder"
  rm -f "$folder"/olc_four_state.vvp "$folder"/run.*.log

  # Icarus warns that it makes some always_comb blocks sensitive to whole
  # vectors and that it ignores conditional path delays in the cell models.
  # Neither changes the result of a zero-delay simulation.
  echo "four_state: building with Icarus Verilog from $sources"
  if ! iverilog -g2012 -s olc_four_state -o "$folder/olc_four_state.vvp" \
      "${rtl[@]}" "${models[@]}" "$root/tb/four_state/olc_four_state.sv" >"$folder/build.log" 2>&1; then
    grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' "$folder/build.log" | head -n 5
    echo "four_state: build failed, see $folder/build.log"
    return 2
  fi

  # Run once with the DMA stalled and once with it ready
  local verdict=0
  for ready in 0 1; do
    local log=$folder/run.rdo_ready$ready.log
    timeout 300 vvp -n "$folder/olc_four_state.vvp" "+rdo_ready=$ready" >"$log" 2>&1
    local code=$?
    grep -e '^four_state:' -e '^FOUR STATE' "$log"
    if [ $code -ne 0 ]; then
      echo "four_state: vvp exited with $code, see $log"
      return 2
    fi
    case $(grep '^FOUR STATE' "$log" | tail -n 1) in
      "FOUR STATE PASS") ;;
      "FOUR STATE FAIL") verdict=1 ;;
      *) echo "four_state: no verdict in $log"; return 2 ;;
    esac
  done
  return $verdict
}

if [ "${1:-}" != "--self-test" ]; then
  simulate "$build" "$rtl_dir"
  exit $?
fi

# Self-test: every patch in the folder must make the bench fail with its message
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
echo "four_state self-test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
