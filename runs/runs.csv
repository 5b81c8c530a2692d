run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-25,6287dbf,wab_bank,synth,0.00,0.00,,,,11651.4,22032,"estimated slack with wires -8 ps; ideal worst slack 48.57 ps; SLVT 9.4%; EPOCHS 16, first full synthesis of all three levels"
synth-1,2026-12-25,6287dbf,wab_seq,synth,0.00,0.00,,,,4628.1,20228,"estimated slack with wires 2 ps; ideal worst slack 46.74 ps; SLVT 1.3%; EPOCHS 16, first full synthesis of all three levels"
synth-1,2026-12-25,6287dbf,wab_top,synth,0.00,0.00,,,,684.9,4660,"estimated slack with wires -11 ps; ideal worst slack 13.39 ps; SLVT 0.5%; EPOCHS 16, first full synthesis of all three levels"
synth-2,2026-12-25,f06fb9c,wab_bank,synth,0.00,0.00,,,,11651.4,22032,estimated slack with wires -8 ps; ideal worst slack 48.57 ps; SLVT 9.4%; EPOCHS 16
synth-2,2026-12-25,f06fb9c,wab_seq,synth,0.00,0.00,,,,4628.1,20228,estimated slack with wires 2 ps; ideal worst slack 46.74 ps; SLVT 1.3%; EPOCHS 16
synth-2,2026-12-25,f06fb9c,wab_top,synth,0.00,0.00,,,,697.2,4718,estimated slack with wires -11 ps; ideal worst slack 13.39 ps; SLVT 0.3%; EPOCHS 16
synth-epochs-8,2026-12-25,f06fb9c,wab_seq,synth,0.00,0.00,,,,4462.3,19395,estimated slack with wires 2 ps; ideal worst slack 44.84 ps; SLVT 1.7%; EPOCHS_TRIAL=8
synth-epochs-8,2026-12-25,f06fb9c,wab_top,synth,0.00,0.00,,,,698.4,4745,estimated slack with wires -10 ps; ideal worst slack 13.39 ps; SLVT 0.2%; EPOCHS_TRIAL=8
synth-epochs-12,2026-12-25,f06fb9c,wab_seq,synth,0.00,0.00,,,,4537.3,19468,estimated slack with wires 3 ps; ideal worst slack 40.54 ps; SLVT 1.2%; EPOCHS_TRIAL=12
synth-epochs-12,2026-12-25,f06fb9c,wab_top,synth,0.00,0.00,,,,698.1,4741,estimated slack with wires -11 ps; ideal worst slack 13.39 ps; SLVT 0.2%; EPOCHS_TRIAL=12
synth-epochs-20,2026-12-25,f06fb9c,wab_seq,synth,0.00,0.00,,,,4723.6,21318,estimated slack with wires 1 ps; ideal worst slack 40.54 ps; SLVT 1.2%; EPOCHS_TRIAL=20
synth-epochs-20,2026-12-25,f06fb9c,wab_top,synth,0.00,0.00,,,,698.5,4744,estimated slack with wires -10 ps; ideal worst slack 13.39 ps; SLVT 0.3%; EPOCHS_TRIAL=20
synth-epochs-24,2026-12-25,f06fb9c,wab_seq,synth,0.00,0.00,,,,4805.8,21776,estimated slack with wires 1 ps; ideal worst slack 39.13 ps; SLVT 5.0%; EPOCHS_TRIAL=24
synth-epochs-24,2026-12-25,f06fb9c,wab_top,synth,0.00,0.00,,,,698.4,4741,estimated slack with wires -11 ps; ideal worst slack 13.39 ps; SLVT 0.3%; EPOCHS_TRIAL=24
synth-3,2026-12-25,1879bb7,wab_bank,synth,0.00,0.00,,,,11643.4,22059,"estimated slack with wires -5 ps; ideal worst slack 45.66 ps; SLVT 9.8%; EPOCHS 16, RTL of 8b0c7cb"
synth-3,2026-12-25,1879bb7,wab_seq,synth,0.00,0.00,,,,4628.1,20228,"estimated slack with wires 2 ps; ideal worst slack 46.74 ps; SLVT 1.3%; EPOCHS 16, RTL of 8b0c7cb"
synth-3,2026-12-25,1879bb7,wab_top,synth,0.00,0.00,,,,697.2,4718,"estimated slack with wires -11 ps; ideal worst slack 13.39 ps; SLVT 0.3%; EPOCHS 16, RTL of 8b0c7cb"
place-1,2026-12-25,6da5660,wab_bank,place,0.00,0.00,,0,,12709.5,23587,"global placement with repair; worst slack +29.4 ps (func, SS, 5% OCV, ideal clocks); utilization 52.91%; 8821 scan flops in 2 chains; hold not judged before the clock tree; overflow from a global route; netlist of RTL 9834980"
place-1,2026-12-25,6da5660,wab_seq,place,0.00,0.00,,0,,5702.0,22652,"global placement with repair; worst slack +29.3 ps (func, SS, 5% OCV, ideal clocks); utilization 52.21%; 9800 scan flops in 2 chains; EPOCHS 24; hold not judged before the clock tree; netlist of RTL 01e1c26"
place-1,2026-12-25,6da5660,wab_top,place,-112.70,-1702.50,,0,,2497.7,20209,"global placement on the partitions' placed abstracts (slow view only, an estimate); worst: scan_out[11] from u_seq -112.7 ps, media_rd_id from a register mid-spine -111.1 ps, stat_durable from u_seq -103.4 ps, reset masks of ready and valid outputs to -47 ps, write front end to far partitions to -33 ps; area is the top's own cells and taps; netlist of RTL 01e1c26"
place-2,2026-12-25,3f0f1cf,wab_top,place,-118.20,-1399.40,,,,2514.0,20337,"output registers of host_rsp, media_rd and stat_error held at their pins (flow in the working tree, committed with the scan stages in 3645deb); worst scan_out[11] from u_seq -118.2 ps, write front end to u_credits.ready_q -65.4 ps; media_rd met"
place-3,2026-12-25,3645deb,wab_top,place,-55.00,-557.80,,,,2544.0,20371,"and a scan flop beside each partition chain's scan_out port; worst stat_durable_epoch[10] straight from u_seq -55.0 ps"
place-4,2026-12-25,2638417,wab_top,place,-8.10,-8.10,,0,,2524.4,20407,"and the durable status registered in the top at its pins; only scan_in[11] to u_seq/scan_in[1] misses, -8.1 ps; reset masks +44.6 ps or more, write front end +28.3 ps or more; shift mode +5040.5 ps; hold not judged before the clock tree; overflow from a global route"
place-5,2026-12-25,2638417,wab_top,place,-52.40,-345.00,,,,2560.0,20749,"trial, not kept: place-4 with repair_design -max_wire_length 150; reset masks to -52.4 ps, write front end to -20.8 ps"
backend-1,2026-12-25,72b608f,wab_bank,cts,0.0,0.0,-27.2,,,5052.4,26843,propagated clocks on placement estimates before hold repair; insertion 229.9 ps late at slow with the port's driving cell; register arrival spread 15.3 ps
backend-1,2026-12-25,72b608f,wab_bank,route,-11.0,-1007.7,-18.0,0,2,5299.7,29650,router's timing on global routes after detailed routing; hold at fast -18.0 ps; global route overflow 0
backend-1,2026-12-25,72b608f,wab_bank,final,-6.9,-373.4,-17.3,0,2,5299.7,29650,"extracted by the router; setup slow -6.9 ps, hold fast -17.3 ps, hold slow -16.8 ps; clock pin slew at most 45.2 ps at slow; utilization 54.85%"
backend-1,2026-12-25,72b608f,wab_seq,cts,0.0,0.0,-19.7,,,5152.2,24405,propagated clocks on placement estimates before hold repair; insertion 234.9 ps late at slow with the port's driving cell; register arrival spread 11.2 ps
backend-1,2026-12-25,72b608f,wab_seq,route,-1.0,-2.6,-8.3,0,0,5405.2,27644,router's timing on global routes after detailed routing; hold at fast -8.3 ps; global route overflow 0
backend-1,2026-12-25,72b608f,wab_seq,final,0.0,0.0,-8.8,0,0,5405.2,27644,"extracted by the router; setup slow 2.7 ps, hold fast -8.8 ps, hold slow -2.9 ps; clock pin slew at most 49.0 ps at slow; utilization 55.92%"
backend-1,2026-12-25,72b608f,wab_bank,signoff,0.0,,-18.8,,0,5299.7,29650,"SIGNOFF FAIL: gatesim, ir (VDD 1.33%), slack (hold -18.8 ps at FF on 63 write queue inputs), record; setup +2.1 ps; 24 checks pass"
backend-1,2026-12-25,72b608f,wab_seq,signoff,0.0,,-10.3,,0,5405.2,27644,"SIGNOFF FAIL: gatesim, slack (hold -10.3 ps at FF on 14 drain bus inputs), record; setup +4.7 ps; IR 0.97%"
backend-2,2026-12-25,9d27894,wab_bank,eco,-7.0,-398.4,-1.1,0,2,5424.1,31343,"after the hold ECO on the sign-off's SPEF (1,693 buffers, setup kept); router's extraction"
backend-2,2026-12-25,9d27894,wab_seq,eco,0.0,0.0,2.4,0,0,5486.9,28753,"after the hold ECO on the sign-off's SPEF (1,109 buffers, hold may take setup); router's extraction"
backend-2,2026-12-25,9d27894,wab_seq,signoff,0.0,,1.8,,0,5486.9,28753,SIGNOFF FAIL on record alone (no runs/signoff.csv row); all 27 other checks pass; IR 0.91%; power 23.8 mW
backend-2,2026-12-25,9d27894,wab_bank,signoff,-2.3,,-1.9,,0,5424.1,31343,"SIGNOFF FAIL: ir (VDD 1.33%), slack (setup -2.3 ps on 5 and hold -1.9 ps on 12 write queue inputs), record; 25 checks pass; power 46.4 mW"
top-1,2026-12-25,df6f27d,wab_top,final,-188.5,,6.2,0,0,,34275,"trunk and register tree from the port; partitions' routing stage at a layer adjustment of 0.05 with the router's crosstalk cures, which put 27158 buffers on the buses; worst u_bank1/lk_data to rsp_data_q; reset input -103.5 ps; extracted by the router; partition views of 05:57"
top-2,2026-12-25,e68f293,wab_top,final,-212.5,-29114.2,-7.9,,0,,26025,"crosstalk cures off (1404 buffers); 537 media write outputs fail, worst -212.5 ps, on detours south of u_seq; hold -7.9 ps at two partition inputs; extracted by the router"
top-3,2026-12-25,add33f6,wab_top,final,-106.8,-16847.5,3.8,2,0,2873.0,25858,"and repair on the extracted routes, worst ends first; 448 ends fail: media write outputs to -106.8 ps, rst_n -63.6 ps, u_config.error_q[0] -11.0 ps; partition pins at 272 to 298 ps, top registers 404 to 450 ps (slow, late); bank views of 06:51"
backend-3,2026-12-25,3d03a44,wab_bank,cts,0.0,0.0,-28.0,,,5047.7,26678,propagated clocks on placement estimates before hold repair; insertion 230.1 ps late at slow with the port's driving cell; register arrival spread 15.3 ps; M5 straps at 5.4 um and inputs with a minimum delay of 3% of the period
backend-3,2026-12-25,3d03a44,wab_bank,route,-4.2,-53.1,1.5,0,2,5285.2,29717,router's timing on global routes after detailed routing; hold at fast +1.5 ps; global route overflow 0
backend-3,2026-12-25,3d03a44,wab_bank,final,-0.8,,1.2,0,2,5285.2,29717,"route layout before the ECO, extracted by the router; setup slow -0.8 ps, hold fast +1.2 ps; utilization 54.79%"
backend-3,2026-12-25,3d03a44,wab_bank,eco,-0.8,-4.5,2.2,0,2,5388.6,31135,"after the hold ECO on the sign-off's SPEF of the route layout (1,418 buffers, setup kept; on that SPEF setup +3.0 ps, hold -0.3 ps before and +2.6 ps after); router's extraction"
backend-3,2026-12-25,3d03a44,wab_bank,signoff,6.2,,2.3,,0,5388.6,31135,"SIGNOFF PASS, 27 checks; IR 0.59% on VDD and 0.57% on VSS; hold +2.3 ps at SS and +2.6 ps at FF; power 46.3 mW; utilization 55.6%"
top-4,2026-12-25,e07a1a9,wab_top,final,-6.2,-52.1,2.3,0,0,3193.2,26651,"reset bound from the mean arrival, media write port buffers beside the sequencer's pins, M7 straps over the partitions' centres, structure allow entries; router's extraction"
top-4,2026-12-25,e07a1a9,wab_top,signoff,-2.8,,2.3,,0,3193.2,26651,"SIGNOFF FAIL: setup -2.8 ps on 3 response paths, scan_en tree slew 316.7 ps at 2 pins, stale pending rows; IR 1.43%, DRC, LVS, levels pass; power 236.4 mW; own flat skew 122.2 ps, flat setup -1.2 ps, hold -31.4 ps"
top-5,2026-12-25,108faf3,wab_top,final,5.9,0.0,4.9,0,0,3137.7,26983,"728 spare cells, register tree from the trunk's third cell with 50 um clusters; own flat skew 41.6 ps, flat setup -1.4 ps, hold -10.1 ps; not signed off"
top-6,2026-12-25,f2ed51f,wab_top,final,11.4,0.0,4.0,1,0,3415.9,29415,"output hold pad of 15 ps, routed repair margin 10 ps; router's extraction"
top-6,2026-12-25,f2ed51f,wab_top,signoff,13.3,,4.0,,0,3415.9,29415,"SIGNOFF FAIL on electrical alone: scan_en tree slew up to 362.5 ps at 7 pins (limit 320 ps); IR 1.57%; power 236.8 mW; own flat timing +10.5 / +2.4 ps, flat skew 50.4 ps"
top-7,2026-12-25,ee0c51c,wab_top,final,12.2,0.0,4.2,2,0,3214.5,29409,"scan_en tree repaired with its case analysis lifted and held through the routed repair; own flat setup -22.2 ps at the west reset masks, flat skew 61.0 ps; sign-off stopped"
top-8,2026-12-25,b4db3ef,wab_top,final,21.4,0.0,4.5,2,0,3267.5,29237,"output setup pad of 30 ps, routed repair margin 20 ps; own flat setup -4.5 ps on 2 bank-to-response paths, hold +2.6 ps, flat skew 58.6 / 34.0 ps"
top-8,2026-12-25,b4db3ef,wab_top,signoff,-6.2,,,,,3267.5,29237,"stopped after slack: setup -6.2 ps on 2 paths from u_bank1 and u_bank3 into rsp_data_q; electrical passes (scan_en tree under its limits); LVS, grid, power pass"
top-9,2026-12-25,1dedf32,wab_top,final,27.2,0.0,2.3,2,0,3290.0,29292,"routed repair margin 35 ps; router's extraction"
top-9,2026-12-25,1dedf32,wab_top,signoff,16.1,,1.8,,0,3290.0,29292,"SIGNOFF PASS, 29 checks; IR 1.73% on VDD and 1.60% on VSS; power 236.2 mW; own checks all pass: flat setup +19.2 ps, hold +2.6 ps, flat skew 60.2 / 34.0 ps"
repeat-1,2026-12-25,c34bbe1,all,final,,,,,,,,"two clean builds side by side at 4 threads: every level's final DEF identical (runs/repeatability.rst)"
close-1,2026-12-25,35dae94,wab_top,signoff,22.3,,8.5,,,,,"closing repair on sign-off's extraction; partitions at a 3% input minimum; signoff --only timing"
close-2,2026-12-25,5e23f9b,wab_bank,final,0.8,0.0,3.9,,0,5370.6,30922,"hold repair in both modes, input minimum 4%; sign-off extraction +13.7 ps setup, +3.9 ps hold; 4,305 hold buffers"
close-2,2026-12-25,5e23f9b,wab_seq,final,4.3,0.0,4.2,,0,5432.3,28266,"hold repair in both modes (663 scan ends at -18.5 ps repaired), input minimum 4%; sign-off extraction +20.2 ps, +4.4 ps hold; 3,843 hold buffers"
close-3,2026-12-25,f4bd00c,wab_top,final,18.3,0.0,6.3,,0,,29344,"routed repair margin 5 ps: closing repair met sign-off's extraction at -10.9 ps (padded media outputs), ended at -8.3 ps; abandoned"
close-4,2026-12-25,9919ead,wab_top,final,25.2,0.0,6.3,,0,3484.3,29344,"routed repair margin 35 ps, closing repair +2.5 ps on sign-off's extraction with padded outputs; DEF equal to close-2's; 8,691 hold buffers"
eco-1,2026-12-25,8046380,wab_top_eco,signoff,16.2,,1.8,,0,,,"change order on the top-9 base: 1,208 instances changed (0.66%); --only timing, frozen, lvs pass; IR 2.03% on VDD over the 2% top share (port buffers BUFx12f)"
eco-2,2026-12-25,3e810f6,wab_top_eco,signoff,,,,,,,,"port buffers BUFx6f: IR 2.06% on VSS"
eco-3,2026-12-25,3e810f6,wab_top_eco,signoff,,,,,,,,"resized buffers moved west: IR 2.02% on VSS"
eco-4,2026-12-25,8cf17e9,wab_top_eco,signoff,16.1,,1.8,,,,,"every moved output's port buffer by the last M5 straps: IR 1.65% / 1.50%; 1,274 instances changed (0.70%); --only timing, ir, frozen, lvs, placement, routing pass; on the top-9 base"
repeat-2,2026-12-25,8cf17e9,all,final,,,,,,,,"clean build of make signoff against the working build folder: every level's final DEF and the change order revision's identical"
clean-1,2026-12-25,8cf17e9,wab_bank,signoff,13.7,,3.9,,0,5370.6,30922,"clean build of make signoff; SIGNOFF PASS with the port entry of 5f00ff3 (the first run failed sdc on the 3% entry); IR 0.59%; 46.2 mW"
clean-1,2026-12-25,8cf17e9,wab_seq,signoff,20.2,,4.4,,0,5432.3,28266,"clean build of make signoff; SIGNOFF PASS with the port entry of 5f00ff3; IR 0.87%; 23.4 mW"
clean-1,2026-12-25,8cf17e9,wab_top,signoff,17.1,,7.0,,0,3484.3,29344,"clean build of make signoff; SIGNOFF PASS, 28 checks; IR 1.67% / 1.60%; 236.3 mW; own checks pass: flat +19.2 / +3.9 ps, flat skew 54.2 / 43.6 ps"
clean-1,2026-12-25,8cf17e9,wab_top_eco,signoff,17.1,,7.0,,0,3447.0,28719,"change order on the clean base: SIGNOFF PASS, 29 checks; 1,234 of 181,329 instances changed (0.68%); IR 1.68% / 1.58%; host inputs at 52% +50.1 ps"
release-1,2026-12-25,6c353b5,wab_bank,signoff,13.7,,3.9,,0,5370.6,30922,"release 1.0: make signoff --release from a clean checkout; SIGNOFF PASS, 29 checks; IR 0.59%; 46.2 mW; every figure equals the record"
release-1,2026-12-25,6c353b5,wab_seq,signoff,20.2,,4.4,,0,5432.3,28266,"release 1.0; SIGNOFF PASS, 29 checks; IR 0.87%; 23.4 mW"
release-1,2026-12-25,6c353b5,wab_top,signoff,17.1,,7.0,,0,3484.3,29344,"release 1.0; SIGNOFF PASS, 30 checks; IR 1.67% / 1.60%; 236.3 mW; own checks pass in the same run: flat +19.2 / +3.9 ps, flat skew 54.2 / 43.6 ps"
release-1,2026-12-25,6c353b5,wab_top_eco,signoff,17.1,,7.0,,0,3447.0,28719,"release 1.0; SIGNOFF PASS, 31 checks; 1,234 of 181,329 instances changed (0.68%); IR 1.68% / 1.58%; final DEFs of all four equal the clean build of 8cf17e9"
rec-11,2026-12-26,811acde,wab_bank,signoff,10.7,,4.9,,0,5117.1,27499,"release 1.1 record (make signoff --record): SIGNOFF PASS, 28 checks; 552 hold buffers (4,305 in v1.0); 46.05 mW; scan by clock branch, hold repair pads only misses"
rec-11,2026-12-26,811acde,wab_seq,signoff,16.6,,3.7,,0,5149.2,24427,"release 1.1 record; SIGNOFF PASS, 28 checks; 38 hold buffers (3,843); 23.42 mW; wire length +6.6% from the longer scan hops"
rec-11,2026-12-26,811acde,wab_top,signoff,7.2,,7.2,,0,2880.4,23574,"release 1.1 record; SIGNOFF PASS, 29 checks; 2,892 hold buffers (8,691); 233.6 mW; own checks pass: flat +4.9 / +4.3 ps, flat skew 45.9 / 35.7 ps"
rec-11,2026-12-26,811acde,wab_top_eco,signoff,7.4,,6.1,,0,2885.5,23573,"release 1.1 record; SIGNOFF PASS, 30 checks; 576 of 158,028 instances changed (0.36%); 234.4 mW"
release-11,2026-12-26,7b8f968,wab_bank,signoff,10.7,,4.9,,0,5117.1,27499,"release 1.1: make signoff --release from a clean checkout; SIGNOFF PASS, 29 checks; 552 hold buffers; IR 0.59%; 46.05 mW; every figure equals the record"
release-11,2026-12-26,7b8f968,wab_seq,signoff,16.6,,3.7,,0,5149.2,24427,"release 1.1; SIGNOFF PASS, 29 checks; 38 hold buffers; IR 0.85% / 0.93%; 23.42 mW"
release-11,2026-12-26,7b8f968,wab_top,signoff,7.2,,7.2,,0,2880.4,23574,"release 1.1; SIGNOFF PASS, 30 checks; 2,892 hold buffers; IR 1.30% / 1.35%; 233.59 mW; own checks pass in the same run: flat +4.9 / +4.3 ps, flat skew 45.9 / 35.7 ps"
release-11,2026-12-26,7b8f968,wab_top_eco,signoff,7.4,,6.1,,0,2885.5,23573,"release 1.1; SIGNOFF PASS, 31 checks; 576 of 158,028 instances changed (0.36%); final DEFs of all four equal the record run's build"
base-12,2026-12-26,63f5284,wab_bank,signoff,18.3,,3.1,,0,5145.7,27603,"release 1.2 base with spare cells: make signoff --record on the working build; SIGNOFF PASS, 28 checks; 669 hold buffers; IR 0.57%; 46.19 mW (release 1.0: 46.16); 104 spares, 9.80 um2, placed 52.96%"
base-12,2026-12-26,63f5284,wab_seq,signoff,2.4,,3.0,,0,5208.2,24854,"release 1.2 base; SIGNOFF PASS, 28 checks; 94 hold buffers; IR 0.98%; 23.61 mW (release 1.0: 23.43), 0.128 mW of it the spares; 208 spares, 44.96 um2, placed 52.60%"
base-12,2026-12-26,b20286f,wab_top,signoff,17.9,,6.7,,0,2944.8,24272,"release 1.2 base; SIGNOFF PASS, 29 checks; 2,844 hold buffers; IR 1.37%; 234.93 mW; 342 spares, 39.89 um2; own checks pass: flat +16.2 / +4.1 ps, flat skew 45.8 / 35.3 ps"
base-12,2026-12-26,b20286f,wab_top_eco,signoff,17.9,,6.7,,0,2950.8,24271,"release 1.2 base; SIGNOFF PASS, 30 checks; 235.69 mW; 588 of 159,569 instances changed (0.37%); pins and clock tree as the base"
base-12b,2026-12-26,d7e41bb,wab_top,signoff,38.4,,5.1,,0,3003.7,24762,"release 1.2 base, top rebuilt with four spare clusters at the config registers and routing room at spare outputs; make signoff-wab_top --record on the working build; SIGNOFF PASS, 29 checks; 2,813 hold buffers; IR 1.42%; 234.21 mW; 391 spares, 39.91 um2; own checks pass: flat +36.4 / +4.1 ps, flat skew 66.2 / 50.7 ps"
mask-12,2026-12-26,d7e41bb,wab_top_error_mask,signoff,38.4,,5.1,,0,3003.7,24762,"error mask by metal-only ECO on the base: 34 spares, 58 nets rerouted on M2-M7, 38 of 160,059 instances rewired; every check passed, FAIL on its two stale pending rows (removed after); 234.22 mW; own checks pass"
mask-12,2026-12-26,d7e41bb,wab_top_eco_error_mask,signoff,38.4,,5.2,,0,3016.6,24761,"error mask by metal-only ECO on the change order: the same patch; SIGNOFF PASS, 30 checks; 235.04 mW; 626 of 160,059 instances changed against the base (0.39%); own checks pass"
base-12b,2026-12-26,45b6cab,wab_top_eco,signoff,38.4,,5.2,,0,3016.6,24761,"release 1.2 change order on the rebuilt top (flow as at d7e41bb); make signoff-wab_top_eco --record on the working build; SIGNOFF PASS, 30 checks; IR 1.42%; 235.03 mW; 588 of 160,059 instances changed (0.37%); own checks pass: flat +22.4 / +4.1 ps"
mask-12b,2026-12-26,031575f,wab_top_error_mask,signoff,38.4,,5.1,,0,3003.7,24762,"second whole run without --record after the stale pending rows went (flow as at d7e41bb): SIGNOFF PASS, 31 checks, record check 48 of 48 within 2%"
rel-12,2026-12-26,1a0493a,wab_bank,signoff,18.3,,3.1,,0,5145.7,27603,"release 1.2: make signoff --release from a clean checkout; SIGNOFF PASS, 29 checks, record 41 of 41; IR 0.57%; 46.19 mW; final DEF equal to the record's"
rel-12,2026-12-26,1a0493a,wab_seq,signoff,2.4,,3.0,,0,5208.2,24854,"release 1.2; SIGNOFF PASS, 29 checks, record 41 of 41; IR 0.98%; 23.61 mW; final DEF equal to the record's"
rel-12,2026-12-26,1a0493a,wab_top,signoff,38.4,,5.1,,0,3003.7,24762,"release 1.2; SIGNOFF PASS, 30 checks, record 43 of 43; IR 1.42%; 234.21 mW; final DEF equal to the record's"
rel-12,2026-12-26,1a0493a,wab_top_eco,signoff,38.4,,5.2,,0,3016.6,24761,"release 1.2; SIGNOFF PASS, 31 checks, record 43 of 43; IR 1.42%; 235.03 mW; final DEF equal to the record's"
rel-12,2026-12-26,1a0493a,wab_top_error_mask,signoff,38.4,,5.1,,0,3003.7,24762,"release 1.2; SIGNOFF PASS, 31 checks, record 48 of 48; frozen with base_layers 0 changes; 234.22 mW; final DEF equal to the record's"
rel-12,2026-12-26,1a0493a,wab_top_eco_error_mask,signoff,38.4,,5.2,,0,3016.6,24761,"release 1.2; SIGNOFF PASS, 31 checks, record 48 of 48; frozen with base_layers 0 changes; 235.04 mW; final DEF equal to the record's"
rec-hits,2026-12-27,364d219,wab_bank,signoff,6.1,,4.2,,0,5077.2,27175,"layouts from the files of 1182917 (read rates mend, 8485654); make signoff-wab_bank --record on the working build; SIGNOFF PASS, 28 checks; IR 0.63%; 46.02 mW; 377 hold buffers"
rec-hits,2026-12-27,364d219,wab_seq,signoff,2.4,,3.0,,0,5208.2,24854,"same build; SIGNOFF PASS, 28 checks; layout figures as release 1.2; IR 0.99%; 23.65 mW; 94 hold buffers"
rec-hits,2026-12-27,a39654c,wab_top,signoff,35.2,,4.4,,0,3255.4,26582,"same build; SIGNOFF PASS, 29 checks; flat +34.7 / +4.1 ps; IR 1.32%; 234.01 mW; 4,392 hold buffers (1,830 added by the routed stage's repair at the read return and media write outputs)"
rec-hits,2026-12-27,a39654c,wab_top_eco,signoff,35.2,,4.4,,0,3279.4,26581,"same build; SIGNOFF PASS, 30 checks; flat +15.0 / +4.1 ps; host inputs +113.9 ps at 52%; IR 1.32%; 235.02 mW; 588 of 160,167 instances changed"
rec-hits,2026-12-27,a39654c,wab_top_error_mask,signoff,35.2,,4.4,,0,3255.4,26582,"same build; SIGNOFF PASS, 30 checks; frozen with base_layers 0 changes; flat +34.7 / +4.1 ps; IR 1.32%; 234.03 mW; 36 spares rewired, 60 nets routed again"
rec-hits,2026-12-27,a39654c,wab_top_eco_error_mask,signoff,35.2,,4.4,,0,3279.4,26581,"same build; SIGNOFF PASS, 30 checks; frozen with base_layers 0 changes; flat +15.0 / +4.1 ps; IR 1.32%; 235.03 mW; 36 spares rewired, 60 nets routed again"
rec-newest,2026-12-27,2867fa0,wab_bank,signoff,11.1,,3.0,,0,5098.8,27118,"layouts from the files of 65109e3 (newest-lines mend, 351ddaf; top routing estimates from the extraction rules); make signoff-wab_bank --record on the working build; SIGNOFF PASS, 28 checks; IR 0.64%; 46.40 mW (over 46.16); 703 hold buffers"
rec-newest,2026-12-27,2867fa0,wab_seq,signoff,2.4,,3.0,,0,5208.2,24854,"same build; final DEF equal to the last record's; SIGNOFF PASS, 28 checks; IR 0.99%; 23.64 mW; 94 hold buffers"
rec-newest,2026-12-27,2867fa0,wab_top,signoff,79.9,,6.1,,0,2488.8,22076,"same build; SIGNOFF PASS, 29 checks; flat +36.4 / +4.1 ps; IR 1.21%; 231.81 mW; 2,376 hold buffers (4,392 in the last record)"
rec-newest,2026-12-27,6a32de0,wab_top_eco,signoff,72.0,,6.1,,0,2495.4,22075,"same build; SIGNOFF PASS, 30 checks; flat +19.8 / +4.1 ps; host inputs +126.4 ps at 52%; IR 1.21%; 232.59 mW; 588 of 155,433 instances changed"
rec-newest,2026-12-27,f4ff3d4,wab_top_error_mask,signoff,69.9,,6.1,,0,2488.8,22076,"same build; SIGNOFF PASS, 30 checks; frozen with base_layers 0 changes; flat +36.4 / +4.1 ps; IR 1.21%; 231.83 mW; 34 spares rewired, 57 nets routed again"
rec-newest,2026-12-27,f4ff3d4,wab_top_eco_error_mask,signoff,69.9,,6.1,,0,2495.4,22075,"same build; SIGNOFF PASS, 30 checks; frozen with base_layers 0 changes; flat +20.0 / +4.1 ps; IR 1.21%; 232.61 mW; 34 spares rewired, 57 nets routed again"
clean-gates,2026-12-27,351f12a,wab_bank,signoff,6.8,,4.4,,0,5084.2,27060,"clean make signoff at 351f12a (index unit clock gates); SIGNOFF PASS, 28 checks; IR 0.45%; 44.67 mW (46.40 before, release 1.0 46.16); 708 hold buffers; 21,415 cells after synthesis, 25 clock gates"
clean-gates,2026-12-27,351f12a,wab_seq,signoff,2.4,,3.0,,0,5208.2,24854,"same run; SIGNOFF PASS, 28 checks; final DEF equal to the last records'; IR 0.99%; 23.64 mW; 94 hold buffers"
clean-gates,2026-12-27,351f12a,wab_top,signoff,66.8,,5.0,,0,2455.7,22701,"same run; SIGNOFF PASS, 29 checks; flat +36.4 / +4.1 ps; IR 1.28%; 224.99 mW; 2,749 hold buffers"
clean-gates,2026-12-27,351f12a,wab_top_eco,signoff,66.8,,5.0,,0,2458.3,22700,"same run; SIGNOFF PASS, 30 checks; flat +29.6 / +4.1 ps; host inputs +135.4 ps at 52%; IR 1.28%; 225.76 mW; 588 of 155,826 instances changed"
clean-gates,2026-12-27,351f12a,wab_top_error_mask,signoff,,,,,0,2455.7,22701,"same run; SIGNOFF FAIL on electrical: spare_c1_aoi21_0/A1 and A2 at 354.3 ps of slew at SS (limit 320); mended at bcc7dbc"
clean-gates,2026-12-27,351f12a,wab_top_eco_error_mask,signoff,,,,,0,2458.3,22700,"same run; SIGNOFF FAIL on electrical, the same two pins; mended at bcc7dbc"
rec-mask-mend,2026-12-27,bcc7dbc,wab_top_error_mask,signoff,66.7,,5.0,,0,2455.7,22701,"mask ECO mended (no tap from a weak driver far from the cluster; slew and load checked at the mask stage); layouts of the clean run at 351f12a, mask revisions built again; make signoff-wab_top_error_mask --record; SIGNOFF PASS, 30 checks; frozen 0 changes; flat +36.4 / +4.1 ps; IR 1.28%; 225.00 mW; 32 spares rewired, 53 nets routed again"
rec-mask-mend,2026-12-27,bcc7dbc,wab_top_eco_error_mask,signoff,66.6,,5.0,,0,2458.3,22700,"same build; SIGNOFF PASS, 30 checks; frozen 0 changes; flat +29.5 / +4.1 ps; IR 1.28%; 225.77 mW; 32 spares rewired, 53 nets routed again"
