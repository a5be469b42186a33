run,commit,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes,threads
layout-0252,4ea052b,synth 02:02 (108829 cells),route,-0.146,,0.013,36284,0,,earlier flow; two SRAM leads missed; hold buffers 5934 (2.14%); drop 0.68/0.39% at 0.2 on every net,
grid-metal5,99ad8b1,synth 02:02 private copy,route,0.027,0.000,0.050,36979,0,2089213,Metal5 mid-row straps and column pairs; slacks after the tree (estimate); hold buffers 1.966%; drop 0.11/0.13%,
clock-scan-order,99ad8b1 + working tree,synth 02:02 private copy,route,0.083,0.000,0.052,25381,0,2064386,scan chains by leaf buffer and SRAM branches from tree nets on the grid-metal5 placement; slacks after the tree (estimate); hold buffers 0.929%,
first-final,99ad8b1 + working tree,synth 02:02 private copy,final,0.030,0.000,,,0,,whole flow with the clock and scan changes before the ties were shared; 13898 tie cells; flow report,
shared-ties,99ad8b1 + working tree,synth 02:02 private copy,final,-0.470,-19.200,,42204,0,2058404,ties shared by name pull read-path capture registers off their SRAM; flow report; overflow during repair,
ties-by-place,99ad8b1 + working tree,synth 02:02 private copy,final,0.150,0.000,,11857,0,2059451,ties shared by place after global placement; hold buffers 1.270%; branch tuning circled,
lead-tuning,99ad8b1 + working tree,synth 02:02 private copy,final,0.180,0.000,0.060,13696,0,2053364,branch tuning rewritten; hold buffers 1.199%; SRAM leads as read 0.362 to 0.535 ns (branch wires dropped),
tap-allowance,99ad8b1 + working tree,synth 02:02 private copy,final,-0.030,-0.060,,13711,0,2059850,tap allowance 0.25 ns let lane 2 branch too late; hold buffers 1.383%,
sram-lead,99ad8b1 + working tree,synth 02:02 private copy,final,0.120,0.000,,11335,0,2060269,lead aim shortened 0.13 ns; SRAM leads as read 0.336 to 0.514 ns (branch wires dropped); hold buffers 1.307%,
trunk-shortfall,87c1b2c..4185379,synth 02:02 private copy,final,0.150,0.000,0.062,13122,0,2062546,lead aim shortened by trunk length; SRAM leads as read 0.322 to 0.400 ns (branch wires dropped); hold buffers 1.420%,
net-names,87c1b2c..4185379 + net names,synth 02:02 private copy,final,0.150,0.000,,13122,0,2062546,same layout with branch nets renamed; SRAM leads 0.110 to 0.280 ns read correctly,
lead-flat,0dfbc8d less legal rounds,synth 02:02 private copy,final,0.210,0.000,,11056,0,2052769,no lead allowance; SRAM leads 0.287 to 0.374 ns; hold buffers 1.090%,
lead-legal,0dfbc8d less tap room,synth 02:02 private copy,final,0.140,0.000,,,0,,tuning rounds legalized; SRAM leads 0.290 to 0.424 ns with lane 3 lowest; hold buffers 1.133%,
tap-room,0dfbc8d,synth 02:02 private copy,final,0.256,0.000,0.045,11203,0,2058132,check_route: setup slow 0.256/0.365 and hold fast 0.045/0.045 (clk_core/clk_fabric); flow report WNS 0.26; SRAM leads 0.351 to 0.434 ns; hold buffers 1.094%; drop 0.18/0.18%,
final-0334,0dfbc8d,synth 03:34 private copy,final,0.005,0.000,-0.015,24450,0,2078014,netlist with the packer clock gates on scan_en; clk_fabric setup 0.005; hold margin 0.02 misses hold on clk_core by 0.011 slow and 0.015 fast; hold buffers 0.757%; SRAM leads 0.343 to 0.398 ns,
final-layout,0dfbc8d + hold margin 0.04,synth 03:34 private copy,final,0.157,0.000,0.016,24333,0,2080863,check_route: setup slow 0.326/0.157 and hold fast 0.016/0.083 (clk_core/clk_fabric); hold buffers 0.857%; SRAM leads 0.350 to 0.389 ns; drop 0.16/0.17%,
freeze-place,34fa9df,synth of 34fa9df (107136 cells),place,-1.090,-23.390,,,,1897264,placement report with ideal clocks before repair; worst south_ready to packer queue count; datapath in_vx to row_level -0.79,6
freeze,34fa9df,synth of 34fa9df (107136 cells),final,0.191,0.000,0.025,13747,0,2081783,sign-off slack (setup func slow; hold func fast); hold buffers 0.903%; SRAM leads 0.322 to 0.397 ns; drop 0.09/0.08%; utilization 61.67% start 64.41% final,6
whole-a9d317b,a9d317b,synth of a9d317b (107136 cells),final,0.258,0.000,0.029,,0,2081720,whole sign-off with record; electrical fails: 7 SCE slews 2.541 ns (limit 2.507) and 2 capacitances 322.3/303.9 fF (limit 300),8
el-base,dd867dc,synth of a9d317b (107136 cells),final,0.258,0.000,0.029,,0,,rebuilt to show the build repeats: electrical fails on the same 9 pins as whole-a9d317b to the last digit,8
el-tree,9508744,synth of a9d317b (107136 cells),final,0.074,,,,0,,"scan_en tree and margin repair after timing repair; electrical passes, worst 287.3 fF and 2.219 ns",8
el-eco,5b72d77 + RTL of a411022,synth of a411022 (107386 cells),final,0.279,,0.009,,0,2110552,"electrical ECO stage; electrical passes, worst 266.8 fF; SRAM lead of lane 2 0.277 to 0.290 ns fails its own check",8
el-lead,72fcf0b at 0.2 ps/um,synth of a411022 (107386 cells),final,0.294,,0.022,,0,2106112,trunk aim 0.2 ps per um; one SRAM lead at 0.500 ns fails its own check,8
el-lead2,72fcf0b,synth of a411022 (107386 cells),final,-0.537,,0.026,,0,,trunk aim 0.14 ps per um; SRAM leads 0.350 to 0.466 ns; setup misses at 3 ingest endpoints behind weak repair inverters,8
el-eco2,3933166,synth of a411022 (107386 cells),final,0.166,0.000,0.026,,0,,"ECO with setup sizing, one round; electrical worst 269.9 fF; hold buffers 1.153%; the closing layout, rebuilt byte-identical in a clean clone",8
whole-3933166,3933166,synth of a411022 (107386 cells),final,0.166,0.000,0.026,,0,2110209,make signoff in a clean clone with record; SIGNOFF FAIL on rtl only (27 registers of lanes 0 to 2 differ with registers paired); layout byte-identical to the working build; IR 0.102/0.105%; 165.7 mW,8
whole-3461423,3461423,synth of a411022 (107386 cells),final,0.166,0.000,0.026,,0,2110209,"same layout, the 27 registers listed under retimed; rtl then fails on 2703 registers; entry withdrawn; wrote runs/signoff.csv",8
whole-9865fd1,9865fd1,synth of 9865fd1 (107260 cells),final,0.314,0.000,0.019,,0,2095148,"make signoff in a clean clone with record; the RTL check proves every item and fails only on the stale pending row mvr:rtl; 28 passed; electrical worst 268.8 fF; hold buffers 0.999%; IR 0.077/0.072%; 165.6 mW; placed WNS -1.10 ns",8
whole-1732fff,1732fff,synth of 9865fd1 (107260 cells),final,0.314,0.000,0.019,,0,2095148,"make signoff in the same clone after the row was removed, with record; SIGNOFF PASS, 29 passed; figures equal to whole-9865fd1; wrote runs/signoff.csv",8
release-582dea4,582dea4,synth of 9865fd1 (107260 cells),final,0.314,0.000,0.019,,0,2095148,"signoff run --release on the build of whole-1732fff in the same clone; SIGNOFF PASS, 30 passed with record against the committed runs/signoff.csv",8
whole-0445953,0445953,synth of 9865fd1 (107260 cells); ECO copy 107191 cells,final,0.314,0.000,0.019,,0,2095148,"make signoff with record in a clean clone, both levels; released layout byte-identical to closure; SIGNOFF PASS mvr 29 passed; residual ECO 64 registers, 128 nets rerouted, 0 cells changed, own checks pass; SIGNOFF PASS mvr_residual 30 passed; 165.5 mW; IR 0.077/0.072%; wrote mvr_residual rows of runs/signoff.csv",8
release-mvr-killed,0445953,synth of 9865fd1 (107260 cells),final,,,,,,,"signoff run --release of mvr started beside the residual sign-off; killed by the memory limit after 20 minutes with every judged check passing; not counted",8
release-residual-0445953,0445953,ECO copy 107191 cells,final,0.314,0.000,0.019,,0,2095148,"signoff run --release of mvr_residual on the build of whole-0445953; SIGNOFF PASS, 31 passed with record and frozen; figures equal to whole-0445953",8
release-mvr-0445953,0445953,synth of 9865fd1 (107260 cells),final,0.314,0.000,0.019,,0,2095148,"signoff run --release of mvr on the same build, run alone; SIGNOFF PASS, 30 passed with record; figures equal to whole-0445953",8
whole-8ef1654,8ef1654,synth of 8ef1654 (mvr 107260; mvr_2lane 55701 cells),final,-0.062,-0.156,0.003,,0,1147521,"make signoff with record in a clean clone, three levels, 29 min 41 s; released layout and ECO layout byte-identical to closure and whole-0445953; SIGNOFF PASS mvr 28 passed; SIGNOFF PASS mvr_residual 29 passed; SIGNOFF OPEN mvr_2lane 26 passed, open slack (-0.062 ns) and electrical (6 BIST pins 2.4 ps over); slack figures are those of mvr_2lane",8
layout-a3e0f13,a3e0f13,synth of 8ef1654 (mvr_2lane 55701 cells),final,0.231,,0.043,,0,1139494,"make final-2lane in the working tree; placed WNS -0.158 ns; signoff run of mvr_2lane: 29 passed, record failed against the first pass's figures; power 89.1 mW, IR 0.161%",8
layout-ac7acfc,ac7acfc,synth of 8ef1654 (mvr_2lane 55701 cells),final,0.036,,0.030,,0,1137868,"make final-2lane from an empty work folder, same DEF at 4e7db41 (5dc40389...); placed WNS -1.44 ns; signoff run --only slack,electrical,grid,macros,ir: all pass, IR 0.105%; own checks pass; scan shift 16 chains",8
whole-4e7db41,4e7db41,synth of 4e7db41 (mvr 107260; mvr_2lane 55701 cells),final,,,,,,,"make signoff with record in a clean clone; released layout byte-identical to closure (DEF 7287abf2..., GDS c52e1188...); SIGNOFF PASS mvr 28 passed; SIGNOFF PASS mvr_residual 29 passed; stopped at the end of the working session in the two-lane level's build, before its sign-off; no verdict at mvr_2lane",8
signoff-ac7acfc,4e7db41,synth of 8ef1654 (mvr_2lane 55701 cells),final,0.036,,0.030,,0,1137868,"signoff run of mvr_2lane with record on layout-ac7acfc in the working tree, 17 min; SIGNOFF PASS mvr_2lane 29 passed; power 88.6 mW; wrote runs/signoff.csv",8
whole-014ea15,014ea15,synth of 8ef1654 (mvr 107260; mvr_2lane 55701 cells),final,0.036,0.000,0.030,,0,1137868,"make signoff with record in a clean clone with an empty build folder, three levels, 106 min (CI ran beside it for the first 30); all three layouts byte-identical to the closing ones (mvr DEF 7287abf2..., ECO DEF 4b68c7a8..., mvr_2lane DEF 5dc40389... GDS 2dcaa271...); SIGNOFF PASS mvr 28 passed; SIGNOFF PASS mvr_residual 29 passed; SIGNOFF PASS mvr_2lane 28 passed; every own check passes at all three levels; runs/signoff.csv rewritten unchanged; slack figures are those of mvr_2lane",8
release-mvr-014ea15,014ea15,synth of 9865fd1 (107260 cells),final,0.314,0.000,0.019,,0,2095148,"signoff run --release of mvr on the build of whole-014ea15, 23 min, hand-off views built beside it; SIGNOFF PASS, 29 passed with record; lock not applicable in the clone; figures equal to whole-014ea15",8
release-residual-014ea15,014ea15,ECO copy 107191 cells,final,0.314,0.000,0.019,,0,2095148,"signoff run --release of mvr_residual on the same build, run alone, 26 min; SIGNOFF PASS, 30 passed with record and frozen; lock not applicable in the clone; figures equal to whole-014ea15",8
release-2lane-014ea15,014ea15,synth of 8ef1654 (mvr_2lane 55701 cells),final,0.036,0.000,0.030,,0,1137868,"signoff run --release of mvr_2lane on the same build, run alone, 14 min; SIGNOFF PASS, 29 passed with record; lock not applicable in the clone; figures equal to whole-014ea15",8
lp-first,6095fbc,synth of 6095fbc (mvr_lp 107206 cells),final,,,,,0,,"first layout of the low-power part, no new clock gate, 1% spare gates, on mvr's outline and pins; flow setup +0.419 ns, hold +0.049 ns (flow's own extraction); hold buffers 0.848%; sign-off power only: 167.74 mW",8
lp-gated,b585a9c,synth of b585a9c (mvr_lp 104444 cells),final,-0.190,,0.027,,0,,"82 clock gates behind LOW_POWER; sign-off power 135.02 mW; sign-off slack: setup misses by 0.190 ns from the Booth digits to the tree's partial sums (4 endpoints), the digits' gate late",8
lp-digits,d794156,synth of d794156,final,-0.065,,0.001,,0,,"Booth digits clocked every cycle again; sign-off power 136.88 mW; setup misses by 0.065 ns from the ingest's settle counter to lane_retired[9]",8
lp-eco,d794156,synth of d794156,final,0.253,0.000,0.000,,0,2116900,"same layout with the routed ECO's 0.3 ns setup margin over two rounds (64 cells resized); whole sign-off command in the working tree: 28 passed, rtl error (arrays read as memories) and record (no row yet); power 136.86 mW, IR 0.093%",8
lp-groups,93ee0cb,synth of d794156,final,,,,,0,,"each clock gate's flops in a row on the scan chains; hold buffers 3330 against 3898 on the same netlist; routed ECO leaves no setup endpoint; not signed off",8
lp-port,86a654e,synth of c58a514 (mvr_lp 104617 cells),final,0.144,0.000,0.048,,0,2105288,"frozen RTL with the ECO's port buffer on rst_core_n; sign-off lock, design, parasitics, slack, clocks, electrical, power and IR pass (goals unjudged without bench and layout groups): 137.15 mW, IR 0.062%; own checks pass: hold buffers 0.914%, SRAM leads 0.354 to 0.445 ns, pins equal to mvr's, 16 chains shifted, equivalence proved, no off-list cell",8
ci-4f10769,4f10769,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME beside whole-86a654e: 14 of 14 steps passed in 29 min 48 s",8
whole-86a654e,86a654e,synth of c58a514 and of release 1.3's RTL,final,,,,,,,"make signoff with record in a clean clone with an empty build folder, four levels, stopped after 95 min when the disk filled during the two-lane sign-off (CI and earlier builds beside it): SIGNOFF PASS mvr 28 passed and SIGNOFF PASS mvr_residual 29 passed with every own check passing; mvr_2lane's sign-off and the low-power level did not run; its run table was not used",8
so-lp-port,86a654e,synth of c58a514 (mvr_lp 104617 cells),final,0.144,0.000,0.048,,0,2105290,"signoff run signoff/mvr_lp.toml --record in the working tree on lp-port, 25 min: SIGNOFF PASS mvr_lp 29 passed; power 137.15 mW, 127.53 Mvectors/s; wrote mvr_lp's rows of runs/signoff.csv",8
ci-dea687c,dea687c,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME beside whole-e424f44: 14 of 14 steps passed in 51 min 45 s (the background lanes took 47 min, slowed by the whole run's builds and sign-off beside them)",8
whole-e424f44,e424f44,synth of c58a514 and of release 1.3's RTL (mvr_lp 104602 cells),final,0.144,0.000,0.048,,0,2105290,"make signoff with record in a clean clone with an empty build folder, four levels, 4 h 57 min (CI beside for 53 min, a release run beside for 48 min); all four layouts byte-identical to the signed-off ones (mvr DEF 7287abf2..., ECO DEF 4b68c7a8..., mvr_2lane DEF 5dc40389..., mvr_lp DEF 4cfb0834... GDS e1db2ff5...); SIGNOFF PASS mvr 28 passed; SIGNOFF PASS mvr_residual 29 passed; SIGNOFF PASS mvr_2lane 28 passed; SIGNOFF PASS mvr_lp 28 passed; every own check passes at all four levels; runs/signoff.csv rewritten unchanged; slack figures are those of mvr_lp",8
release-mvr-e424f44,e424f44,synth of 9865fd1 (107260 cells),final,,,,,,,"signoff run --release of mvr on the build of whole-e424f44, started beside the whole run's low-power build and sign-off; killed by the machine's memory limit after 48 min with 25 checks passed and drc, lvs and record unfinished; no verdict, not counted",8
release-lp-e424f44,e424f44,synth of c58a514 (mvr_lp 104602 cells),final,,,,,,,"signoff run --release of mvr_lp on the build of whole-e424f44, alone; stopped unfinished after 49 min with 25 checks passed and none failed (lvs, drc and record not finished); no verdict",8
lane-rate-4644690,4644690,,,,,,,,,"make lane-rate on the RTL of 4644690 (two full-width frames of 14 and 44 lines, both north streams always valid, south always ready): 1932.00 cycles per line at mvr, at mvr_2lane in both passes and at mvr_lp; failed as it should",
bench-cee6447,cee6447,,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants in the working tree at mvr (128.31 Mvectors/s), mvr_2lane (64.15) and mvr_lp: all pass; make lane-rate 1920.00 cycles per line at every level; 13 lockstep runs pass, their mutants and faults fail; the long frame passes and its mutant fails",
so-mvr-cee6447,cee6447,synth of cee6447 (mvr 108904 cells),final,0.283,0.000,0.045,,0,2132400,"first layout of the mended RTL in the working tree; placed WNS +0.022 ns; signoff run --record: SIGNOFF PASS mvr 29 passed, 167.45 mW; superseded when its residual ECO failed",8
residual-cee6447,cee6447,ECO copy of cee6447,final,-1.017,,,,0,,"residual ECO on the layout of so-mvr-cee6447: no copy of lane 3's sum[15] and sum[16] within 1.75 mm of residual bits 13 and 14; own route check setup -1.017 ns; not signed off",8
layout-2lane-cee6447,cee6447,synth of cee6447 (mvr_2lane 56467 cells),route,,,,,,,"make final-2lane stopped in the routed ECO: one output port buffer at 0.304 pF against 0.3 after its single round (ECO extraction scaled 1.25)",8
lp-cee6447,cee6447,synth of cee6447 (mvr_lp 106135 cells),final,0.199,,0.028,,0,,"first low-power layout of the mended RTL; placed WNS -0.751 ns; signoff run --only parasitics,slack: pass; own check: the line store's first SRAM clock lead 0.300 ns, failed (leads 0.300 to 0.400 ns)",8
so-2lane-64d0f40,64d0f40,synth of cee6447 (mvr_2lane 56467 cells),final,0.217,0.000,0.033,,0,1157689,"routed ECO in two rounds; placed WNS +0.05 ns; own checks pass (hold buffers 0.905%, SRAM leads 0.376 to 0.423 ns, 16 chains shifted); signoff run --record in the working tree: SIGNOFF PASS mvr_2lane 29 passed, 64.15 Mvectors/s, 90.85 mW, IR 0.116%",8
so-mvr-35eb90c,35eb90c,synth of cee6447 (mvr 108904 cells),final,0.335,0.000,0.011,,0,2135605,"residual registers beside their new source bit (61 moved); placed WNS +0.028 ns; own checks pass (hold buffers 0.968%, SRAM leads 0.372 to 0.498 ns, 16 chains shifted, equivalence proved); signoff run --record in the working tree: SIGNOFF PASS mvr 29 passed, 128.31 Mvectors/s, 168.89 mW, IR 0.075%",8
so-lp-35eb90c,35eb90c,synth of cee6447 (mvr_lp 106135 cells),final,0.467,0.000,0.029,,0,2142903,"SRAM clock branches aimed 0.45 ns ahead, residual registers beside their source bit (62 moved); placed WNS -0.768 ns; own checks pass (hold buffers 1.067%, SRAM leads 0.385 to 0.463 ns, pins equal to mvr's, 16 chains shifted, equivalence proved); signoff run --record in the working tree: SIGNOFF PASS mvr_lp 29 passed, 140.74 mW, 128.31 Mvectors/s, IR 0.092%",8
ci-35eb90c,35eb90c,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, beside the working tree's sign-off runs: 14 of 14 steps passed in 39 min 33 s",8
so-res-35eb90c,35eb90c,ECO copy of cee6447 (108831 cells),final,0.335,0.000,0.011,,0,2135605,"residual ECO on the layout of so-mvr-35eb90c: 64 registers, the longest new wire 233 um, no cell changed; own checks pass (route checks, off-list cells, three equivalence proofs, scan shift, four-state reset); signoff run --record in the working tree: SIGNOFF PASS mvr_residual 30 passed, frozen included, 168.84 mW",8
release-2lane-35eb90c,64d0f40,synth of cee6447 (mvr_2lane 56467 cells),final,0.217,0.000,0.033,,0,1157689,"signoff run --release in the working tree on the build of so-2lane-64d0f40, beside the first mvr release run; SIGNOFF PASS mvr_2lane 30 passed with record",8
release-mvr-killed-35eb90c,35eb90c,synth of cee6447 (mvr 108904 cells),final,,,,,,,"signoff run --release of mvr in the working tree beside the two-lane and then the low-power release runs; killed by the machine's memory limit after 26 min in DRC and LVS, every judged check passing; no verdict, not counted",8
release-lp-35eb90c,35eb90c,synth of cee6447 (mvr_lp 106135 cells),final,0.467,0.000,0.029,,0,2142903,"signoff run --release in the working tree on the build of so-lp-35eb90c; SIGNOFF PASS mvr_lp 30 passed with record",8
release-mvr-35eb90c,35eb90c,synth of cee6447 (mvr 108904 cells),final,0.335,0.000,0.011,,0,2135605,"signoff run --release in the working tree on the build of so-mvr-35eb90c, run alone, 29 min; SIGNOFF PASS mvr 30 passed with record",8
release-res-35eb90c,35eb90c,ECO copy of cee6447 (108831 cells),final,0.335,0.000,0.011,,0,2135605,"signoff run --release in the working tree on the build of so-res-35eb90c, run alone, 35 min; SIGNOFF PASS mvr_residual 31 passed with record and frozen",8
whole-1f376a2,1f376a2,synth of 1f376a2 (mvr 108904; ECO copy 108831; mvr_2lane 56467; mvr_lp 106135 cells),final,0.335,0.000,0.011,,0,2135605,"make signoff SIGNOFF_ARGS=--record in a clean clone with an empty build folder and an empty HOME, alone, 2 h 23 min; every layout byte-identical to the working tree's of 35eb90c (2lane 64d0f40); every own check passed at every level; SIGNOFF PASS mvr 28, mvr_residual 29, mvr_2lane 28 (+0.217/+0.033 ns, 90.85 mW), mvr_lp 28 (+0.467/+0.029 ns, 140.74 mW); runs/signoff.csv rewritten unchanged; figures in the row are mvr's",8
ci-209b033,209b033,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, alone: 14 of 14 steps passed in about 25 min",8
