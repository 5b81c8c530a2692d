include = "signoff/wab_bank.limits.toml"
design = "designs/wab_bank.json"

# The hold ECO times the routed layout on this extraction: -D stage=route
[vars]
stage = "final"

[files]
synth = "build/wab_bank/synth/synth.v"
def = "build/wab_bank/$stage/$stage.def"
gds = "build/wab_bank/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wab_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_bank_shift.sdc"]

# Scan is stitched in the layout; the scan outputs are rewired there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the first global placement"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# Partition ports are registered at the edge; the partition side keeps 20% of
# the period and the top's wire and the far register take the other 80%.
# Each input may count on 4% of the period as its minimum delay: in flat
# timing at FF every one arrives at least 45.1 ps after the partition's own
# mean clock (runs/clock_arrival.rst), and the top's flat hold check holds it.
[[timing.port]]
name = "*"
input_pct = [4, 80]
output_pct = [0, 80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The set index hashes seed bits 7 to 2 only. Bits 1 and 0 choose the bank,
# which the top does, and no hash reads bits 15 to 8.
[[allow]]
what = "unread_input"
names = ["cfg_seed[0]", "cfg_seed[1]", "cfg_seed[8]", "cfg_seed[9]", "cfg_seed[10]", "cfg_seed[11]",
         "cfg_seed[12]", "cfg_seed[13]", "cfg_seed[14]", "cfg_seed[15]"]
reason = "the bank hashes only cfg_seed[7:2] into its set index; the bank select bits [1:0] are used in the top and bits [15:8] by no hash"

# The bank is tested where it stands, in the top's bench, which also holds
# the sequencer's descriptor memory.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]
