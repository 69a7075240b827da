// Saturating 16-bit event counter with clear
module nht_table_counter #(
  parameter int INPUTS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic [INPUTS-1:0] pulse,
  output logic [15:0]       value
);

  localparam int STEP_BITS = $clog2(INPUTS + 1);

  logic [STEP_BITS-1:0] pulse_count;
  logic [STEP_BITS-1:0] step;
  logic [16:0]          sum;

  // Population count
  always_comb begin
    pulse_count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      pulse_count = pulse_count + STEP_BITS'(pulse[i]);
    end
  end

  // The pulses come from all over the die, so we register their count before the adder.
  // The counter therefore moves one core cycle after the pulses it counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= pulse_count;
    end
  end

  // Clamped sum
  assign sum = {1'b0, value} + 17'(step);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      value <= '0;
    end else if (sum[16]) begin
      value <= 16'hFFFF;
    end else begin
      value <= sum[15:0];
    end
  end

  // Reset seen
  // The checks start after the first reset, because the state before it is arbitrary. The
  // register feeds only assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) $past(reset || clear) || value >= $past(value));

endmodule
