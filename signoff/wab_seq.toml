include = "signoff/wab_seq.limits.toml"
design = "designs/wab_seq.json"

# The hold ECO times the routed layout on this extraction: -D stage=route
[vars]
stage = "final"

[files]
synth = "build/wab_seq/synth/synth.v"
def = "build/wab_seq/$stage/$stage.def"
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

# The media write port crosses only the top's east strip, so it carries the
# top's 40% and 45% budgets plus the strip's wire, not the partition rule.
[[timing.port]]
name = "media_wr_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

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

# The sequencer knows from its own grants when a line arrives on the drain
# bus, so drain_valid feeds only the assertions that check it.
[[allow]]
what = "unread_input"
names = ["drain_valid"]
reason = "arrivals on the drain bus follow the sequencer's own grants at a fixed latency; drain_valid is read only by the assertions that check this"

# The sequencer is tested where it stands, in the top's bench, which also
# holds the banks' memories.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]
