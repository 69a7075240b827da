include = "signoff/nht16_1250.limits.toml"
# Grade nht16_1250: nht16 at 1,250 MHz on nht16's outline and pins. Its RTL is nht16's file list
# (nht16_1250/design.json), and its bench is that of release 1.2 as for nht16.
design = "nht16_1250/design.json"

# cfg_clk is core_clk divided by two beside the PLL, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/nht16_1250/synth/nht_synth.v"
def = "build/nht16_1250/final/nht.def"
gds = "build/nht16_1250/final/nht.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nht16_1250_func.sdc"]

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
input_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.324]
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

# Hand-off views of the grade, committed in views/ and rebuilt by make DESIGN=nht16_1250 views
[[rebuilt]]
committed = "views/nht16_1250.lef"
built = "build/nht16_1250/views/nht16_1250.lef"

[[rebuilt]]
committed = "views/nht16_1250_*.lib"
built = "build/nht16_1250/views/nht16_1250_*.lib"
