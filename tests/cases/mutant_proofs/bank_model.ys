# Flat model of one wab_bank copy, with the metadata and index macros as their simulation models
read_verilog -sv @DIR@/line_macro_stub.v
read_slang --ignore-assertions @RTL@/wab_pkg.sv @RTL@/wab_bank.sv @RTL@/wab_bank_drain.sv @RTL@/wab_bank_index.sv @RTL@/wab_bank_log.sv @RTL@/wab_bank_lookup.sv @RTL@/wab_bank_write_queue.sv @RTL@/wab_clock_gate.sv @RTL@/wab_sram_index.sv @RTL@/wab_sram_line.sv @RTL@/wab_sram_meta.sv sim/macros/fakeram_256x64.sv sim/macros/fakeram7_64x256.sv sim/cells/ICGx2_ASAP7_75t_L.sv --top wab_bank
hierarchy -top wab_bank
proc
flatten
memory -nomap
memory_map
opt_clean

# line macro pins become ports, compared and fed alike in both copies
expose -evert t:fakeram_256x128

# clock gates become enables on the bank clock
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*

# Every flop is on the global clock now. The clock net is tied low, so each clock gate's
# latch passes the enable of its cycle.
formalff -clk2ff
delete -input w:clk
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
