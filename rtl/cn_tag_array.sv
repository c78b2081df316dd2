module cn_tag_array
  import cn_pkg::*;
#(
  parameter int ADMIT_WINDOW = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [4:0]                slot_cycle,
  input  logic                      slot_aligned,
  input  logic [15:0]               tag_write,
  input  logic [16*4-1:0]           tag_row,
  input  logic [16*10-1:0]          tag_entry,
  input  logic [7:0]                head,
  input  logic [8:0]                used,
  output logic [ADMIT_WINDOW-1:0]   win_present,
  output logic [ADMIT_WINDOW-1:0]   win_config,
  output logic [ADMIT_WINDOW*4-1:0] win_copies_m1,
  output logic [ADMIT_WINDOW*5-1:0] win_group
);

  localparam int W = ADMIT_WINDOW;

  // entry: configuration flag, group, copies minus 1
  logic [9:0] bank_entry [16];

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic bank_clk;
    logic [9:0] row_entry [16];
    logic [3:0] offset;
    logic [3:0] row;

    cn_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // rows, gated behind the bank
    // Each row is a register of its own rather than a word of an array, because an
    // array written on 16 clocks is read as a memory, which sign-off cannot model.
    for (genvar r = 0; r < 16; r++) begin : g_row
      logic row_clk;
      logic [9:0] entry;

      cn_clock_gate u_row_gate (
        .clk         (bank_clk),
        .enable      (tag_row[4*b +: 4] == 4'(r)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        entry <= tag_entry[10*b +: 10];
      end

      assign row_entry[r] = entry;
    end

    // the window's entry in this bank
    assign offset = 4'(b) - head[3:0];
    assign row = 4'((head + {4'd0, offset}) >> 4);
    assign bank_entry[b] = row_entry[row];
  end

  // rotate to window order
  logic [9:0] window_entry [W];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      window_entry[j] = bank_entry[4'(head[3:0] + 4'(j))];
    end
  end

  logic window_clk;

  cn_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_aligned && slot_cycle == CYCLE_WINDOW),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_present <= '0;
      win_config <= '0;
      win_copies_m1 <= '0;
      win_group <= '0;
    end else begin
      for (int j = 0; j < W; j++) begin
        win_present[j] <= 9'(j) < used;
        win_config[j] <= window_entry[j][9];
        win_group[5*j +: 5] <= window_entry[j][8:4];
        win_copies_m1[4*j +: 4] <= window_entry[j][3:0];
      end
    end
  end

endmodule
