# Biberach-NHT, 1,250 MHz grade of the 16-bank derivative, level nht16_1250: the specification's
# limits. Function, banks, modes, ports, outline and targets as level nht16; core_clk 800 ps and
# cfg_clk 1.6 ns. The port budgets keep their share of the period: 380/840, 340/840 and 760/1680.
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
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.600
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
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.324]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Lookup results, east edge
[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.324]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite on cfg_clk, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.724]
output_ns = [0.0, 0.724]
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

# Four lookups per cycle offered on all pipes, uniformly random indexes (5.0 Gpps at 1,250 MHz)
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.98

# Every result exactly 18 cycles after its accept
[[goal]]
figure = "bench_latency_cycles"
min = 18
max = 18

# The outline of nht16, so that either grade drops into the same place on the chip:
# die 342.360 x 215.460 um.
[[goal]]
figure = "die_area_um2"
min = 73764
max = 73765
