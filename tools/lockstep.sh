#!/bin/sh
# usage: tools/lockstep.sh WORK_DIR SOURCE_DIR RUNS_FILE
# Runs the lockstep bench in Poppy on the released function (mvr at
# LOW_POWER=0) and mvr_lp, both elaborated from SOURCE_DIR/rtl, one run for
# each line of plusargs in RUNS_FILE. Tests named in LOCKSTEP_OWN_TESTS run on
# mvr_lockstep_tb, the rest on the locked bench mvr_tb with mvr_lockstep as
# its design. A run passes when Poppy exits 0 and its log holds BENCH PASS,
# LOCKSTEP PASS, no LOCKSTEP FAIL, and a clean summary of the tree hold
# check of every lane datapath.
#
# The locked bench checks its two-lane runs against two-lane expectations.
# At four lanes their stimulus still runs to the end, but those expectations
# fail, so for tests in LOCKSTEP_TWO_LANE_TESTS a BENCH FAIL is accepted when
# the run reached its summary and every ERROR line is one of them.
set -u
work=${1:?work folder}
source=${2:?source folder}
runs=${3:?runs file}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

[ -d "$source/rtl" ] || { echo "no RTL in $source"; exit 1; }
[ -f "$runs" ] || { echo "no runs file $runs"; exit 1; }
for file in mvr_tb_pkg.sv mvr_source.sv mvr_scoreboard.sv mvr_pass_check.sv mvr_tb.sv; do
  [ -f "$source/tb/$file" ] || { echo "no bench file $source/tb/$file"; exit 1; }
done

# packages ahead of the modules that import them
{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "--timescale"
  echo "1ns/1ps"
  echo "+define+MVR_TOP=mvr_lockstep"
  echo "+define+MVR_LANES=4"
  LC_ALL=C ls "$source"/rtl/*_pkg.sv
  LC_ALL=C ls "$source"/rtl/*.sv | grep -v '_pkg\.sv$'
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for file in mvr_tb_pkg.sv mvr_source.sv mvr_scoreboard.sv mvr_pass_check.sv mvr_tb.sv; do
    echo "$source/tb/$file"
  done
  echo "tb/mvr_lockstep.sv"
  echo "tb/mvr_lockstep_tb.sv"
  echo "tb/mvr_tree_hold_check.sv"
} > "$work/bench.f"

period=7.692
failed=0
count=0
two_lane_errors='copy started after the reset (in pass 0|between the copies)|frames started .*, expected|beats of frame [0-9]+ stripe [0-9]+: [0-9]+, expected'

while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  count=$((count + 1))
  test=$(echo "$plusargs" | sed -n 's/^.*+test=\([^ ]*\).*$/\1/p')
  top=mvr_tb
  case " ${LOCKSTEP_OWN_TESTS:-} " in *" $test "*) top=mvr_lockstep_tb ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +cases=[^ ]*//; s/ +/,/g; s/[/]/_/g')
  log="$work/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  ${SIM:-poppy} sim -f "$work/bench.f" --top "$top" --seed 1 $plusargs "+period_ns=$period" < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  bench=no
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    bench=yes
  elif case " ${LOCKSTEP_TWO_LANE_TESTS:-} " in *" $test "*) true ;; *) false ;; esac \
      && grep -q "^BENCH FAIL $test: [0-9]* errors$" "$log" && grep -q '^frames started' "$log" \
      && ! grep '^ERROR' "$log" | grep -v -q -E "$two_lane_errors"; then
    bench="two-lane expectations only"
  fi
  if [ "$bench" != no ] && grep -q '^LOCKSTEP PASS' "$log" && ! grep -q '^LOCKSTEP FAIL' "$log" \
      && grep -q '^TREE HOLD .* 0 failed$' "$log" && ! grep -q 'TREE HOLD FAIL' "$log"; then
    detail=$(grep -m 1 '^LOCKSTEP PASS' "$log" | sed 's/^[^:]*: //')
    [ "$bench" = yes ] || detail="$detail (bench: $bench)"
    printf 'PASS %-24s %7.1f s  %s\n' "$name" "$seconds" "$detail"
  else
    reason=$(grep -m 1 '^LOCKSTEP FAIL' "$log" || grep -m 1 -E 'ERROR|FAIL|error' "$log")
    grep -q '^TREE HOLD ' "$log" || reason="${reason:-no tree hold check bound}"
    printf 'FAIL %-24s %7.1f s  %s\n' "$name" "$seconds" "${reason:-exit $status, see $log}"
    failed=$((failed + 1))
  fi
done < "$runs"

if [ "$count" -eq 0 ]; then
  echo "no lockstep runs in $runs"
  exit 1
fi
echo "$((count - failed)) of $count lockstep runs passed"
[ "$failed" -eq 0 ]
