// Scan shift through every chain of the layout's netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SCAN_HALF_PERIOD = 2.5;

  logic               scan_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [3:0]         req_ready;
  logic [3:0]         rsp_valid;
  logic [3:0]         rsp_uncorrectable;
  logic [227:0]       rsp_data;
  logic               axi_awready;
  logic               axi_wready;
  logic               axi_bvalid;
  logic [1:0]         axi_bresp;
  logic               axi_arready;
  logic               axi_rvalid;
  logic [31:0]        axi_rdata;
  logic [1:0]         axi_rresp;

  // Shift mode: scan_clk on both clock roots, every flop loading SI, functional inputs still
  nht_top dut (
    .core_clk          (1'b0),
    .cfg_clk           (1'b0),
    .scan_clk          (scan_clk),
    .core_rst_n        (1'b0),
    .cfg_rst_n         (1'b0),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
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

  always #(SCAN_HALF_PERIOD) scan_clk = ~scan_clk;

  // Chain lengths and polarity from the layout
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int scan_flops;
  int extra_bits = 64;
  int seed = 1;

  function automatic int required_plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "SCAN FAIL: plusarg +%s is missing", name);
    end
    return value;
  endfunction

  // Shift pattern
  // Every flop starts unknown, so a chain of N flops shows a known scan_out first after exactly
  // N edges. From then on it must repeat the pattern N edges late, inverted where the chain
  // holds an odd number of inverting stages.
  bit pattern [CHAINS][$];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    int shifts;
    int total;
    int failures;
    int position;
    int chain_count;
    logic expected;

    chain_count = required_plusarg("chains");
    if (chain_count != CHAINS) begin
      $fatal(1, "SCAN FAIL: the layout has %0d chains, the testbench drives %0d", chain_count, CHAINS);
    end
    shifts = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = required_plusarg($sformatf("chain_length_%0d", c));
      chain_invert[c] = required_plusarg($sformatf("chain_invert_%0d", c));
      total += chain_length[c];
      if (chain_length[c] > shifts) begin
        shifts = chain_length[c];
      end
    end
    scan_flops = required_plusarg("scan_flops");
    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));
    shifts += extra_bits;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < shifts; k++) begin
        pattern[c].push_back($urandom_range(1, 0));
      end
      measured[c] = -1;
    end

    // Shift
    // The first bit stands before the first rising edge. Later inputs change and outputs are
    // read at the falling edges, half a period from either rising edge.
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    for (int edges = 1; edges <= shifts; edges++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] < 0 && !$isunknown(scan_out[c])) begin
          measured[c] = edges;
        end
        if (edges >= chain_length[c]) begin
          position = edges - chain_length[c];
          expected = pattern[c][position] ^ chain_invert[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
          end
        end
        if (edges < shifts) begin
          scan_in[c] = pattern[c][edges];
        end
      end
    end

    // Verdict
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] != chain_length[c] || mismatches[c] != 0) begin
        failures++;
        $error("SCAN FAIL chain %0d: %0d flops in the layout, scan_out known after %0d edges, %0d of %0d bits wrong",
               c, chain_length[c], measured[c], mismatches[c], compared[c]);
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d bits shifted through, %s", c, chain_length[c], compared[c],
                 chain_invert[c] ? "inverted" : "not inverted");
      end
    end
    if (total != scan_flops) begin
      failures++;
      $error("SCAN FAIL: the chains hold %0d flops, the layout %0d scan flops", total, scan_flops);
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift edges", CHAINS, total, shifts);
    end
    $finish;
  end

endmodule
