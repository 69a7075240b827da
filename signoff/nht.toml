include = "signoff/nht.limits.toml"
# Release 1.3: the final layout of release 1.2 with the metal-only change of eco/release_1_3.
# Release 1.2 is itself the final layout of release 1.1 with the change of eco/release_1_2. The
# RTL and testbench are the tree's with the patches of both, in a copy that make builds
# (build/nht_1_3/src).
design = "eco/release_1_3/design.json"

# cfg_clk is core_clk divided by two beside the PLL, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/nht_1_3/synth/nht_synth.v"
def = "build/nht_1_3/final/nht.def"
gds = "build/nht_1_3/final/nht.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nht_shift.sdc"]

# SRAM macro, with our own simulation model because the kit's ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Asynchronous resets into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own clock domain"

# Port budgets that the specification leaves open
# Scan data pins carry nothing in functional mode; they keep the pipes' budgets on core_clk.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In shift mode the functional ports are timed on scan_clk with the north edge's budget.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb"]
reason = "the slave ignores the protection types, and every accepted write writes the whole register, so the write strobes are not read"

# Scheduled offset of the skew schedule (doc/skew_schedule.rst)
[[timing.offset]]
name = ["*u_ingress.credit_*"]
reason = "the ingress credit registers end the req_index hash, the longest input stage, and are clocked about 30 ps after the other registers by delay buffers on their clock pins"

# Metal-only change on the final layout of release 1.2
# Every cell, fill and tap cell stays where it is, and the patch wires spare cells in on M1 to
# M4. The logic changes by design, so it is not held; equiv and rtl prove it against the RTL of
# release 1.3.
[frozen]
start = "build/nht_1_2/final/nht.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 changes the masks M1 to M4 and V1 to V3 of release 1.2 alone; the base layers and every mask from V4 up are those of release 1.2, and so of release 1.1"

# Hand-off views, committed in views/ and rebuilt by make views
[[rebuilt]]
committed = "views/nht.lef"
built = "build/nht_1_3/views/nht.lef"

[[rebuilt]]
committed = "views/nht_*.lib"
built = "build/nht_1_3/views/nht_*.lib"
