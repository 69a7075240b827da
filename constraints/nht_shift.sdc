# Scan shift mode of nht (times in ps, capacitance in fF)

# Clocks
create_clock -name scan_clk -period 5000 -waveform {0 2500} [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Shift mode selects scan_clk at both clock muxes, so one clock reaches every flop.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop loads SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# Scan data, north edge
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 760 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 760 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The functional ports stand still while the chains shift; they get the north-edge budget on
# scan_clk so that no port is left untimed.
set held_inputs [get_ports {req_valid[*] req_index[*] axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set held_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_uncorrectable[*] rsp_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$scan_outside -max 760 $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max 760 $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs

# Resets
# Both reset pins are asynchronous and enter through two-flop synchronizers, so only the wire
# to the first stage is bounded and its hold check is dropped.
set_max_delay 840 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The hold check of an asynchronous pin has no meaning; the synchronizer takes the metastability.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
