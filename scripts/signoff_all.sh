#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
#
# Usage: scripts/signoff_all.sh            (from the project's root, after the flow)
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

# Run sign-off at both levels side by side, since each only reads what the
# flow built.
declare -A pids
for level in olc_chan olc_top; do
  echo "signoff_all: signoff run signoff/$level.toml (log $log_dir/$level.log)"
  "$signoff" run "signoff/$level.toml" --record >"$log_dir/$level.log" 2>&1 &
  pids[$level]=$!
done
# run each own check while sign-off runs; a miss must stand in the pending
# list
own_checks=(
  "scan_shift:scan-shift"
  "four_state:four-state"
  "flat_timing:target-check-timing"
  "audit:target-check-audit"
  "utilization:target-check-utilization"
  "channels:target-check-channels"
  "hold_buffers:target-check-hold-buffers"
  "tm2_spacing:target-check-tm2-spacing"
  "ir_split:target-check-ir-split"
)
for entry in "${own_checks[@]}"; do
  key=${entry%%:*}
  target=${entry#*:}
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
done

# then judge each level's verdict, the partition first
for level in olc_chan olc_top; do
  wait "${pids[$level]}"
  status=$?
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

echo "signoff_all: summary"
printf '  %s\n' "${summary[@]}"
exit $failed
