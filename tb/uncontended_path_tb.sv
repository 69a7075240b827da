// Uncontended path: edges from accept to the reorder-buffer write of a lone lookup
`timescale 1ns / 1ps

module uncontended_path_tb;

  localparam realtime CORE_HALF_PERIOD = 0.42;
  localparam int PIPES = 4;
  localparam int INDEXES = 16;
  localparam int GAP_CYCLES = 25;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [3:0]    req_valid = '0;
  logic [51:0]   req_index = '0;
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
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_index         (req_index),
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
    .axi_bready        (1'b1),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (12'd0),
    .axi_arprot        (3'd0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b1),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // Clocks, edges aligned
  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // Slot writes of each reorder buffer
  // The ports can't show the cycle in which a slot register loads, so the testbench reads the
  // load enables of the slot clock gates.
  logic [PIPES-1:0] slot_write;

  for (genvar p = 0; p < PIPES; p++) begin : probe
    assign slot_write[p] = |dut.g_rob[p].u_rob.slot_load;
  end

  // Lone lookups
  // Each pipe sends one lookup at a time into an idle design, for index 0 to 15, which spreads
  // them over the banks. Inputs change at the falling edge.
  int limit = 10;
  int longest = 0;
  int shortest = 1000;
  int release_edges = 0;
  int failures = 0;

  task automatic lone_lookup(input int pipe, input logic [12:0] index, output int write_edge, output int release_edge);
    int edges;
    write_edge = -1;
    release_edge = -1;
    @(negedge core_clk);
    if (req_ready[pipe] !== 1'b1 || slot_write !== '0) begin
      $error("PATH FAIL: pipe %0d not ready, or the design not idle, before a lone lookup", pipe);
      failures++;
    end
    req_valid[pipe] = 1'b1;
    req_index[13*pipe +: 13] = index;
    @(negedge core_clk);
    req_valid[pipe] = 1'b0;
    req_index[13*pipe +: 13] = '0;

    // The lookup was accepted at edge A0, just passed. A write enable seen at a falling edge
    // loads the slot at the next rising edge.
    for (edges = 1; edges <= GAP_CYCLES; edges++) begin
      if (slot_write !== '0) begin
        if (slot_write != (PIPES'(1) << pipe) || write_edge >= 0) begin
          $error("PATH FAIL: stray slot write %b after a lone lookup of pipe %0d", slot_write, pipe);
          failures++;
        end
        write_edge = edges;
      end
      @(negedge core_clk);
      if (rsp_valid[pipe] === 1'b1 && release_edge < 0) begin
        release_edge = edges;
      end
    end
  endtask

  initial begin
    int write_edge;
    int release_edge;
    void'($value$plusargs("limit=%d", limit));

    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (GAP_CYCLES) @(negedge core_clk);

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index < INDEXES; index++) begin
        lone_lookup(pipe, 13'(index), write_edge, release_edge);
        if (write_edge < 0) begin
          $error("PATH FAIL: pipe %0d index %0d wrote no slot within %0d edges", pipe, index, GAP_CYCLES);
          failures++;
          continue;
        end
        longest = (write_edge > longest) ? write_edge : longest;
        shortest = (write_edge < shortest) ? write_edge : shortest;
        release_edges = (release_edge > release_edges) ? release_edge : release_edges;
      end
    end

    $display("PATH uncontended: slot write at A%0d to A%0d after accept, result registered at A%0d, %0d lookups",
             shortest, longest, release_edges, PIPES * INDEXES);
    if (longest > limit) begin
      $error("PATH FAIL: the uncontended path takes %0d cycles, over %0d", longest, limit);
      failures++;
    end
    if (failures == 0) begin
      $display("PATH PASS: uncontended path %0d cycles, limit %0d", longest, limit);
    end
    $finish;
  end

endmodule
