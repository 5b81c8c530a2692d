include = "signoff/wab_seq.limits.toml"
design = "designs/wab_seq.json"

[files]
synth = "build/wab_seq/synth/synth.v"
def = "build/wab_seq/final/final.def"
gds = "build/wab_seq/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wab_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_seq_shift.sdc"]

# Scan is stitched in the layout; the scan outputs are rewired there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the first global placement"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]
