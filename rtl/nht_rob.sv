// The reorder buffer of one pipe. Each of the 14 data slots loads the bank result bus whose
// one-hot select names it, so we need not know at accept time which bank answers or when.
// Slot s serves the accepts at cycles s, s + 14 and so on, and one owner's write lands between A3
// and A15 while the next owner's comes at A17 or later. We read the slot into the release register
// at A16 and register the corrected result at the outputs at A17.

module nht_rob #(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    acc_valid,
  input  logic                    acc_range,
  input  logic [3:0]              slot_now,
  input  logic [NUM_BANKS*64-1:0] bank_codeword,
  input  logic [NUM_BANKS*14-1:0] bank_select,
  output logic                    rsp_valid,
  output logic [56:0]             rsp_data,
  output logic                    rsp_uncorrectable,
  output logic                    cnt_corrected,
  output logic                    cnt_uncorrectable
);

  localparam int SLOT_COUNT = 14;
  localparam int STAGES = 16;

  // Accept shift register
  // A shift register keeps no pointers and makes the 17-edge release fixed by construction.
  logic [STAGES-1:0] accept_valid;
  logic [STAGES-1:0] accept_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= '0;
    end else begin
      accept_valid <= {accept_valid[STAGES-2:0], acc_valid};
    end
  end

  always_ff @(posedge clk) begin
    accept_range <= {accept_range[STAGES-2:0], acc_range};
  end

  // Return crossbar
  logic [NUM_BANKS-1:0] slot_banks [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] slot_load;
  logic [63:0] slot_next [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] slot_clock;
  logic [63:0] slot_data [SLOT_COUNT];

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : slot
    for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
      assign slot_banks[s][b] = bank_select[b * SLOT_COUNT + s];
    end

    assign slot_load[s] = |slot_banks[s];

    always_comb begin
      slot_next[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        slot_next[s] = slot_next[s] | ({64{slot_banks[s][b]}} & bank_codeword[b * 64 +: 64]);
      end
    end

    nht_clock_gate slot_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[s])
    );

    logic [63:0] data;

    always_ff @(posedge slot_clock[s]) begin
      data <= slot_next[s];
    end

    assign slot_data[s] = data;
  end

  // Release pointer
  // The ingress tags an accept with slot_now of its accept cycle, one cycle before acc_valid shows
  // it. We read that slot 16 cycles after the accept cycle, when slot_now is 2 ahead of the tag, so
  // the pointer register loads slot_now - 1 one cycle earlier.
  logic [3:0] release_slot;
  logic [SLOT_COUNT-1:0] release_select;

  assign release_slot = (slot_now == 4'd0) ? 4'(SLOT_COUNT - 1) : slot_now - 4'd1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      release_select[s] <= (release_slot == 4'(s));
    end
  end

  // Release register
  logic [63:0] release_next;
  logic [63:0] release_data;

  always_comb begin
    release_next = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      release_next = release_next | ({64{release_select[s]}} & slot_data[s]);
    end
  end

  always_ff @(posedge clk) begin
    release_data <= release_next;
  end

  // Correction
  logic [56:0] release_fixed;
  logic release_corrected;
  logic release_uncorrectable;
  logic result_valid;
  logic result_lookup;

  nht_secded_dec release_decoder (
    .codeword      (release_data),
    .data          (release_fixed),
    .corrected     (release_corrected),
    .uncorrectable (release_uncorrectable)
  );

  assign result_valid = accept_valid[STAGES-1];
  assign result_lookup = result_valid & ~accept_range[STAGES-1];

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_uncorrectable <= 1'b0;
      cnt_corrected <= 1'b0;
      cnt_uncorrectable <= 1'b0;
    end else begin
      rsp_valid <= result_valid;
      rsp_data <= {57{result_lookup}} & release_fixed;
      rsp_uncorrectable <= result_valid & (accept_range[STAGES-1] | release_uncorrectable);
      cnt_corrected <= result_lookup & release_corrected;
      cnt_uncorrectable <= result_lookup & release_uncorrectable;
    end
  end

  // Checks
  // The registers below feed only the assertions.
  logic [SLOT_COUNT-1:0] check_slot_full;
  logic [STAGES:0] check_accepts;
  logic [3:0] check_slot_before;
  logic check_rst_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_slot_full <= '0;
      check_accepts <= '0;
    end else begin
      check_slot_full <= (check_slot_full & ~release_select) | slot_load;
      check_accepts <= {check_accepts[STAGES-1:0], acc_valid};
    end
  end

  always_ff @(posedge clk) begin
    check_slot_before <= slot_now;
    check_rst_before <= rst;
  end

  // Reset seen
  // The checks start after the first reset, because the state before it is arbitrary. The
  // register feeds only assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : slot_check
    one_bank_per_slot: assert property (@(posedge clk)
      (rst !== 1'b0) || !reset_seen || ((slot_banks[s] & (slot_banks[s] - 1'b1)) == '0));

    one_write_per_owner: assert property (@(posedge clk)
      (rst !== 1'b0) || !reset_seen || !(slot_load[s] && check_slot_full[s]));

    no_write_at_release: assert property (@(posedge clk)
      (rst !== 1'b0) || !reset_seen || !(slot_load[s] && release_select[s]));

    full_at_release_for_lookup: assert property (@(posedge clk)
      (rst !== 1'b0) || !reset_seen || !release_select[s] || (check_slot_full[s] == (accept_valid[STAGES-2] & ~accept_range[STAGES-2])));
  end

  slot_counter_steps: assert property (@(posedge clk)
    (rst !== 1'b0) || !reset_seen || check_rst_before || (slot_now == ((check_slot_before == 4'(SLOT_COUNT - 1)) ? 4'd0 : check_slot_before + 4'd1)));

  release_after_17_edges: assert property (@(posedge clk)
    (rst !== 1'b0) || !reset_seen || (rsp_valid == check_accepts[STAGES]));

  zero_between_results: assert property (@(posedge clk)
    (rst !== 1'b0) || !reset_seen || rsp_valid || (rsp_data == '0 && !rsp_uncorrectable && !cnt_corrected && !cnt_uncorrectable));

endmodule
