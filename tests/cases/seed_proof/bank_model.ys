# Flat model of one wab_bank copy for the sequential equivalence run
read_verilog -sv @DIR@/macro_stubs.v
read_slang --ignore-assertions @RTL@/wab_pkg.sv @RTL@/wab_bank.sv @RTL@/wab_bank_drain.sv @RTL@/wab_bank_index.sv @RTL@/wab_bank_log.sv @RTL@/wab_bank_lookup.sv @RTL@/wab_bank_write_queue.sv @RTL@/wab_clock_gate.sv @RTL@/wab_sram_index.sv @RTL@/wab_sram_line.sv @RTL@/wab_sram_meta.sv @INDEX_MODEL@ sim/cells/ICGx2_ASAP7_75t_L.sv --top wab_bank
hierarchy -top wab_bank
proc
flatten
memory -nomap
memory_map
opt_clean

# macro pins become ports, compared and fed alike in both copies
expose -evert wab_bank/u_data0.u_ram
expose -evert wab_bank/u_data1.u_ram
expose -evert wab_bank/u_data2.u_ram
expose -evert wab_bank/u_data3.u_ram
expose -evert wab_bank/u_meta.u_ram

# clock gates become enables on the bank clock
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*

# start state of this copy
@START@

formalff -clk2ff
setundef -undriven -zero
setundef -init -zero
opt -fast -noff
dffunmap
techmap
opt -fast -noff
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map @OUT@.map @OUT@.aig
