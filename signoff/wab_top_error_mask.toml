include = "signoff/wab_top.limits.toml"
design = "designs/wab_top_error_mask.json"

# As for the base: DRC reads the merged GDS with all five partitions.
patience = 3

# The error mask revision of the base, built by flow/eco_mask.tcl on the
# base's routed top. Synthesis of the patched RTL is the reference for
# equivalence only.
[files]
synth = "build/wab_top_error_mask/synth/synth.v"
def = "build/wab_top_error_mask/final/final.def"
gds = "build/wab_top_error_mask/final/final.gds"

# Metal only: every cell of the base, fill included, stays where it is, and
# the mask logic is made of spare cells that the base already holds.
[frozen]
start = "build/wab_top/final/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "the error mask is added by a metal-only ECO on the base's routed top: spare cells are rewired and only the changed nets are routed again"

[[mode]]
name = "func"
sdc = ["constraints/wab_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wab_top_shift.sdc"]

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

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# Media addresses are line addresses, so their byte offset is always 0.
[[allow]]
what = "constant_output"
names = ["media_rd_addr[0]", "media_rd_addr[1]", "media_rd_addr[2]", "media_rd_addr[3]", "media_rd_addr[4]", "media_rd_addr[5]", "media_wr_addr[0]", "media_wr_addr[1]", "media_wr_addr[2]", "media_wr_addr[3]", "media_wr_addr[4]", "media_wr_addr[5]"]
reason = "media transfers are whole 64-byte lines, so the byte offset of each media address is 0 by the interface specification"

# Host addresses name a 64-byte line, so their byte offset is not read.
[[allow]]
what = "unread_input"
names = ["host_rd_addr[0]", "host_rd_addr[1]", "host_rd_addr[2]", "host_rd_addr[3]", "host_rd_addr[4]", "host_rd_addr[5]", "host_wr_addr[0]", "host_wr_addr[1]", "host_wr_addr[2]", "host_wr_addr[3]", "host_wr_addr[4]", "host_wr_addr[5]"]
reason = "host transfers are whole 64-byte lines, so the interface specification ignores the byte offset of each host address"

# The external reset is asynchronous to clk and enters a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from outside the block, unrelated to clk"

# The functional constraints cut setup from the scan inputs, which carry no
# data while scan_en is 0, so the search takes them as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 every scan flop takes D, so scan_in reaches no register or output in this mode: equiv and rtl prove the netlist with scan_in free, and the shift mode times these paths"

# Hardened partitions, with the views that their own layout writes
[[macro]]
name = "wab_bank"
lef = "build/wab_bank/views/wab_bank.lef"
gds = "build/wab_bank/final/final.gds"
lib = { slow = "build/wab_bank/views/wab_bank_slow.lib", typical = "build/wab_bank/views/wab_bank_typical.lib", fast = "build/wab_bank/views/wab_bank_fast.lib" }

[[macro]]
name = "wab_seq"
lef = "build/wab_seq/views/wab_seq.lef"
gds = "build/wab_seq/final/final.gds"
lib = { slow = "build/wab_seq/views/wab_seq_slow.lib", typical = "build/wab_seq/views/wab_seq_typical.lib", fast = "build/wab_seq/views/wab_seq_fast.lib" }
