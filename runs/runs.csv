run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synthesis_walks16,synthesis,,,,,,34751,synthesis_walks16.rst
place_walks16,detailed placement,-1121.2,-3317219.2,-10.7,gpl 0.193,,38930,place_walks16.rst
synthesis_walks8,synthesis,,,,,,30508,place_walks8.rst
place_walks8,detailed placement,-1064.0,-3004845.5,-10.8,gpl 0.194 grt 2,,33820,place_walks8.rst
place_b1a31e5,detailed placement,-110.8,-19333.2,-11.0,gpl 0.194,,33824,place_b1a31e5.rst
place_03e9b79,detailed placement,-25.0,-1137.9,-10.7,gpl 0.193,,33551,place_03e9b79.rst
cts_03e9b79,clock tree,10.1,0.0,-101.6,,,20928,cts_first_pass.rst
route_03e9b79,detailed route (killed: out of memory),,,,0,,20928,route_first_pass.rst
cts_38ef3a4,clock tree,9.6,0.0,14.7,,,19989,cts_second_pass.rst
route_38ef3a4,detailed route (stopped at 70% of iteration 0),,,,0,,19989,cts_second_pass.rst
route_2a3c8db,detailed route (25 iterations; 14 threads; 5.5 h),,,,0,0,,route_second_pass.rst
cts_47c7928,clock tree (rebuild; logged figures as cts_38ef3a4; slack not rerun),,,,,,,rebuild_47c7928.rst
grt_47c7928,global route (rebuild),,,,0,,,rebuild_47c7928.rst
cts_70c8659,clock tree (OpenROAD 26Q2 rebuild),11.3,0.0,-15.8,,,19997,route_third_pass.rst
grt_8d9c139,global route (M2 0.65 M3 0.50; global-route parasitics),-939.1,-573111.3,-243.1,0,,,route_third_pass.rst
grt_base_70c8659,global route (M2 0.30 M3 0.25; global-route parasitics),-264.7,-63962.6,-158.0,0,,,route_third_pass.rst
route_8d9c139,detailed route (64 iterations; 14 threads; 2.5 h),-1188.9,-999219.5,-269.8,0,3,,route_third_pass.rst
signoff_e79ba04,whole sign-off run (first; unrepaired routed database),-1188.9,-968400.0,-269.8,0,42889 in 139 of 693 windows,,route_third_pass.rst
signoff_3e353f2,whole sign-off run to its verdict (FAIL; database of commit e79ba04),-1188.9,-968400.0,-269.8,0,42889 DRC markers in 139 of 693 windows and 71315 router-rule violations,19997,signoff_e79ba04.rst
synth_7256e85,synthesis (register arrays mapped word by word),,,,,,30925,route_fourth_pass.rst
cts_3a65472,clock tree (third tree; gates copied; SLVT),10.0,0.0,15.0,,,,route_fourth_pass.rst
grt_e1_70c8659,global route trial (M2 0.30 M3 0.25; by resistance; global-route parasitics; no repair),-16.6,-130.2,-70.1,0,,,route_fourth_pass.rst
grt_e3_70c8659,global route trial (M2 0.50 M3 0.40; by resistance; global-route parasitics; no repair),-67.3,-2019.3,-75.6,0,,,route_fourth_pass.rst
grt_f4e9d3f,global route with repair (global-route parasitics),10.0,0.0,15.0,0,,,route_fourth_pass.rst
route_f4e9d3f,detailed route (64 iterations; 14 threads; 2.0 h; extracted; no ECO repair),-122.9,-10900.3,2.3,0,12,,route_fourth_pass.rst
layout_f4e9d3f,layout checks only (ECO_REPAIR=0; database written before extraction),,,,0,5 DRC markers in 139 of 693 windows and 12 router-rule violations,,eco_second_pass.rst
eco_2155dca,ECO stage (1285 threshold swaps; timed in its own session with the extracted SPEF),10.6,0.0,,,,,eco_second_pass.rst
final_2155dca,final database (own checks; the whole sign-off run was lost with the machine),,,,,,,eco_second_pass.rst
synth_64698e4,synthesis (release build),,,,,,30925,release_64698e4.rst
cts_64698e4,clock tree (third tree; trunk at double spacing; release build),10.1,0.0,15.0,,,,release_64698e4.rst
grt_64698e4,global route with repair (release build; global-route parasitics),10.4,0.0,15.0,0,,,release_64698e4.rst
tree4_36970f8,clock tree (fourth tree; first trial),10.7,0.0,15.0,,,,tree4_trials.rst
grt_tree4_36970f8,global route with repair (fourth tree; global-route parasitics),10.2,0.0,15.0,0,,,tree4_trials.rst
tree4_348da4b,clock tree (fourth tree; second trial),10.1,0.0,15.0,,,,tree4_trials.rst
route_64698e4,detailed route (9 passes; 12 threads; 2 h 42 min; peak 43.8 GiB),,,,0,0,,release_64698e4.rst
eco_64698e4,ECO stage (927 threshold swaps; extracted before them -97.2 ps; timed in its own session with the extracted SPEF),10.3,0.0,0.0,,,,release_64698e4.rst
final_64698e4,final database (own checks; clock FAIL 472.1 ps and 144.1 ps at SS; the whole sign-off run not reached),,,,,,34423,release_64698e4.rst
tree4_e7b72fe,clock tree (fourth tree; third trial; taps limited by load),10.2,0.0,15.0,,,,tree4_trials.rst
grt_tree4_e7b72fe,global route with repair (fourth tree; third trial; global-route parasitics),10.1,0.0,15.0,0,,,tree4_trials.rst
signoff_64698e4,whole sign-off run on the release build's final database (SIGNOFF FAIL; 22 passed; clocks and electrical open; slack routing drc rtl fail only on stale pending rows),10.3,0.0,2.4,,0,,signoff_64698e4.rst
route_tree4_e7b72fe,detailed route (fourth tree; third trial; 14 threads; stopped in its second iteration; 86460 violations after the first; peak 44532 MB),,,,,,,tree4_trials.rst
eco_slew_64698e4,ECO stage with the slew step on the release build's route (175 slew swaps; 876 setup swaps),10.4,0.0,0.0,,,,eco_slew_64698e4.rst
signoff_eco_slew_64698e4,sign-off electrical and slack on its final database (--only; slew 266 pins at SS; slack pass),,,,,,,eco_slew_64698e4.rst
grt_tree4_2e2994b,global route with repair (fourth tree; slew margin 25%; 1751 slew buffers; global-route parasitics; clk_core 370.4 ps at SS),10.9,0.0,15.0,0,,,route_tree4_2e2994b.rst
grt_clkm6_2e2994b,global route with clock nets on M6 and M7 alone (fourth tree; failed with overflow 466; GRT-0116),,,,466,,,route_tree4_2e2994b.rst
route_tree4_2e2994b,detailed route (fourth tree; slew margin; 14 threads; not converged in the session; 1325 violations after the 11th iteration in two way-state windows of density 0.70; peak 47571 MB),,,,,1325,,route_tree4_2e2994b.rst
cts_spread_2e2994b,tree stage with the leaf drivers placed again by incremental global placement (trial; stopped in the hold repair at -42.2 ps after about 5500 buffers),,,-42.2,,,,route_tree4_2e2994b.rst
cts_rooms_5d65ff7,clock tree (fourth tree; leaf drivers moved to bins of at most 55% fill; densest way-state windows 0.58 against 0.69),11.6,0.0,15.0,,,,route_rooms_5d65ff7.rst
grt_rooms_5d65ff7,global route with repair (fourth tree with leaf drivers moved; 1601 slew buffers; global-route parasitics; clk_core 366.2 ps at SS),10.4,0.0,15.0,0,,,route_rooms_5d65ff7.rst
route_rooms_5d65ff7,detailed route (fourth tree with leaf drivers moved; 14 threads; 0 violations after 16 iterations in 1 h 54 min; peak 47802 MB),,,,,0,,route_rooms_5d65ff7.rst
eco_rooms_7ac5f32,ECO stage (failed: DRT-1231 on u_plru.tree_bits[229][4]/SE in its detailed route),,,,,,,route_rooms_5d65ff7.rst
eco_rooms_e78ba1b,ECO stage with extracted parasitics (1132 SLVT swaps; 11 slew drivers; 2 hold buffers; DRT-1231 caught and the instance's nets routed again; 6 spacing markers left on clk_fab nets),10.2,0.0,0.0,,6,,route_rooms_5d65ff7.rst
final_rooms_e78ba1b,final database (clk_core 366.6 ps and 74.5 ps at SS; hold buffers 2.89%; SLVT 10.18%; 119658 cells),,,,,,35156,route_rooms_5d65ff7.rst
signoff_rooms_e78ba1b,sign-off slack electrical and clocks on its final database (--only; slack pass; slew 2 pins at SS; clock slew 85.1 ps at TT on 98 pins),10.2,0.0,0.7,,,,route_rooms_5d65ff7.rst
signoff_whole_e78ba1b,whole sign-off on the final database of the build of commit e78ba1b (SIGNOFF FAIL: 24 passed; routing fails only on its pending row; record on cell area and power; clocks 98 pins at TT; electrical 2 pins; gatesim 0.9038 and 5/6 cycles; IR 1.02%/1.95%),10.2,0.0,0.7,,0,20389,signoff_e78ba1b.rst
eco_fix_ec65e9c,second ECO step first run on the ECO database of the build of commit e78ba1b (15 clock nets split; 12 data drivers resized; 128 nets routed again to 0 violations; TT clock slew 135 to 9 pins over 57 ps; slew over 320 ps at SS 2 to 37 pins; worse: step turned off by default),-12.8,-12.8,-16.1,,0,,eco_fix_ec65e9c.rst
signoff_record_e78ba1b,whole sign-off with --record on the final database of the build of commit e78ba1b (SIGNOFF OPEN: 25 passed; clocks 98 pins at TT and electrical 2 pins open; figures written to runs/signoff.csv),10.2,0.0,0.7,,0,20389,signoff_e78ba1b.rst
eco_fix_buffers_5165c0c,second ECO step with leaf buffers on the ECO database of the build of commit e78ba1b (15 clock nets split by 43 buffers; 5 data drivers resized; 6 hold buffers; 102 nets routed to 0 violations; buffers renamed after a SPEF name clash; sign-off stopped after slack and electrical: hold -19.9 ps at FF on 3 endpoints from a group mixing two clusters; slew 4 pins at SS worst 362.4 ps; 4 clock pins over 57 ps at TT worst 61.1 ps in the flow),,,-19.9,,0,,eco_fix_buffers_5165c0c.rst
rebuild_3d3824e,rebuild from a clean clone at commit 3d3824e on a new slower machine without swap (synthesis to detailed route at 14 threads and 8 for the tree stage; every logged figure equal to the build of commit e78ba1b; detailed route 0 violations after 16 iterations in 3 h 22 min; swap file of 9 GB added by the Makefile; peak 47838 MB; ECO and final stages not run),,,,0,0,,rebuild_3d3824e.rst
rtl_mend_e536510,RTL checks on the mended RTL (lock; design; bench 12 of 12 with the new directed tests; coverage 99.64% of lines and 99.30% of branches; mutants 27 of 30 and 20 of 20; 0.9031 lookups per cycle at 94.39% hits),,,,,,,rtl_mend_e536510.rst
derate_trial_2054f5c,trial of the SRAM derates per corner and the skew with OCV on the placed and tree databases of commit 2054f5c built with the old derate (setup at SS -52.6 ps placed and -72.9 ps at the tree stage; skew with OCV 77.0 ps at SS and 57.7 ps at FF at the tree stage),-72.9,-4108.1,,,,,derate_trial_2054f5c.rst
layout_9b624b1,detailed placement of the mended RTL at commit 9b624b1 with the SRAM derates per corner (109550 cells after synthesis; func setup +2.7 ps with scan_en at 0 and -29.8 ps on the scan_en tree; hold -53.6 ps before the tree stage),2.7,0.0,-53.6,,,,layout_9b624b1.rst
rtl_mend_f883fa9,mutant check on the mended RTL with the owed-read tests in every walk slot (design; bench 12 of 12; mutants 28 of 30 and 20 of 20; survivor 0 caught in test=reset_core),,,,,,,rtl_mend_e536510.rst
gatesim_synth_9b624b1,gate-level bench on the synthesized netlist of the mended RTL (12 of 12 runs from three random starts and all ones; 0.9031 lookups per cycle at 94.39% hits; latencies 5 and 6; the final netlist is missing so the check reads ERROR),,,,,,,layout_9b624b1.rst
layout_9b624b1_grt,global route of the mended RTL (0 overflow; 586 slew violations and 1236 buffers; setup -13.7 ps repaired with 21 buffers and 111 VT swaps; 224 hold buffers; func setup +10.9 ps and hold +15.0 ps on global-route parasitics; tree stage 8389 hold buffers and clock insertion 421.9 ps at SS before routing),10.9,0.0,15.0,0,,,layout_9b624b1.rst
layout_9b624b1_drt,detailed route of the mended RTL (14 threads; 0 violations after 13 iterations in 1 h 56 min; peak 46.7 GiB),,,,,0,,layout_9b624b1.rst
layout_9b624b1_eco,ECO stage with extracted parasitics and the SRAM derates per corner (setup -105.4 ps routed; 1042 SLVT swaps; 13 slew drivers to SLVT and 135 pins over the slew limit left on 7 nets; no hold buffer; nothing routed again),10.2,0.0,5.9,,0,,layout_9b624b1.rst
final_9b624b1,final database of the mended RTL with our own checks (clk_core 367.7 ps insertion and 75.6 ps skew with OCV at SS; 274.1 ps and 57.5 ps at FF; hold buffers 3.03%; SLVT 11.37%; 122006 cells; utilization 56.50%; scan shift and reset X checks pass; view check pass),,,,,0,35494,layout_9b624b1.rst
signoff_9b624b1,whole sign-off with --record on the final database of the build of commit 9b624b1 (SIGNOFF FAIL: 22 passed; failed crossings (one unlisted) power and ir (activity run 0.8990 lookups per cycle) and drc (2 V1.S.2); open clocks (185 pins at TT; worst 88.9 ps) and electrical (76 pins at SS; worst 353.3 ps); slack setup +10.2 ps and hold +5.9 ps; gatesim 0.9031 on the final netlist; routing and lvs pass),10.2,0.0,5.9,,2,35494,signoff_9b624b1.rst
crossings_4299e8c,crossings check alone on the same final database with the fabric reset crossing listed (9 of 9 pass),,,,,,,signoff_9b624b1.rst
activity_9b624b1,workload of the final netlist in the sign-off command's activity build against its gatesim build with port logs and a dump of every flop and clock-gate latch (0.8990 against 0.9031; first state difference at cycle 517 at u_walker.response_data and clock gates _187268_ and _187276_; 10 ps later block clocks change nothing),,,,,,,signoff_9b624b1.rst
tree_gates_2dc5d7b,tree stage on the placed database of the build of commit 9b624b1 with every clock gate an ICGx5 of at most 12 flops (clock pins over 60 ps at TT 0 with placement wires; worst 55.7 ps; insertion 411.1 ps at SS and 313.9 ps at FF; skew with OCV 71.6 ps at SS; 7484 hold buffers; not routed),10.1,0.0,15.0,,,35076,tree_gates_2dc5d7b.rst
slew_probe_9b624b1,final database of the build of commit 9b624b1 read with its SPEF at SS TT and FF together (76 71 and 132 pins over 320 ps as in sign-off; 8 nets; wide nets at 51 to 73 ohm/um of wire against the estimate's 32; routed slew over the placement estimate 1.58 at the median beyond 64 loads),,,,,,,net_slew_9b624b1.rst
slew_repair_9b624b1,repair of the tree stage's database of that build with the gate enables moved and SLEW_MARGIN 40 with a fanout limit of 64 (1907 buffers against 731 with the old settings; placement estimate: no net over 64 loads and no ordinary pin over 240 ps; functional setup -23.6 ps against -23.9 before timing repair; a setup repair of the worst path then reads +10.2 ps with scan_en live after 8 buffers and 228 threshold swaps),10.2,,-27.8,,,,net_slew_9b624b1.rst
eco_fix_trial_9b624b1,second ECO step without its clock part up to the detailed route on the ECO stage's database of that build (11 data nets split by 79 buffers; 3 drivers resized; no net over 312 ps with the new nets estimated; setup and hold met; 21 nets to route),,,,,,,net_slew_9b624b1.rst
rtl_mend_5174e89,RTL checks on the RTL of commit 5174e89 with the testbench of commit 9dc5774 (lock; design; bench 12 of 12 with the new directed tests; coverage 99.64% of lines and 99.30% of branches; mutants 28 of 30 and 20 of 20; 0.9265 lookups per cycle at 94.39% hits with the 16000-cycle warm-up),,,,,,,rtl_mend_5174e89.rst
activity_c3cc5bb,workload on the final netlist of the build of commit 9b624b1 in the activity and gatesim build setups of the sign-off command with the testbench of commit c3cc5bb (fabric stepping from the agents edge process): both 0.9031 lookups per cycle at 94.3922% hits with identical port logs and flop and latch dumps,,,,,,,signoff_9b624b1.rst
layout_51bb8a2,detailed placement of the RTL of commit 5174e89 (109758 cells after synthesis; repair of 587 slew violations with 1215 buffers at the 40% slew margin and a fanout limit of 64; 53% of the core; gate passes in func and shift),,,,,,33573,layout_51bb8a2.rst
gatesim_synth_51bb8a2,gate-level bench on the synthesized netlist of the RTL of commit 5174e89 with the testbench of commit 9dc5774 (12 of 12 runs from three random starts and all ones; 0.9265 lookups per cycle at 94.39% hits; latencies 5 and 6; the check reads ERROR for want of a final netlist),,,,,,,layout_51bb8a2.rst
layout_51bb8a2_cts,tree stage of the build of commit 51bb8a2 (8 threads; 23 min 21 s; setup -601.5 ps at gate enables repaired to +10.7 ps; 7353 hold buffers; insertion 415.9 ps at SS and skew with OCV 74.5 ps at SS and 63.7 ps at FF with placement parasitics),10.7,0.0,15.0,,,,layout_51bb8a2.rst
layout_51bb8a2_grt,global route of the build of commit 51bb8a2 (14 threads; 1 h 36 min; 0 overflow after 10 extra iterations; 1595 slew 48 fanout and 18 capacitance violations repaired with 3249 buffers; setup -28.6 ps repaired to +10.1 ps with 31 buffers; 197 hold buffers; 125021 cells),10.1,0.0,15.0,0,,,layout_51bb8a2.rst
grt_slew_51bb8a2,slew of the globally routed databases of the builds of commits 51bb8a2 and 9b624b1 with the global routes parasitics (pins over 240 ps at SS 15 against 30; over 320 ps 5 and 5 on the test_mode inverter net; at FF 0 against 15),,,,,,,layout_51bb8a2.rst
layout_51bb8a2_drt,detailed route of the build of commit 51bb8a2 (14 threads; 0 violations after 15 iterations in 2 h 22 min; peak 47834 MB; 1821320 um of wire),,,,,0,,layout_51bb8a2.rst
layout_51bb8a2_eco,ECO stage of the build of commit 51bb8a2 with extracted parasitics (setup -97.7 ps routed at clock-gate enables; 1381 SLVT swaps; no pin over the slew limit; a first run killed for memory in the reroute of one hold buffer; hold -5.1 ps at scan_in[7] left standing with ECO_HOLD_BUFFERS at 0; nothing routed again),10.2,0.0,-5.1,,0,,layout_51bb8a2.rst
final_51bb8a2,final database of the build of commit 51bb8a2 with our own checks (clk_core 367.1 ps insertion and 76.6 ps skew with OCV at SS; 271.7 ps and 58.3 ps at FF; hold buffers 2.61%; SLVT 13.25%; 125021 cells; utilization 57.11%; scan shift and reset X checks pass; view check pass),,,,,0,35879,layout_51bb8a2.rst
signoff_51bb8a2,whole sign-off with --record on the final database of the build of commit 51bb8a2 (SIGNOFF FAIL: 22 passed; failed power ir and drc on stale pending rows and slack (hold -5.6 ps at SS from the unbuffered scan_in[7]); open clocks (2 pins at TT; worst 60.8 ps) and electrical (scan_in[7] port buffer); setup +10.2 ps; power 116.7 mW; IR 1.27% VDD 1.95% VSS; gatesim 0.9265 on the final netlist; routing lvs and drc pass),10.2,0.0,-5.6,,0,35879,signoff_51bb8a2.rst
pending_rows_a60cda3,partial sign-off run (--only slack and electrical) on the final database of the build of commit 51bb8a2 with the pending rows of commit a60cda3 (both open under their rows: hold -5.6 ps at scan_in[7] and its missing port buffer),10.2,0.0,-5.6,,,,signoff_51bb8a2.rst
