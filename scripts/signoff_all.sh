#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
#
# Usage: scripts/signoff_all.sh [--partition]   (from the project's root, after the flow)
#
# With --partition it signs the partition off alone and keeps its log and exit
# status, so that make can run it while the top is still being built. Without
# it, it takes that result if this make run left one, else runs the partition
# first, then signs the top off while the own checks run.
#
# Each level runs with --record, which renews its row in runs/signoff.csv.
# A level passes on SIGNOFF PASS, and is open on SIGNOFF OPEN, where every miss
# stands in signoff/pending. An own check that fails is open only when
# signoff/pending has a row under its key; otherwise it fails the run.
set -uo pipefail

signoff=${SIGNOFF:-signoff}
make_command=${MAKE:-make}
build=${BUILD:-build}
pending=signoff/pending
log_dir=$build/signoff_all
mkdir -p "$log_dir"
summary=()
failed=0

# report one result and keep it for the summary
note() {
  echo "signoff_all: $1"
  summary+=("$1")
}

# Sign the partition off first: the top's LVS takes the partition as clean
# only from its finished sign-off (in run route-3, which ran both at once,
# it could not).
declare -A pids
if [ "${1:-}" = --partition ]; then
  rm -f "$log_dir/olc_chan.log" "$log_dir/olc_chan.status"
  echo "signoff_all: signoff run signoff/olc_chan.toml (log $log_dir/olc_chan.log)"
  "$signoff" run signoff/olc_chan.toml --record >"$log_dir/olc_chan.log" 2>&1
  echo $? >"$log_dir/olc_chan.status"
  tail -n 1 "$log_dir/olc_chan.log"
  exit 0
fi
if [ -s "$log_dir/olc_chan.status" ] && [ "${PARTITION_SIGNED_OFF:-0}" = 1 ]; then
  echo "signoff_all: the partition's sign-off of this run is in $log_dir/olc_chan.log"
  chan_status=$(cat "$log_dir/olc_chan.status")
else
  echo "signoff_all: signoff run signoff/olc_chan.toml (log $log_dir/olc_chan.log)"
  "$signoff" run signoff/olc_chan.toml --record >"$log_dir/olc_chan.log" 2>&1
  chan_status=$?
fi

# Check the top's feed points against its final straps, since its IR drop is
# taken at them. A changed grid rewrites the list and fails here.
if "$make_command" --no-print-directory power-feed >"$log_dir/power_feed.log" 2>&1; then
  note "PASS  power_feed"
else
  tail -n 20 "$log_dir/power_feed.log"
  note "FAIL  power_feed (log $log_dir/power_feed.log)"
  failed=1
fi

# Then sign the top off while the own checks run.
echo "signoff_all: signoff run signoff/olc_top.toml (log $log_dir/olc_top.log)"
"$signoff" run signoff/olc_top.toml --record >"$log_dir/olc_top.log" 2>&1 &
pids[olc_top]=$!

# the own checks that run while sign-off runs
own_checks=(
  "scan_shift:scan-shift"
  "four_state:four-state"
  "flat_timing:target-check-timing"
  "fill_timing:target-check-fill-timing"
  "audit:target-check-audit"
  "utilization:target-check-utilization"
  "spares:target-check-spares"
  "channels:target-check-channels"
  "hold_buffers:target-check-hold-buffers"
  "tm2_spacing:target-check-tm2-spacing"
  "antenna_strict:target-check-antenna-strict"
  "scan_load:target-check-scan-load"
  "clock_spread:target-check-clock-spread"
)
# run one own check; a miss must stand in the pending list
own_check() {
  local key=${1%%:*}
  local target=${1#*:}
  echo "signoff_all: make $target"
  if "$make_command" --no-print-directory "$target" >"$log_dir/$key.log" 2>&1; then
    note "PASS  $key"
  elif [ -f "$pending" ] && grep -qE "^$key[[:space:]]" "$pending"; then
    note "OPEN  $key (listed in $pending, log $log_dir/$key.log)"
  else
    tail -n 20 "$log_dir/$key.log"
    note "FAIL  $key (not listed in $pending, log $log_dir/$key.log)"
    failed=1
  fi
}
for entry in "${own_checks[@]}"; do
  own_check "$entry"
done

# then judge each level's verdict, the partition first
for level in olc_chan olc_top; do
  if [ "$level" = olc_chan ]; then
    status=$chan_status
  else
    wait "${pids[$level]}"
    status=$?
  fi
  cat "$log_dir/$level.log"
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log_dir/$level.log" | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS"*) note "PASS  $level: $verdict" ;;
    "SIGNOFF OPEN"*) note "OPEN  $level: $verdict (misses in $pending)" ;;
    *)
      note "FAIL  $level: ${verdict:-no verdict line} (exit $status)"
      failed=1
      ;;
  esac
done

# The IR split adds up the levels' drops from their sign-off reports, so it
# runs once both levels are done.
own_check "ir_split:target-check-ir-split"

echo "signoff_all: summary"
printf '  %s\n' "${summary[@]}"
exit $failed
