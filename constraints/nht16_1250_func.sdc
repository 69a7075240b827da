# Functional mode of the 1,250 MHz grade nht16_1250 (times in ps, capacitance in fF)

# Clocks
create_clock -name core_clk -period 800 -waveform {0 400} [get_ports core_clk]
create_clock -name cfg_clk -period 1600 -waveform {0 800} [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode selects core_clk and cfg_clk at the clock muxes.
set_case_analysis 0 [get_ports scan_mode]
# Every scan flop loads D, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# Lookup requests, west edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 362 [get_ports {req_valid[*] req_index[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid[*] req_index[*]}]
set_output_delay {*}$core_outside -max 324 [get_ports {req_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready[*]}]

# Lookup results, east edge
set_output_delay {*}$core_outside -max 324 [get_ports {rsp_valid[*] rsp_uncorrectable[*] rsp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rsp_valid[*] rsp_uncorrectable[*] rsp_data[*]}]

# AXI4-Lite, north edge
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 724 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 724 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan data, north edge
# The scan data pins carry nothing in functional mode, but the chains run through functional
# flops; they keep the pipes' budgets on core_clk so that no port is left untimed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 362 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 324 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Resets
# Both reset pins are asynchronous and enter through two-flop synchronizers, so only the wire
# to the first stage is bounded (one core_clk period) and its hold check is dropped.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The hold check of an asynchronous pin has no meaning; the synchronizer takes the metastability.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
