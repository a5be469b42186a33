#!/bin/sh
# usage: tools/long_frame.sh WORK_DIR pass|fail [PATCH]
set -u
work=$1
expect=$2
mutation=${3:-}
design=designs/mvr_2lane.json
source=build/eco/src
case "$expect" in
  pass|fail) ;;
  *) echo "expected outcome is pass or fail, not $expect"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/cases"

# sources
# the RTL is copied first, so that a rebuild of the patched copy during the run
# cannot reach it
cp -r "$source/rtl" "$work/rtl" || exit 1
if [ -n "$mutation" ]; then
  [ -f "$mutation" ] || { echo "no patch $mutation"; exit 1; }
  patch -p1 -F0 -s --no-backup-if-mismatch -d "$work" < "$mutation" || { echo "$mutation does not apply"; exit 1; }
fi
python3 tools/sim_files.py --design "$design" --rtl "$work/rtl" --out "$work/bench.f" || exit 1
echo tb/mvr_long_frame.sv >> "$work/bench.f"

# cases
# the golden run reads five cases by name, so the long frame takes the name of
# the first one, with its pair number
cases=$(cd "$work/cases" && pwd)
for name in golden_four_stripes golden_limits golden_large_errors golden_largest_sums; do
  cp "$source/tests/cases/${name}"_*.hex "$cases/" || exit 1
done
(cd "$source" && python3 model/mvr_model.py case --out "$cases" --name golden_two_stripes \
  --width 488 --height 1024 --pair 1 --gain 3 --shift 19) || exit 1

# run
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
log="$work/sim.log"
start=$(date +%s.%N)
${SIM:-poppy} sim -f "$work/bench.f" --top mvr_tb --seed 1 +test=golden "+cases=$cases" \
  "+period_ns=$period" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
failure=$(grep -m 1 'BENCH FAIL' "$log")

# verdict
if ! grep -q '^frame [0-9]*: 488 x 1024 ' "$log"; then
  printf 'FAIL long frame never started, %.1f s: %s\n' "$seconds" "$(grep -m 1 -i -E 'error|fail' "$log")"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    printf 'PASS 488 x 1024 frame, %s cycles, %.1f s\n' "$cycles" "$seconds"
    exit 0
  fi
  printf 'FAIL 488 x 1024 frame, %.1f s: %s\n' "$seconds" "${failure:-$(tail -n 1 "$log")}"
  exit 1
fi
if [ "$status" -ne 0 ] && [ -n "$failure" ]; then
  printf 'PASS %s fails the bench, %.1f s: %s\n' "$mutation" "$seconds" "$failure"
  exit 0
fi
printf 'FAIL %s passes the bench or never ran it, %.1f s: %s\n' "$mutation" "$seconds" "$(tail -n 1 "$log")"
exit 1
