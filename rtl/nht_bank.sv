// One table bank. Lookups from the four pipes wait in two-entry queues, and each cycle the oldest
// queue head or fresh arrival gets the SRAM, together with every other candidate that names the
// same entry. The result register loads at the edge after the grant with the half-row codeword and
// a one-hot data-slot select for each served pipe. In the reserved table slot the table port owns
// the SRAM instead, and its reads land in the same register with res_table set and no select.
module nht_bank #(
  parameter int BANK_ID = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [3:0]      arr_valid,
  input  logic [4*9-1:0]  arr_offset,
  input  logic [4*4-1:0]  arr_tag,
  input  logic [4*5-1:0]  arr_stamp,
  output logic [3:0]      pop,
  output logic            head_waited,

  input  logic            tp_valid,
  input  logic            tp_write,
  input  logic [7:0]      tp_row,
  input  logic            tp_half,
  input  logic [127:0]    tp_wdata,

  output logic [63:0]     res_codeword,
  output logic [4*14-1:0] res_select,
  output logic            res_table
);

  logic [3:0]       head_valid;
  logic [4*9-1:0]   head_offset;
  logic [4*4-1:0]   head_tag;
  logic [4*5-1:0]   head_stamp;

  logic [3:0]       serve;
  logic             grant;
  logic [8:0]       grant_offset;
  logic [3:0][3:0]  candidate_tag;

  logic             table_read;
  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [127:0]     sram_rdata;

  logic             read_valid;
  logic             read_table;
  logic             read_half;
  logic [3:0][3:0]  read_tag;
  logic [4*14-1:0]  slot_select;
  logic             result_clock;

  // Request queues
  for (genvar p = 0; p < 4; p++) begin : g_queue
    nht_bank_queue #(
      .BANK_ID (BANK_ID),
      .PIPE_ID (p)
    ) u_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .arrival_valid  (arr_valid[p]),
      .arrival_offset (arr_offset[9*p +: 9]),
      .arrival_tag    (arr_tag[4*p +: 4]),
      .arrival_stamp  (arr_stamp[5*p +: 5]),
      .serve          (serve[p]),
      .head_valid     (head_valid[p]),
      .head_offset    (head_offset[9*p +: 9]),
      .head_tag       (head_tag[4*p +: 4]),
      .head_stamp     (head_stamp[5*p +: 5])
    );

    assign candidate_tag[p] = head_valid[p] ? head_tag[4*p +: 4] : arr_tag[4*p +: 4];
  end

  // Grant and combining
  nht_bank_arbiter u_arbiter (
    .table_slot     (tp_valid),
    .head_valid     (head_valid),
    .head_offset    (head_offset),
    .head_stamp     (head_stamp),
    .arrival_valid  (arr_valid),
    .arrival_offset (arr_offset),
    .arrival_stamp  (arr_stamp),
    .serve          (serve),
    .grant          (grant),
    .grant_offset   (grant_offset)
  );

  // SRAM access
  assign table_read = tp_valid & ~tp_write;
  assign sram_ce = tp_valid | grant;
  assign sram_we = tp_valid & tp_write;
  assign sram_addr = tp_valid ? tp_row : grant_offset[8:1];

  nht_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (tp_wdata),
    .rdata (sram_rdata)
  );

  // Grant stage
  // The ingress reads the pop bits combinationally in the next cycle, so they leave the bank
  // straight from their flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= '0;
      head_waited <= 1'b0;
      read_valid <= 1'b0;
      read_table <= 1'b0;
    end else begin
      pop <= serve;
      head_waited <= |(head_valid & ~serve);
      read_valid <= grant | table_read;
      read_table <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= tp_valid ? tp_half : grant_offset[0];
    read_tag <= candidate_tag;
  end

  // Slot select decode
  // We keep the four served tags from the grant stage and decode them here, where the read stage
  // leaves plenty of time, so the ROB still gets the selects straight from flops.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 14; s++) begin
        slot_select[14*p + s] = pop[p] & (read_tag[p] == 4'(s));
      end
    end
  end

  // Result register
  // The codeword loads only after a real read, because the macro output is unknown after a cycle
  // without chip enable.
  nht_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_codeword <= read_half ? sram_rdata[127:64] : sram_rdata[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_table <= 1'b0;
      res_select <= '0;
    end else begin
      res_table <= read_table;
      res_select <= slot_select;
    end
  end

  // Oldest candidate by a plain scan, for the checks only
  function automatic logic [3:0] oldest_candidate(
    input logic [3:0]     valid,
    input logic [3:0]     from_head,
    input logic [4*5-1:0] head_stamps,
    input logic [4*5-1:0] arrival_stamps
  );
    logic [3:0] oldest;
    logic [4:0] oldest_stamp;
    logic [4:0] stamp;
    logic [4:0] lead;
    oldest = '0;
    oldest_stamp = '0;
    for (int p = 0; p < 4; p++) begin
      stamp = from_head[p] ? head_stamps[5*p +: 5] : arrival_stamps[5*p +: 5];
      lead = oldest_stamp - stamp;
      if (valid[p] && (oldest == '0 || (lead != '0 && !lead[4]))) begin
        oldest = '0;
        oldest[p] = 1'b1;
        oldest_stamp = stamp;
      end
    end
    return oldest;
  endfunction

  // Reset seen
  // The checks start after the first reset, because the state before it is arbitrary. The
  // register feeds only assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Arbitration checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(tp_valid && (grant || serve != '0)))
    else $error("bank %0d grants a lookup in a table slot", BANK_ID);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      tp_valid || (serve & oldest_candidate(head_valid | arr_valid, head_valid, head_stamp, arr_stamp))
                  == oldest_candidate(head_valid | arr_valid, head_valid, head_stamp, arr_stamp))
    else $error("bank %0d leaves its oldest request unserved", BANK_ID);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) grant == (serve != '0))
    else $error("bank %0d reads without serving a pipe", BANK_ID);

  for (genvar p = 0; p < 4; p++) begin : g_tag_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pop[p] && read_tag[p] > 4'd13))
      else $error("bank %0d serves pipe %0d with slot tag %0d", BANK_ID, p, read_tag[p]);
  end

endmodule
