#!/bin/sh
# usage: tools/bench_sim.sh [WORK_DIR]
# Runs every testbench run listed in design.json in Poppy, in four states,
# from the repository root. A run passes when Poppy exits 0 and the last line
# of its log is BENCH PASS. BENCH_CHECKS names bench files that bind checks
# into the design; they are compiled after the bench.
set -u
work=${1:-build/tb/sim}
design=${DESIGN_JSON:-design.json}
mkdir -p "$work"

python3 tools/sim_files.py --design "$design" --out "$work/bench.f" || exit 1
for check in ${BENCH_CHECKS:-}; do
  [ -f "$check" ] || { echo "no bench check $check"; exit 1; }
  echo "$check" >> "$work/bench.f"
done
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$design" > "$work/runs.txt" || exit 1

failed=0
count=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  count=$((count + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[/]/_/g')
  log="$work/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  ${SIM:-poppy} sim -f "$work/bench.f" --top "$top" --seed 1 $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'PASS %-28s %6.1f s\n' "$name" "$seconds"
  else
    printf 'FAIL %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'ERROR|FAIL|error' "$log")"
    failed=$((failed + 1))
  fi
done < "$work/runs.txt"

if [ "$count" -eq 0 ]; then
  echo "no bench runs in $design"
  exit 1
fi
echo "$((count - failed)) of $count runs passed"
[ "$failed" -eq 0 ]
