module cn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // plain flip-flops, so the reset asserts and releases at clock edges only
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan shift drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
