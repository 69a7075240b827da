// Scan clock select at a clock root
module nht_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Built from kit cells so that synthesis keeps one known cell on the root.
  // The select is static in each mode, so the plain AND-OR needs no glitch guard.
  INVx2_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (select),
    .A2 (scan_clk),
    .B1 (select_n),
    .B2 (clk),
    .Y  (clk_out)
  );

endmodule
