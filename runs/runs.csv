run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
synth_trial,synthesis,,,,,,5270,uncommitted
place_first,placement,-53.7,-356.2,,,,6202.1,uncommitted
place_first_derate,placement,20.1,0,12.0,,,6195.5,uncommitted
place_ci_flow,placement,25.8,0,5.7,0.0986,,6548.6,uncommitted
cts_macro_pins,clock tree,46.2,0,15.0,,,7075.6,uncommitted
route_pin_access,global route (detailed route stopped),45.1,0,10.1,0,,7098.7,uncommitted
route_final_timing,final with GDS,42.1,0,8.8,0,0,7113.2,uncommitted
signoff_first_pass,sign-off (ir failed),54.9,0,9.3,0,0,7171.7,826fcde
signoff_pass,sign-off PASS,54.6,0,9.2,0,0,7170.8,3566ded
signoff_rebuild,make signoff from a clean clone (PASS),54.6,0,9.2,0,0,7170.8,fdb49a8
hold_lead30_trial,final in a scratch build (flow figures),29.3,0,10.2,0,0,6769.7,uncommitted
hold_margin15_probe,final in a scratch build (flow figures),32.7,0,14.2,0,0,6912.3,uncommitted
hold_repair,sign-off PASS with the recorded figures,38.3,0,9.2,0,0,6777.4,0b58f78
views_read,hand-off views read back (PASS),,,,,,,0b58f78
release_1_0,make signoff from a clean clone (PASS),38.3,0,9.2,0,0,6777.4,866f8ff
views_read_shift_parent,hand-off views with shift models read back and trial parent routed (PASS),,,,,0,,c47dc04
release_1_0_1_first_candidate,make signoff from a clean clone (PASS; view read-back passed by rounding),38.3,0,9.2,0,0,6777.4,f78b4d7
views_read_reference_arrivals,hand-off views read back with budgets at the reference arrivals (PASS),,,,,,,0b11358
release_1_0_1,make signoff from a clean clone (PASS; views rebuilt 7 of 7; parent route 0 violations),38.3,0,9.2,0,0,6777.4,2baf9b6
power_baseline,power and area of release 1.0.1 by unit and class (make power-report),38.3,0,9.2,0,0,6777.4,3135ebe
rvt_threshold_trial,DRC and LVS of the release layout with a third of its cells at RVT (PASS),,,,,0,,37372d5
threshold_recovery_release_rtl,release RTL with RVT threshold recovery and RVT delay cells (slack PASS),33.2,0,12.8,0,0,6757.6,37372d5
clock_gates_previous_flow,RTL clock gates on the previous flow (function PASS; hold 7.7 ps),95.5,0,7.7,0,0,6428.0,4958d68
recovery_first_combined,clock gates and threshold recovery (skew 90.6 ps over 80; SRAM hold 5.5 ps),35.1,0,5.5,0,0,6257.4,4958d68
recovery_lead_guard,SRAM lead on routed wire values and hold guard band (SLVT clock trees; SS leakage -33%),34.5,0,10.0,0,0,6295.0,9440716
recovery_final,whole sign-off with --record (PASS; SS leakage -68%; logic 16.1 mW; 803 hold cells),33.6,0,9.3,0,0,6298.3,3a0f5c7
release_1_1,make signoff from a clean clone (PASS; record 18 of 18; views rebuilt 7 of 7; GDS equal to the working build's),33.6,0,9.3,0,0,6298.3,41e16fe
functional_eco_margin_5,functional ECO with the release's 5 ps repair margin (setup +3.3 ps in the flow; missed the +25 ps bound),3.3,,,,,,8857a81
functional_eco_band_kept,functional ECO with band nets and the start's dead buffers kept (LEF equal; equiv failed on the patched read and count registers),29.5,,,,,,7544658
functional_eco_narrow_nets,functional ECO reusing narrow nets only (equiv frozen slack PASS; electrical failed: 18 pins at 0.365 ns slew),,,,,,,c54d92a
functional_eco_repair_design,functional ECO with repair_design in the round (clocks failed: port skew 49 ps without a leaf buffer),36.0,0,9.3,0,0,,4be53ed
functional_eco_final,functional ECO with a leaf buffer behind each new gate: whole sign-off with --record (PASS; frozen 242 added 61 removed 3 moved; LEF equal),36.0,0,9.2,0,0,6325.2,d3cff4a
release_1_2,make signoff from a clean clone (PASS 32; record 18 of 18; views rebuilt 7 of 7; GDS equal to the working build twice),36.0,0,9.2,0,0,6325.2,36bdf63
release_1_2_checks,make signoff from a clean clone with the tready_fanout and sat-wrap checks (PASS 32; record 18 of 18; views 7 of 7; same final files),36.0,0,9.2,0,0,6325.2,e41ab93
grade_1g25_trial,1.25 GHz grade placement (ideal clocks; lane adders),-18.6,-69.9,6.4,,,5990.2,9ba828d
grade_1g25_attempt1,1.25 GHz grade whole flow: sign-off 28 passed (power at 0.889 ns; drop 1.97% over the grade's 1.90%; metal in release 1.2's slot),26.6,0,8.5,30,0,6256.8,9ba828d
grade_1g25_attempt2,1.25 GHz grade with slot obstructions and coefficient buffer grid: skew 80.0 ps at SS,23.3,0,10.3,1,0,6272.0,3dcfa1b
grade_1g25_attempt3,1.25 GHz grade with the SRAM lead at 25 ps: sign-off drop 2.29% (the buffers' own grid cut the core M6),23.6,0,10.2,,0,6284.0,1050054
grade_1g25_attempt4,1.25 GHz grade with the core M7 at 5.4 um: whole sign-off with --record (PASS 31; drop 1.48%),31.8,0,7.8,18,0,6299.1,1aea993
release_1_3,make signoff from a clean clone of both grades (PASS 32 each; record 21 of 21 each; views 7 of 7 each; same final files as the working build),31.8,0,7.8,18,0,6299.1,a91810e
spares_attempt1,both grades with the first spare covering: skew 112.3 ps at SS (SRAM pins among the registers of the lead aim); spare check 7 cells out of reach,29.1,0,10.3,0,0,6399.7,uncommitted
spares_attempt2,domains by the check's rules: 1.25 GHz grade 2 pclk cells out of reach (port's own place taken); sign-off stopped on a tie net named like its cell,30.0,0,10.4,0,0,6431.6,uncommitted
spares_1g125,1.125 GHz grade with 36 spare clusters: whole sign-off with --record (PASS 31),33.6,0,7.0,0,0,6451.2,b467d39
spares_1g25,1.25 GHz grade with 40 spare clusters: whole sign-off with --record (PASS 31),27.2,0,7.9,0,0,6403.4,b467d39
release_1_4,make signoff from a clean clone of both grades with spares (PASS 32 each; record 21 of 21 each; views 7 of 7 each; same final files as the working build),33.6,0,7.0,0,0,6451.2,215a1f0
metal_eco_attempt1,metal-only change with the read term at the read bit's last gate (1.125 GHz; flow; read_hold[5] missed; 1.25 GHz patch did not map),-23.2,-33.1,10.6,0,0,6451.2,uncommitted
metal_eco_attempt2,terms joined at the cone's net with most slack (1.125 GHz; flow at the routed stage; 1.25 GHz patch did not map),28.6,0,10.6,0,0,6451.2,uncommitted
metal_eco_attempt3,fallbacks for nets missing in a base (flow; 1.125 GHz segment_count[15] missed; 1.25 GHz -10.7 ps),-22.0,-39.8,10.6,0,0,6451.2,uncommitted
metal_eco_attempt4,segment_done tap held to its flop; moves and trades between spares (flow; 1.125 GHz read_hold[5] missed; 1.25 GHz -1.4 ps),-39.6,-39.6,10.6,0,0,6451.2,uncommitted
metal_eco_attempt5,stand-in cells (flow; 1.125 GHz read_hold[5] missed; 1.25 GHz +10.2 ps),-30.7,-30.7,10.6,0,0,6451.2,uncommitted
metal_eco_attempt6,read term as OAI22 with an inverter and NOR2 join; read gates weighed (flow; 1.25 GHz -1.2 ps),16.3,0,10.6,0,0,6451.2,uncommitted
metal_eco_attempt7,tap held a hundred times as hard (flow; 1.25 GHz +10.6 ps),16.3,0,10.6,0,0,6451.2,22e78c0
metal_eco_1g125,release 1.4.1's 1.125 GHz grade: whole sign-off with --record (PASS 31; frozen with base layers),31.4,0,7.3,0,0,6451.2,7f3cf56
metal_eco_1g25,release 1.4.1's 1.25 GHz grade: whole sign-off with --record (PASS 31; frozen with base layers),20.0,0,7.4,0,0,6403.4,f191741
release_1_4_1,make signoff from a clean clone of both grades of the metal-only change (PASS 31 each; same final files and recorded figures as the working builds),31.4,0,7.3,0,0,6451.2,c769091
derivative_2x1_attempt1,2:1 derivative first layout: final (flow); spare check fails (40.9 um),21.6,0,10.2,0,0,6315.2,5c18b9e
derivative_2x1_attempt2,2:1 derivative with clk clusters over the whole core: final (flow),23.3,0,10.5,0,0,6341.7,5c18b9e
derivative_2x1_attempt3,2:1 derivative with lane regions: whole sign-off (PASS 30; logic 16.31 mW; global route overflow 114),33.9,0,9.7,114,0,6362.3,ec01b88
derivative_2x1_attempt4,2:1 derivative with full-height lane regions: global route (overflow 50),23.2,0,8.9,50,,,ec01b88
derivative_2x1,2:1 derivative release layout: whole sign-off with --record (PASS 30),30.9,0,6.9,0,0,6341.7,d494241
release_1_5,make signoff from a clean clone of release 1.4.1's two grades and the 2:1 derivative (PASS 31 / 31 / 30; same final files and recorded figures as the working builds),30.9,0,6.9,0,0,6341.7,b290118
derivative_8prb_attempt1,eight-PRB derivative with the grade's floorplan: detailed route (621 violations at the pin edges of lanes 0 and 2),19.7,0,10.4,0,621,,34cfc05
derivative_8prb_attempt2,eight-PRB derivative with the files moved by under half a track: final (flow; slot check failed on M5),30.0,0,10.3,0,0,6441.4,e6d424d
derivative_8prb_attempt3,eight-PRB derivative with M5 closed over the pin columns and the files at y 1.152 um: final (flow; slot check failed on M5),28.8,0,10.1,0,0,6423.0,uncommitted
derivative_8prb_margin30,eight-PRB derivative release layout with the grade's 30 ps recovery margin: whole sign-off (PASS 31; power report failed on SS leakage 0.2611 mW),31.3,0,10.2,0,0,6418.5,78b7047
derivative_8prb,eight-PRB derivative release layout: whole sign-off with --record (PASS 31),20.6,0,10.2,0,0,6418.5,8a217ee
release_1_6,make signoff from a clean clone of release 1.6 (PASS 31 / 31 / 30 / 31 for the two 4:1 grades and the 2:1 and eight-PRB derivatives; released final files; shift mode at rst_n 0),20.6,0,10.2,0,0,6418.5,567771f
segment_write_halted,make signoff from a clean clone of 371ec96 after the SEGMENT write mend (PASS 31 / 31 / 30 / 31 for the two 4:1 grades and the 2:1 and eight-PRB derivatives; released final files; netlists unchanged),20.6,0,10.2,0,0,6418.5,371ec96
