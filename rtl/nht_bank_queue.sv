// Two-entry request queue of one pipe in one bank
module nht_bank_queue #(
  parameter int BANK_ID = 0,
  parameter int PIPE_ID = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       arrival_valid,
  input  logic [8:0] arrival_offset,
  input  logic [3:0] arrival_tag,
  input  logic [4:0] arrival_stamp,

  input  logic       serve,

  output logic       head_valid,
  output logic [8:0] head_offset,
  output logic [3:0] head_tag,
  output logic [4:0] head_stamp
);

  logic [17:0] arrival_entry;
  logic [17:0] head_entry;
  logic [17:0] tail_entry;
  logic        head_load;
  logic        tail_load;
  logic        head_clock;
  logic        tail_clock;
  logic        tail_valid;
  logic        head_valid_next;
  logic        tail_valid_next;

  assign arrival_entry = {arrival_offset, arrival_tag, arrival_stamp};

  // Entry loads
  // We keep the head in a fixed register so that the arbiter sees its fields straight from flops,
  // and a pop moves the tail up. An arrival served at once still loads the empty head, whose valid
  // bit stays low.
  assign head_load = serve | (arrival_valid & ~head_valid);
  assign tail_load = arrival_valid & head_valid;

  nht_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  nht_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= tail_valid ? tail_entry : arrival_entry;
  end

  always_ff @(posedge tail_clock) begin
    tail_entry <= arrival_entry;
  end

  assign head_offset = head_entry[17:9];
  assign head_tag = head_entry[8:5];
  assign head_stamp = head_entry[4:0];

  // Occupancy
  always_comb begin
    if (head_valid) begin
      head_valid_next = ~serve | tail_valid | arrival_valid;
      tail_valid_next = tail_valid ? (~serve | arrival_valid) : (~serve & arrival_valid);
    end else begin
      head_valid_next = arrival_valid & ~serve;
      tail_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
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

  // Queue bounds
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(tail_valid && arrival_valid && !serve))
    else $error("bank %0d queue of pipe %0d overflows", BANK_ID, PIPE_ID);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(tail_valid && !head_valid))
    else $error("bank %0d queue of pipe %0d has a tail without a head", BANK_ID, PIPE_ID);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(serve && !head_valid && !arrival_valid))
    else $error("bank %0d serves an empty pipe %0d", BANK_ID, PIPE_ID);

endmodule
