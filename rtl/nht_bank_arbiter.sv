// Oldest-first grant with read combining for one bank. Each pipe offers one candidate, its queue
// head or, when its queue is empty, its arrival of this cycle. The oldest candidate by stamp wins
// and every candidate with the winner's offset is served by the same read. We compare every pair
// of fields before choosing between head and arrival, so the comparisons among heads settle while
// the arrivals are still on their way from the ingress.
module nht_bank_arbiter (
  input  logic           table_slot,

  input  logic [3:0]     head_valid,
  input  logic [4*9-1:0] head_offset,
  input  logic [4*5-1:0] head_stamp,

  input  logic [3:0]     arrival_valid,
  input  logic [4*9-1:0] arrival_offset,
  input  logic [4*5-1:0] arrival_stamp,

  output logic [3:0]     serve,
  output logic           grant,
  output logic [8:0]     grant_offset
);

  logic [3:0][8:0] head_offset_pipe;
  logic [3:0][4:0] head_stamp_pipe;
  logic [3:0][8:0] arrival_offset_pipe;
  logic [3:0][4:0] arrival_stamp_pipe;

  logic [3:0]      candidate_valid;
  logic [3:0][8:0] candidate_offset;
  logic [3:0][3:0] ahead;
  logic [3:0][3:0] same;
  logic [3:0]      win;

  assign head_offset_pipe = head_offset;
  assign head_stamp_pipe = head_stamp;
  assign arrival_offset_pipe = arrival_offset;
  assign arrival_stamp_pipe = arrival_stamp;

  // True when stamp first is not younger than stamp second. Stamps of live requests differ by
  // less than 16 cycles, so the distance modulo 32 gives the order across a wrap.
  function automatic logic not_younger(input logic [4:0] first, input logic [4:0] second);
    logic [4:0] distance;
    distance = second - first;
    return distance < 5'd16;
  endfunction

  // Candidates
  assign candidate_valid = head_valid | arrival_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate_offset[p] = head_valid[p] ? head_offset_pipe[p] : arrival_offset_pipe[p];
    end
  end

  // Pairwise age order and offset match
  // Row p, column q is about candidates p and q. A tie in stamp goes to the lower pipe.
  always_comb begin
    ahead = '0;
    same = '0;
    for (int p = 0; p < 4; p++) begin
      same[p][p] = 1'b1;
      for (int q = p + 1; q < 4; q++) begin
        case ({head_valid[p], head_valid[q]})
          2'b11: begin
            ahead[p][q] = not_younger(head_stamp_pipe[p], head_stamp_pipe[q]);
            same[p][q] = head_offset_pipe[p] == head_offset_pipe[q];
          end
          2'b10: begin
            ahead[p][q] = not_younger(head_stamp_pipe[p], arrival_stamp_pipe[q]);
            same[p][q] = head_offset_pipe[p] == arrival_offset_pipe[q];
          end
          2'b01: begin
            ahead[p][q] = not_younger(arrival_stamp_pipe[p], head_stamp_pipe[q]);
            same[p][q] = arrival_offset_pipe[p] == head_offset_pipe[q];
          end
          default: begin
            ahead[p][q] = not_younger(arrival_stamp_pipe[p], arrival_stamp_pipe[q]);
            same[p][q] = arrival_offset_pipe[p] == arrival_offset_pipe[q];
          end
        endcase
        ahead[q][p] = ~ahead[p][q];
        same[q][p] = same[p][q];
      end
    end
  end

  // Oldest candidate wins
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      win[p] = candidate_valid[p] & ~table_slot;
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          win[p] = win[p] & (~candidate_valid[q] | ahead[p][q]);
        end
      end
    end
  end

  // Combining
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      serve[q] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        serve[q] = serve[q] | (win[p] & same[p][q]);
      end
      serve[q] = serve[q] & candidate_valid[q];
    end
  end

  // Read address
  assign grant = |candidate_valid & ~table_slot;

  always_comb begin
    grant_offset = '0;
    for (int p = 0; p < 4; p++) begin
      grant_offset = grant_offset | ({9{win[p]}} & candidate_offset[p]);
    end
  end

endmodule
