// One pipe's ingress. We register every accepted request with its bank, offset, slot tag and
// stamp, and send it to its bank queue in the next cycle if this pipe holds a credit for that
// queue. Without a credit the request stays in the register as held, and ready is low until the
// bank's pop bit returns a credit. Each queue is worth two credits, taken when a request is sent.
module nht_ingress #(
  parameter int NUM_BANKS = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [12:0]          req_index,

  input  logic [3:0]           slot_now,
  input  logic [4:0]           stamp_now,

  input  logic [NUM_BANKS-1:0] pop_in,
  output logic [NUM_BANKS-1:0] out_valid,
  output logic [8:0]           out_offset,
  output logic [3:0]           out_tag,
  output logic [4:0]           out_stamp,

  output logic                 acc_valid,
  output logic                 acc_range,
  output logic                 hold_active,
  output logic                 range_pulse
);

  localparam int BANK_BITS = 4;

  logic [NUM_BANKS-1:0] index_onehot;
  logic [8:0]           index_offset;
  logic                 index_range;

  logic                 ready_reg;
  logic                 hold;
  logic [NUM_BANKS-1:0] held_onehot;
  logic [NUM_BANKS-1:0] credit_one;
  logic [NUM_BANKS-1:0] credit_two;

  logic                 accept;
  logic                 pending;
  logic [NUM_BANKS-1:0] credit_avail;
  logic                 index_avail;
  logic                 target_avail;
  logic [NUM_BANKS-1:0] target_onehot;
  logic [NUM_BANKS-1:0] take;
  logic                 hold_next;

  // Bank hash
  if (NUM_BANKS == 16) begin : g_hash16
    logic [BANK_BITS-1:0] index_bank;

    assign index_bank = req_index[3:0] ^ req_index[7:4] ^ req_index[11:8];
    assign index_offset = req_index[12:4];
    assign index_range = 1'b0;
    assign index_avail = credit_avail[index_bank];

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        index_onehot[b] = (index_bank == BANK_BITS'(b));
      end
    end
  end else if (NUM_BANKS == 14) begin : g_hash14
    logic [6:0] high_onehot;
    logic [6:0] low_onehot;
    logic [6:0] pair_onehot;

    // bank = 2 * ((index[12:10] + index[3:1]) mod 7) + index[0]
    // We rotate the one-hot of index[12:10] by index[3:1] instead of adding and reducing,
    // because the sum and its residue sat in front of the credit select and missed the
    // 400 ps that the input delay leaves. index[3:1] = 7 is the same residue as 0.
    always_comb begin
      for (int j = 0; j < 7; j++) begin
        high_onehot[j] = (req_index[12:10] == 3'(j));
        low_onehot[j] = (req_index[3:1] == 3'(j)) | ((j == 0) & (req_index[3:1] == 3'd7));
      end

      for (int k = 0; k < 7; k++) begin
        pair_onehot[k] = 1'b0;
        for (int j = 0; j < 7; j++) begin
          pair_onehot[k] = pair_onehot[k] | (high_onehot[j] & low_onehot[(k - j + 7) % 7]);
        end
      end

      for (int k = 0; k < 7; k++) begin
        index_onehot[2 * k] = pair_onehot[k] & ~req_index[0];
        index_onehot[2 * k + 1] = pair_onehot[k] & req_index[0];
      end
    end

    assign index_avail = |(index_onehot & credit_avail);
    assign index_offset = req_index[9:1];

    // Indexes from 7168 up have no entry and go to no bank.
    assign index_range = &req_index[12:10];
  end else begin : g_unsupported
    $error("nht_ingress supports NUM_BANKS of 14 or 16 only");
  end

  // Credit check
  // The pop bits arrive late from banks up to 300 um away, so we put only one OR between them
  // and the select. A register on them would stretch the credit loop to three cycles.
  assign accept = req_valid & req_ready;
  assign credit_avail = credit_one | pop_in;
  assign target_onehot = hold ? held_onehot : index_onehot;
  assign target_avail = hold ? |(held_onehot & credit_avail) : index_avail;
  assign pending = hold | (accept & ~index_range);
  assign hold_next = pending & ~target_avail;

  assign take = target_onehot & credit_avail & {NUM_BANKS{pending}};

  // Hold and ready
  // Ready is gated with the reset so that it rises in the first cycle after the synchronized
  // reset falls, because the register alone would still carry the reset value for that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      ready_reg <= 1'b1;
    end else begin
      hold <= hold_next;
      ready_reg <= ~hold_next;
    end
  end

  assign req_ready = ready_reg & ~rst;
  assign hold_active = hold;

  // Credit counters, thermometer coded
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_one <= '1;
      credit_two <= '1;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (take[b] & ~pop_in[b]) begin
          credit_one[b] <= credit_two[b];
          credit_two[b] <= 1'b0;
        end else if (pop_in[b] & ~take[b]) begin
          credit_one[b] <= 1'b1;
          credit_two[b] <= credit_one[b];
        end
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (accept) begin
      held_onehot <= index_onehot;
      out_offset <= index_offset;
      out_tag <= slot_now;
      out_stamp <= stamp_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= take;
    end
  end

  // Accept info for the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_range <= 1'b0;
    end else begin
      acc_valid <= accept;
      acc_range <= accept & index_range;
    end
  end

  assign range_pulse = acc_range;

  // Reset seen
  // The checks start after the first reset, because the state before it is arbitrary. The
  // register feeds only assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Credit bounds
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pop_in[b] && !take[b] && credit_two[b]))
      else $error("credit count above 2 at bank %0d", b);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(take[b] && !pop_in[b] && !credit_one[b]))
      else $error("credit count below 0 at bank %0d", b);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(credit_two[b] && !credit_one[b]))
      else $error("credit count not thermometer coded at bank %0d", b);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (out_valid & (out_valid - 1'b1)) == '0)
    else $error("request sent to more than one bank");

endmodule
