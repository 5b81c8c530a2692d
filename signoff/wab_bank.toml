include = "signoff/wab_bank.limits.toml"
design = "designs/wab_bank.json"

[files]
synth = "build/wab_bank/synth/synth.v"
def = "build/wab_bank/final/final.def"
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
