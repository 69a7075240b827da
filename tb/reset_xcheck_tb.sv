// Four-state reset check: no control output unknown after the minimum resets, inputs idle
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CORE_HALF_PERIOD = 0.42;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [3:0]    req_ready;
  logic [3:0]    rsp_valid;
  logic [3:0]    rsp_uncorrectable;
  logic [227:0]  rsp_data;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [7:0]    scan_out;

  nht_top dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .req_valid         (4'd0),
    .req_ready         (req_ready),
    .req_index         (52'd0),
    .rsp_valid         (rsp_valid),
    .rsp_uncorrectable (rsp_uncorrectable),
    .rsp_data          (rsp_data),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awaddr        (12'd0),
    .axi_awprot        (3'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b0),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (12'd0),
    .axi_arprot        (3'd0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b0),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // Clocks
  // cfg_clk turns at every rising core_clk edge, so its rising edges meet every other core edge.
  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // Resets at their minimum length
  int core_reset_cycles = 8;
  int cfg_reset_cycles = 4;
  int check_cycles = 200;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
  end

  // Control outputs, checked in the middle of every core_clk cycle once both pins are released
  int unknown_cycles = 0;
  int first_unknown = -1;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    if ($isunknown(rsp_valid)) names = {names, " rsp_valid"};
    if ($isunknown(rsp_uncorrectable)) names = {names, " rsp_uncorrectable"};
    if ($isunknown(rsp_data)) names = {names, " rsp_data"};
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    return names;
  endfunction

  initial begin
    string names;
    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_rst_n === 1'b1 && cfg_rst_n === 1'b1);
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge core_clk);
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("XCHECK unknown in cycle %0d after the reset pins rose:%s", cycle, names);
        end
      end
    end
    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: control outputs unknown in %0d of %0d cycles, first in cycle %0d",
             unknown_cycles, check_cycles, first_unknown);
    end else begin
      $display("XCHECK PASS: no control output unknown in %0d core cycles after resets of %0d core and %0d cfg cycles",
               check_cycles, core_reset_cycles, cfg_reset_cycles);
    end
    $finish;
  end

endmodule
