module cn_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk),
    .A1 (scan_clk),
    .S  (test_mode)
  );

endmodule
