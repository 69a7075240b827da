// Hsiao (64,57) column table shared by the SEC-DED encoder and decoder

package nht_secded_pkg;

  localparam int DATA_BITS = 57;
  localparam int CHECK_BITS = 7;

  // Data column
  // Data bit d gets the d-th value of odd weight 3, 5 or 7, counting up from 0x07.
  function automatic logic [CHECK_BITS-1:0] data_column(input int d);
    logic [CHECK_BITS-1:0] value;
    int weight;
    int count;
    data_column = '0;
    count = 0;
    for (int v = 0; v < 2 ** CHECK_BITS; v++) begin
      value = CHECK_BITS'(v);
      weight = 0;
      for (int j = 0; j < CHECK_BITS; j++) begin
        weight = weight + int'(value[j]);
      end
      if (weight >= 3 && weight % 2 == 1) begin
        if (count == d) begin
          data_column = value;
        end
        count = count + 1;
      end
    end
  endfunction

  // Check-bit row
  function automatic logic [DATA_BITS-1:0] check_row(input int j);
    logic [CHECK_BITS-1:0] column;
    check_row = '0;
    for (int d = 0; d < DATA_BITS; d++) begin
      column = data_column(d);
      check_row[d] = 1'(column >> j);
    end
  endfunction

endpackage
