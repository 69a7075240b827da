// Core side of the table commands, and the event counters. When cmd_toggle moves we copy the
// command from the cfg registers and present it to its bank in the next reserved slot, the
// cycle with cycle_count == 0. A row write is done at the SRAM edge that ends the slot, and an
// entry read once the bank's table result has been latched, and either way we flip done_toggle
// back to the cfg side. Five saturating counters collect the ECC, hold, wait and range events.
module nht_table_port #(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    cfg_reset,
  input  logic [4:0]              cycle_count,

  input  logic                    cmd_toggle,
  input  logic                    cmd_read,
  input  logic [3:0]              cmd_bank,
  input  logic [7:0]              cmd_row,
  input  logic                    cmd_half,
  input  logic [56:0]             cmd_data0,
  input  logic [56:0]             cmd_data1,
  input  logic [5:0]              inject_bit_a,
  input  logic                    inject_enable_a,
  input  logic [5:0]              inject_bit_b,
  input  logic                    inject_enable_b,
  input  logic [1:0]              inject_entry,
  output logic                    done_toggle,
  output logic [56:0]             readback_data,
  output logic                    readback_corrected,
  output logic                    readback_uncorrectable,

  output logic [NUM_BANKS-1:0]    tp_valid,
  output logic                    tp_write,
  output logic [7:0]              tp_row,
  output logic                    tp_half,
  output logic [127:0]            tp_wdata,
  input  logic [NUM_BANKS-1:0]    res_table,
  input  logic [NUM_BANKS*64-1:0] res_codeword,

  input  logic [3:0]              corrected_pulse,
  input  logic [3:0]              uncorrectable_pulse,
  input  logic [3:0]              hold_active,
  input  logic [NUM_BANKS-1:0]    head_waited,
  input  logic [3:0]              range_pulse,
  input  logic [4:0]              counter_clear,
  output logic [4:0][15:0]        counter_value
);

  localparam int BANK_SLOTS = 16;

  logic        either_reset;
  logic        cmd_seen;
  logic        command_new;
  logic        command_valid;
  logic        command_read;
  logic [3:0]  command_bank;
  logic [7:0]  command_row;
  logic        command_half;
  logic [56:0] command_data0;
  logic [56:0] command_data1;
  logic [5:0]  command_bit_a;
  logic        command_enable_a;
  logic [5:0]  command_bit_b;
  logic        command_enable_b;
  logic [1:0]  command_entry;

  logic        slot_next;
  logic        issue;
  logic        write_done;
  logic        read_wait;
  logic        read_done;

  logic [63:0] codeword0;
  logic [63:0] codeword1;
  logic [63:0] flip_a;
  logic [63:0] flip_b;
  logic [63:0] flip_mask;
  logic [63:0] flip0;
  logic [63:0] flip1;

  logic [63:0] readback_codeword;

  logic [BANK_SLOTS-1:0]    table_padded;
  logic [BANK_SLOTS*64-1:0] codeword_padded;

  assign either_reset = core_reset | cfg_reset;

  // Bank results, one entry per bank number
  // We extend the result arrays with zeros to all 16 bank numbers. The AXI slave never sends a
  // bank from NUM_BANKS up, but such an index must still not read past the arrays.
  assign table_padded = BANK_SLOTS'(res_table);
  assign codeword_padded = (BANK_SLOTS * 64)'(res_codeword);

  // Command copy
  assign command_new = cmd_toggle != cmd_seen;

  always_ff @(posedge clk) begin
    if (command_new) begin
      command_read <= cmd_read;
      command_bank <= cmd_bank;
      command_row <= cmd_row;
      command_half <= cmd_half;
      command_data0 <= cmd_data0;
      command_data1 <= cmd_data1;
      command_bit_a <= inject_bit_a;
      command_enable_a <= inject_enable_a;
      command_bit_b <= inject_bit_b;
      command_enable_b <= inject_enable_b;
      command_entry <= inject_entry;
    end
  end

  // Reserved slot
  // We load tp_valid at the edge into phase 0, so the bank sees it in the cycle with
  // cycle_count == 0 and its SRAM takes the command at the edge that ends that cycle.
  assign slot_next = cycle_count == 5'd31;
  assign issue = command_valid & slot_next;
  assign write_done = (tp_valid != '0) & tp_write;
  assign read_done = read_wait & table_padded[command_bank];

  // Toggle handshake
  // While either domain is in reset we follow cmd_toggle with both cmd_seen and done_toggle
  // and drop any command, so a reset of one side alone can neither start nor finish one.
  always_ff @(posedge clk) begin
    if (either_reset) begin
      cmd_seen <= cmd_toggle;
      done_toggle <= cmd_toggle;
      command_valid <= 1'b0;
      read_wait <= 1'b0;
      tp_valid <= '0;
    end else begin
      if (command_new) begin
        cmd_seen <= cmd_toggle;
        command_valid <= 1'b1;
      end

      if (issue) begin
        command_valid <= 1'b0;
        tp_valid <= NUM_BANKS'(1) << command_bank;
      end else begin
        tp_valid <= '0;
      end

      if (tp_valid != '0 && !tp_write) begin
        read_wait <= 1'b1;
      end else if (read_done) begin
        read_wait <= 1'b0;
      end

      if (write_done || read_done) begin
        done_toggle <= cmd_seen;
      end
    end
  end

  // Row encode and error injection
  nht_secded_enc entry0_encoder (
    .data     (command_data0),
    .codeword (codeword0)
  );

  nht_secded_enc entry1_encoder (
    .data     (command_data1),
    .codeword (codeword1)
  );

  // Enabling both flips on one bit flips it twice, which leaves it unchanged.
  assign flip_a = {63'b0, command_enable_a} << command_bit_a;
  assign flip_b = {63'b0, command_enable_b} << command_bit_b;
  assign flip_mask = flip_a ^ flip_b;
  assign flip0 = command_entry[0] ? flip_mask : 64'b0;
  assign flip1 = command_entry[1] ? flip_mask : 64'b0;

  // Bank command bus
  // These registers drive all banks from the middle of the die, so we load them only for a
  // command and leave the whole slot cycle for the spread to the SRAM inputs.
  always_ff @(posedge clk) begin
    if (issue) begin
      tp_write <= !command_read;
      tp_row <= command_row;
      tp_half <= command_half;
      tp_wdata <= {codeword1 ^ flip1, codeword0 ^ flip0};
    end
  end

  // Read-back capture
  always_ff @(posedge clk) begin
    if (read_done) begin
      readback_codeword <= codeword_padded[64*command_bank +: 64];
    end
  end

  nht_secded_dec readback_decoder (
    .codeword      (readback_codeword),
    .data          (readback_data),
    .corrected     (readback_corrected),
    .uncorrectable (readback_uncorrectable)
  );

  // Event counters
  nht_table_counter #(
    .INPUTS (4)
  ) corrected_counter (
    .clk   (clk),
    .reset (core_reset),
    .clear (counter_clear[0]),
    .pulse (corrected_pulse),
    .value (counter_value[0])
  );

  nht_table_counter #(
    .INPUTS (4)
  ) uncorrectable_counter (
    .clk   (clk),
    .reset (core_reset),
    .clear (counter_clear[1]),
    .pulse (uncorrectable_pulse),
    .value (counter_value[1])
  );

  nht_table_counter #(
    .INPUTS (4)
  ) hold_counter (
    .clk   (clk),
    .reset (core_reset),
    .clear (counter_clear[2]),
    .pulse (hold_active),
    .value (counter_value[2])
  );

  nht_table_counter #(
    .INPUTS (NUM_BANKS)
  ) wait_counter (
    .clk   (clk),
    .reset (core_reset),
    .clear (counter_clear[3]),
    .pulse (head_waited),
    .value (counter_value[3])
  );

  nht_table_counter #(
    .INPUTS (4)
  ) range_counter (
    .clk   (clk),
    .reset (core_reset),
    .clear (counter_clear[4]),
    .pulse (range_pulse),
    .value (counter_value[4])
  );

  // Reset seen
  // The checks start after the first reset, because the state before it is arbitrary. The
  // register feeds only assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_seen) $countones(tp_valid) <= 1);

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_seen) tp_valid == '0 || cycle_count == 5'd0);

  assert property (@(posedge clk) disable iff (either_reset !== 1'b0 || !reset_seen)
    !command_new || (!command_valid && !read_wait && tp_valid == '0));

  assert property (@(posedge clk) disable iff (either_reset !== 1'b0 || !reset_seen)
    !$past(reset_seen && tp_valid != '0 && !tp_write, 2) || table_padded[command_bank]);

endmodule
