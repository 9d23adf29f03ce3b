#!/usr/bin/env bash
# Build and run the top-level testbench
#
# Usage: tb/run_bench.sh [RUN ...]     (no RUN: every run)
#        JOBS=4 PERIOD_NS=8.51 tb/run_bench.sh workload replay
#        NO_BUILD=1 tb/run_bench.sh ring       (reuse the last build)
#        BUILD_DIR=build/tb_copy RTL_DIR=build/tb_copy/rtl tb/run_bench.sh commit   (another RTL tree)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
rtl_dir=${RTL_DIR:-$root/rtl}
case $build in /*) ;; *) build=$PWD/$build ;; esac
case $rtl_dir in /*) ;; *) rtl_dir=$PWD/$rtl_dir ;; esac
jobs=${JOBS:-4}
period=${PERIOD_NS:-8.51}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Runs as the plusargs entries of the design description; +period_ns is added last.
declare -A plusargs=(
  [workload]="+test=workload"
  [replay]="+test=replay"
  [delays]="+test=delays"
  [slots]="+test=slots"
  [epochs]="+test=epochs"
  [ring]="+test=ring"
  [commit]="+test=commit"
  [backpressure]="+test=backpressure"
  [reset_clk]="+test=reset_clk +verilator+rand+reset+2 +verilator+seed+7"
  [reset_ring]="+test=reset_ring"
  [reset_both]="+test=reset_both +verilator+rand+reset+2 +verilator+seed+11"
)
order=(workload replay delays slots epochs ring commit backpressure reset_clk reset_ring reset_both)
runs=("$@")
[ ${#runs[@]} -eq 0 ] && runs=("${order[@]}")
for run in "${runs[@]}"; do
  [ -n "${plusargs[$run]:-}" ] || { echo "run_bench: no run named $run" >&2; exit 2; }
done

# Collect the sources: the package first, then the rest of the RTL, the memory and cell models, the bench.
rtl=("$rtl_dir/olc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/olc_pkg.sv" ] || rtl+=("$file")
done
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
bench=(
  "$root/tb/olc_tb_pkg.sv"
  "$root/tb/olc_ring_pkg.sv"
  "$root/tb/olc_ref.sv"
  "$root/tb/olc_ring_bfm.sv"
  "$root/tb/olc_rdo_sink.sv"
  "$root/tb/olc_tb.sv"
)
for file in "${rtl[@]}" "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "run_bench: missing $file" >&2; exit 2; }
done

# Build, unless NO_BUILD is set and a build exists
mkdir -p "$build"
if [ -n "${NO_BUILD:-}" ] && [ -x "$build/obj/olc_tb" ]; then
  echo "run_bench: using the build in $build/obj"
else
  echo "run_bench: building olc_tb with Verilator (-j $jobs)"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$jobs" --top-module olc_tb -o olc_tb --Mdir "$build/obj" \
      --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
      -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -Wno-SPECIFYIGN -Wno-MODDUP -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/build.log" >&2
    echo "run_bench: build failed, see $build/build.log" >&2
    exit 1
  fi
  echo "run_bench: built in $(( $(date +%s) - start )) s"
fi

# Run each entry from the project's root, as signoff does, and report Verilator's CPU seconds.
failed=0
total=0
for run in "${runs[@]}"; do
  log=$build/run.$run.log
  ( cd "$root" && timeout 300 "$build/obj/olc_tb" ${plusargs[$run]} "+period_ns=$period" ) > "$log" 2>&1
  code=$?
  seconds=$(grep -o 'cpu [0-9.]* s' "$log" | tail -n 1 | awk '{print $2}')
  seconds=${seconds:-0}
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'run_bench: %-13s %s %6.2f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -m 1 '^FIGURE' "$log")"
  if [ $verdict = FAIL ]; then
    grep -m 3 -e "^ERROR" -e "%Error" "$log" | sed 's/^/    /'
    echo "    see $log"
  fi
done
printf 'run_bench: %d runs, %d failed, %.1f s of CPU in all\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
