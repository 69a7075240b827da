// Next-hop table shared by four pipes. Each pipe's ingress hashes its index onto one of the
// banks, every bank queues and arbitrates the requests of all pipes oldest first, and each
// pipe's reorder buffer collects the bank results and releases them in accept order, 18 cycles
// after accept. The table port and the AXI4-Lite registers reach the banks through a slot
// reserved every 32 cycles.
module nht_top #(
  parameter int NUM_BANKS = 16
) (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [51:0]   req_index,

  output logic [3:0]    rsp_valid,
  output logic [3:0]    rsp_uncorrectable,
  output logic [227:0]  rsp_data,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic [2:0]    axi_awprot,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  input  logic [2:0]    axi_arprot,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  localparam int PIPES = 4;
  localparam int SLOT_COUNT = 14;

  logic                              core_clk_root;
  logic                              cfg_clk_root;
  logic                              core_rst_n_sync;
  logic                              cfg_rst_n_sync;
  logic                              core_reset;
  logic                              cfg_reset;

  logic [4:0]                        cycle_count;
  logic [3:0]                        slot_now;

  logic [PIPES-1:0][NUM_BANKS-1:0]   ingress_valid;
  logic [PIPES-1:0][8:0]             ingress_offset;
  logic [PIPES-1:0][3:0]             ingress_tag;
  logic [PIPES-1:0][4:0]             ingress_stamp;
  logic [PIPES-1:0][NUM_BANKS-1:0]   ingress_pop;
  logic [PIPES-1:0]                  acc_valid;
  logic [PIPES-1:0]                  acc_range;
  logic [PIPES-1:0]                  hold_active;
  logic [PIPES-1:0]                  range_pulse;

  logic [NUM_BANKS-1:0][PIPES-1:0]   bank_pop;
  logic [NUM_BANKS-1:0]              head_waited;
  logic [NUM_BANKS-1:0][63:0]        bank_codeword;
  logic [NUM_BANKS-1:0][PIPES*SLOT_COUNT-1:0] bank_select;
  logic [NUM_BANKS-1:0]              bank_table;
  logic [PIPES-1:0][NUM_BANKS-1:0][SLOT_COUNT-1:0] rob_select;

  logic [PIPES-1:0]                  corrected_pulse;
  logic [PIPES-1:0]                  uncorrectable_pulse;

  logic [NUM_BANKS-1:0]              tp_valid;
  logic                              tp_write;
  logic [7:0]                        tp_row;
  logic                              tp_half;
  logic [127:0]                      tp_wdata;

  logic                              cmd_toggle;
  logic                              cmd_read;
  logic [3:0]                        cmd_bank;
  logic [7:0]                        cmd_row;
  logic                              cmd_half;
  logic [56:0]                       cmd_data0;
  logic [56:0]                       cmd_data1;
  logic [5:0]                        inject_bit_a;
  logic                              inject_enable_a;
  logic [5:0]                        inject_bit_b;
  logic                              inject_enable_b;
  logic [1:0]                        inject_entry;
  logic                              done_toggle;
  logic [56:0]                       readback_data;
  logic                              readback_corrected;
  logic                              readback_uncorrectable;
  logic [4:0][15:0]                  counter_value;
  logic [4:0]                        counter_clear;

  // Clock roots
  nht_clock_mux u_core_clock_mux (
    .clk      (core_clk),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk_root)
  );

  nht_clock_mux u_cfg_clock_mux (
    .clk      (cfg_clk),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (cfg_clk_root)
  );

  // Reset synchronizers
  // The core reset is synchronized on cfg_clk, whose edges are core edges too, so the core
  // domain enters and leaves reset only at a cfg edge. The AXI readies can then be gated by
  // it within a cfg cycle; from a core edge between cfg edges that path would have 80 ps.
  nht_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (cfg_clk_root),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  nht_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk (cfg_clk_root),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;
  assign cfg_reset = ~cfg_rst_n_sync;

  // Stamp, table phase and data slot
  always_ff @(posedge core_clk_root) begin
    if (core_reset) begin
      cycle_count <= '0;
      slot_now <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
      slot_now <= (slot_now == 4'(SLOT_COUNT - 1)) ? 4'd0 : slot_now + 4'd1;
    end
  end

  // Ingress, one per pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_ingress
    nht_ingress #(
      .NUM_BANKS (NUM_BANKS)
    ) u_ingress (
      .clk         (core_clk_root),
      .rst         (core_reset),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_index   (req_index[13*p +: 13]),
      .slot_now    (slot_now),
      .stamp_now   (cycle_count),
      .pop_in      (ingress_pop[p]),
      .out_valid   (ingress_valid[p]),
      .out_offset  (ingress_offset[p]),
      .out_tag     (ingress_tag[p]),
      .out_stamp   (ingress_stamp[p]),
      .acc_valid   (acc_valid[p]),
      .acc_range   (acc_range[p]),
      .hold_active (hold_active[p]),
      .range_pulse (range_pulse[p])
    );
  end

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [PIPES-1:0] arrival;

    for (genvar p = 0; p < PIPES; p++) begin : g_pipe
      assign arrival[p] = ingress_valid[p][b];
      assign ingress_pop[p][b] = bank_pop[b][p];
      assign rob_select[p][b] = bank_select[b][SLOT_COUNT*p +: SLOT_COUNT];
    end

    nht_bank #(
      .BANK_ID (b)
    ) u_bank (
      .clk          (core_clk_root),
      .rst          (core_reset),
      .scan_en      (scan_en),
      .arr_valid    (arrival),
      .arr_offset   (ingress_offset),
      .arr_tag      (ingress_tag),
      .arr_stamp    (ingress_stamp),
      .pop          (bank_pop[b]),
      .head_waited  (head_waited[b]),
      .tp_valid     (tp_valid[b]),
      .tp_write     (tp_write),
      .tp_row       (tp_row),
      .tp_half      (tp_half),
      .tp_wdata     (tp_wdata),
      .res_codeword (bank_codeword[b]),
      .res_select   (bank_select[b]),
      .res_table    (bank_table[b])
    );
  end

  // Reorder buffers and result ports
  for (genvar p = 0; p < PIPES; p++) begin : g_rob
    nht_rob #(
      .NUM_BANKS (NUM_BANKS)
    ) u_rob (
      .clk               (core_clk_root),
      .rst               (core_reset),
      .scan_en           (scan_en),
      .acc_valid         (acc_valid[p]),
      .acc_range         (acc_range[p]),
      .slot_now          (slot_now),
      .bank_codeword     (bank_codeword),
      .bank_select       (rob_select[p]),
      .rsp_valid         (rsp_valid[p]),
      .rsp_data          (rsp_data[57*p +: 57]),
      .rsp_uncorrectable (rsp_uncorrectable[p]),
      .cnt_corrected     (corrected_pulse[p]),
      .cnt_uncorrectable (uncorrectable_pulse[p])
    );
  end

  // Table port and counters
  nht_table_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_table_port (
    .clk                    (core_clk_root),
    .core_reset             (core_reset),
    .cfg_reset              (cfg_reset),
    .cycle_count            (cycle_count),
    .cmd_toggle             (cmd_toggle),
    .cmd_read               (cmd_read),
    .cmd_bank               (cmd_bank),
    .cmd_row                (cmd_row),
    .cmd_half               (cmd_half),
    .cmd_data0              (cmd_data0),
    .cmd_data1              (cmd_data1),
    .inject_bit_a           (inject_bit_a),
    .inject_enable_a        (inject_enable_a),
    .inject_bit_b           (inject_bit_b),
    .inject_enable_b        (inject_enable_b),
    .inject_entry           (inject_entry),
    .done_toggle            (done_toggle),
    .readback_data          (readback_data),
    .readback_corrected     (readback_corrected),
    .readback_uncorrectable (readback_uncorrectable),
    .tp_valid               (tp_valid),
    .tp_write               (tp_write),
    .tp_row                 (tp_row),
    .tp_half                (tp_half),
    .tp_wdata               (tp_wdata),
    .res_table              (bank_table),
    .res_codeword           (bank_codeword),
    .corrected_pulse        (corrected_pulse),
    .uncorrectable_pulse    (uncorrectable_pulse),
    .hold_active            (hold_active),
    .head_waited            (head_waited),
    .range_pulse            (range_pulse),
    .counter_clear          (counter_clear),
    .counter_value          (counter_value)
  );

  // AXI4-Lite registers
  nht_cfg #(
    .NUM_BANKS (NUM_BANKS)
  ) u_cfg (
    .clk                    (cfg_clk_root),
    .cfg_reset              (cfg_reset),
    .core_reset             (core_reset),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_awprot             (axi_awprot),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arprot             (axi_arprot),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .cmd_toggle             (cmd_toggle),
    .cmd_read               (cmd_read),
    .cmd_bank               (cmd_bank),
    .cmd_row                (cmd_row),
    .cmd_half               (cmd_half),
    .cmd_data0              (cmd_data0),
    .cmd_data1              (cmd_data1),
    .inject_bit_a           (inject_bit_a),
    .inject_enable_a        (inject_enable_a),
    .inject_bit_b           (inject_bit_b),
    .inject_enable_b        (inject_enable_b),
    .inject_entry           (inject_entry),
    .done_toggle            (done_toggle),
    .readback_data          (readback_data),
    .readback_corrected     (readback_corrected),
    .readback_uncorrectable (readback_uncorrectable),
    .counter_value          (counter_value),
    .counter_clear          (counter_clear)
  );

  // Scan
  // The chains are stitched after placement, so the scan outputs stay tied low here and the
  // scan inputs have no load until then.
  assign scan_out = '0;

  // Unused inputs
  // The scan inputs reach the flops only once the chains are stitched in layout.
  logic unused_inputs;

  assign unused_inputs = ^scan_in;

endmodule
