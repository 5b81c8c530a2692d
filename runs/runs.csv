run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-25,6287dbf,wab_bank,synth,0.00,0.00,,,,11651.4,22032,"estimated slack with wires -8 ps; ideal worst slack 48.57 ps; SLVT 9.4%; EPOCHS 16, first full synthesis of all three levels"
synth-1,2026-12-25,6287dbf,wab_seq,synth,0.00,0.00,,,,4628.1,20228,"estimated slack with wires 2 ps; ideal worst slack 46.74 ps; SLVT 1.3%; EPOCHS 16, first full synthesis of all three levels"
synth-1,2026-12-25,6287dbf,wab_top,synth,0.00,0.00,,,,684.9,4660,"estimated slack with wires -11 ps; ideal worst slack 13.39 ps; SLVT 0.5%; EPOCHS 16, first full synthesis of all three levels"
