# Biberach-NHT, 16-bank derivative, level nht16: the specification's limits.
# Same clocks, modes, ports and targets as level nht; sixteen banks, 8,192 entries.
# Timing targets at SS 0.63 V 100 C, hold also at FF 0.77 V 0 C.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells with sixteen SRAMs; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop at the slow corner, 4 mW for each SRAM.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.680
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# Every port: driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Lookup requests, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Lookup results, east edge
[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite on cfg_clk, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan data in shift mode, north edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Four lookups per cycle offered on all pipes, uniformly random indexes
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.98

# Every result exactly 18 cycles after its accept
[[goal]]
figure = "bench_latency_cycles"
min = 18
max = 18

# Outline fixed at RTL freeze: die 342.360 x 215.460 um, 1.6 times wider than tall,
# from 46% utilization of the frozen 16-bank netlist.
[[goal]]
figure = "die_area_um2"
min = 73764
max = 73765
