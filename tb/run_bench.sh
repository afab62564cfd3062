#!/usr/bin/env bash
set -uo pipefail
command=$1
logs=$2
period=$3
shift 3
mkdir -p "$logs"
failed=0
total_start=$(date +%s%N)
for entry in "$@"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s%N)
  $command $entry +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

  # the simulator's own report follows the bench's last line
  last=$(grep -v -E '^- |^FIGURE ' "$log" | tail -n 1)
  printf '%-22s %6s s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/                         /'
  if [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ]; then failed=$((failed + 1)); fi
done
seconds=$(awk -v a="$total_start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
echo "total $seconds s, $failed of $# runs failed"
[ "$failed" -eq 0 ]
