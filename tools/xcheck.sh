#!/bin/sh
# usage: tools/xcheck.sh [WORK_DIR] [RTL_DIR]
# Runs the four-state reset check in Poppy from unknown state. It passes when
# Poppy exits 0 and the last line of the log is XCHECK PASS. RTL_DIR, if
# given, replaces the folder of the RTL files listed in design.json.
set -u
work=${1:-build/tb/xcheck}
rtl=${2:-}
design=${DESIGN_JSON:-design.json}
mkdir -p "$work"

top=${XCHECK_TOP:-}
python3 tools/sim_files.py --design "$design" ${rtl:+--rtl "$rtl"} ${top:+--define MVR_TOP=$top} \
  --bench tb/mvr_xcheck_tb.sv \
  --out "$work/xcheck.f" || exit 1
${SIM:-poppy} sim -f "$work/xcheck.f" --top mvr_xcheck_tb --seed 1 > "$work/xcheck.log" 2>&1
status=$?
grep -E 'ERROR|XCHECK' "$work/xcheck.log"
[ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/xcheck.log")" = "XCHECK PASS" ]
