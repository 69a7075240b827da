// SEC-DED check-bit generator, check bits in codeword[63:57]

module nht_secded_enc
  import nht_secded_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  assign codeword[56:0] = data;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : check
    localparam logic [DATA_BITS-1:0] ROW = check_row(j);

    assign codeword[DATA_BITS + j] = ^(data & ROW);
  end

endmodule
