module cn_bank_writer
  import cn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  slot_cycle,
  input  logic        slot_aligned,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic        in_soc,
  input  logic [3:0]  arrival_row,
  output logic        tag_write,
  output logic [9:0]  tag_entry,
  output logic [63:0] row_data,
  output logic        write_active,
  output logic [3:0]  write_row
);

  // clock runs while words arrive
  logic word_clk;

  cn_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // last three words, bank tag cleared from word 0
  logic [15:0] word_shift [3];

  always_ff @(posedge word_clk) begin
    word_shift[0] <= in_soc ? {in_data[15:4], 4'd0} : in_data;
    word_shift[1] <= word_shift[0];
    word_shift[2] <= word_shift[1];
  end

  logic [2:0] soc_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soc_shift <= '0;
    end else begin
      soc_shift <= {soc_shift[1:0], in_valid & in_soc};
    end
  end

  // configuration flag, group and copies minus 1 go to the tag array in cycle 8
  assign tag_write = soc_shift[0];
  // The tag is held at zero outside its write, because the data pins of the 16 gated
  // rows behind it spend power at every toggle while their clocks are stopped.
  assign tag_entry = {word_shift[0][15], word_shift[0][13:5]} & {10{soc_shift[0]}};

  // row register, loaded with word 4r+3 at the input
  // Its data is held at zero between loads, for the same reason as the tag.
  logic row_load;
  logic row_clk;

  assign row_load = in_valid && slot_cycle[1:0] == 2'd2;

  cn_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {word_shift[2], word_shift[1], word_shift[0], in_data} & {64{row_load}};
  end

  // write state, held for the eight rows of the cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_row <= '0;
    end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin
      write_active <= soc_shift[2];
      write_row <= arrival_row;
    end
  end

endmodule
