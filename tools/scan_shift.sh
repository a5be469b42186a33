#!/bin/sh
# usage: tools/scan_shift.sh [WORK_DIR]
# Shifts a pattern through every scan chain of the routed netlist in Poppy, with
# the kit's cell and SRAM models. The netlist is SCAN_NETLIST, else the flow's
# final netlist, else one that laypnr writes from the routed database. The
# chain lengths come from SCAN_CHAINS, else from the flow's stitching record
# beside the netlist or in build/flow. The check
# passes when Poppy exits 0 and its log has SCAN PASS and no error. Poppy may
# print a summary of its warnings after the bench's last line.
set -u
work=${1:-build/tb2/scan}
results=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/mvr/base}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

netlist=${SCAN_NETLIST:-}
if [ -z "$netlist" ]; then
  for candidate in build/flow/final/mvr.v "$results/6_final.v"; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi
if [ -z "$netlist" ]; then
  if [ ! -f "$results/5_route.odb" ]; then
    echo "no final netlist and no routed database in $results"
    exit 1
  fi
  netlist=$work/mvr_routed.v
  printf 'read_db %s\nwrite_verilog %s\n' "$results/5_route.odb" "$netlist" > "$work/write_netlist.tcl"
  ${PNR_EXE:-laypnr} -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
    tail -n 5 "$work/write_netlist.log"
    exit 1
  }
fi
# the stitching record that the flow copied beside the netlist, else its own
chains=${SCAN_CHAINS:-}
if [ -z "$chains" ]; then
  chains=$(dirname "$netlist")/chains.txt
  [ -f "$chains" ] || chains=build/flow/chains.txt
fi
[ -f "$netlist" ] && [ -f "$chains" ] || { echo "missing $netlist or $chains"; exit 1; }
echo "netlist $netlist, chains $chains"

python3 tests/scan/scan_chains.py --chains "$chains" --netlist "$netlist" \
  --out "$work/mvr_scan_chains.svh" || exit 1
cat > "$work/scan.f" <<LIST
+define+FUNCTIONAL
+define+MVR_TOP=${SCAN_TOP:-mvr}
-nospecify
--timescale 1ns/1ps
+incdir+$work
$netlist
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/scan/mvr_scan_tb.sv
LIST

${SIM:-poppy} sim -f "$work/scan.f" --top mvr_scan_tb --seed 1 --threads ${SCAN_THREADS:-4} \
  > "$work/scan.log" 2>&1
status=$?
grep -E '^(chain|ERROR|[0-9]+ chains)' "$work/scan.log" | head -n 40
[ "$status" -eq 0 ] && grep -qx 'SCAN PASS' "$work/scan.log" && ! grep -q 'ERROR' "$work/scan.log"
