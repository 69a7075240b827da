// Two-flop synchronizer
module nht_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset on either stage, because the kit has no scan flop with an
  // asynchronous reset and these flops are what makes every other reset synchronous.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
