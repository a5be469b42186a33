#!/bin/sh
# usage: tools/lane_rate.sh LEVEL WORK_DIR [RTL_DIR]
# LEVEL is mvr, mvr_2lane or mvr_lp. RTL_DIR holds another copy of the level's
# RTL files, found by name. LANE_RATE_ARGS adds plusargs (+lines=N
# +more_lines=N), and LANE_RATE_THREADS caps Poppy's threads (2 unless set).
set -u
level=${1:?level}
work=${2:?work folder}
rtl=${3:-}
case "$level" in
  mvr) design=design.json ;;
  mvr_2lane) design=designs/mvr_2lane.json ;;
  mvr_lp) design=designs/mvr_lp.json ;;
  *) echo "FAIL unknown level $level"; exit 1 ;;
esac
bench=tb/mvr_lane_rate_tb.sv
[ -f "$bench" ] || { echo "FAIL $level: no bench $bench"; exit 1; }
rm -rf "$work"
mkdir -p "$work/rtl"

# sources
# the RTL is copied first, so that a rebuild of the patched copy during the run
# cannot reach it
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
for file in $files; do
  [ -n "$rtl" ] && file="$rtl/$(basename "$file")"
  cp "$file" "$work/rtl/" || { echo "FAIL $level: no RTL file $file"; exit 1; }
done
defines=$(python3 -c 'import json,sys
defines = json.load(open(sys.argv[1]))["bench"].get("defines") or {}
print(" ".join(f"--define {name}={value}" for name, value in defines.items()))' "$design") || exit 1
# shellcheck disable=SC2086
python3 tools/sim_files.py --design "$design" --rtl "$work/rtl" --bench "$bench" $defines \
  --out "$work/bench.f" || exit 1

# run
log="$work/sim.log"
threads=${LANE_RATE_THREADS:-2}
start=$(date +%s.%N)
# shellcheck disable=SC2086
${SIM:-poppy} sim -f "$work/bench.f" --top mvr_lane_rate_tb --seed 1 --threads "$threads" \
  --build-threads "$threads" ${LANE_RATE_ARGS:-} < /dev/null > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# verdict
grep '^FIGURE' "$log" | sed "s/^/$level /"
figure=$(grep '^FIGURE cycles_per_line' "$log" | awk '{print $NF}' | sort -n | tail -n 1)
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
  printf 'PASS %-10s %s cycles per line, %.1f s\n' "$level" "$figure" "$seconds"
  exit 0
fi
reason=$(grep -m 1 -E '^ERROR|BENCH FAIL|[Ee]rror' "$log")
printf 'FAIL %-10s %s cycles per line, %.1f s: %s\n' "$level" "${figure:-no}" "$seconds" \
  "${reason:-exit $status, see $log}"
exit 1
