// SEC-DED syndrome, single-bit correction and double-bit detection

module nht_secded_dec
  import nht_secded_pkg::*;
(
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;

  // Syndrome
  for (genvar j = 0; j < CHECK_BITS; j++) begin : check
    localparam logic [DATA_BITS-1:0] ROW = check_row(j);

    assign syndrome[j] = codeword[DATA_BITS + j] ^ (^(codeword[DATA_BITS-1:0] & ROW));
  end

  // Correction
  for (genvar d = 0; d < DATA_BITS; d++) begin : bit_fix
    localparam logic [CHECK_BITS-1:0] COLUMN = data_column(d);

    assign data[d] = codeword[d] ^ (syndrome == COLUMN);
  end

  // Flags
  // The 57 data and 7 check columns use up all 64 odd values, so every odd syndrome is a
  // single error we have corrected, and a check-bit error leaves the data as it is.
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != '0) & ~corrected;

endmodule
