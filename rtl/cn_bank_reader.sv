module cn_bank_reader
  import cn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   slot_cycle,
  input  logic [63:0]  sram_rdata,
  input  logic         read_issued,
  input  logic [1:0]   read_active,
  input  logic [2*4-1:0] lane_start,
  input  logic [2*4-1:0] lane_end,
  output logic [2*16-1:0] lane_data,
  output logic [1:0]   lane_valid,
  output logic [1:0]   lane_soc
);

  // capture at the macro pins, the cycle after each read
  logic capture_enable;
  logic capture_clk;
  logic [63:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_issued;
    end
  end

  cn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_rdata;
  end

  // lanes
  // The even bank is read a cycle ahead of the odd one, so its row waits
  // in a holding register and both lanes load in the same cycle.
  logic [1:0] lane_clk;
  logic [63:0] even_row;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    logic [63:0] serial;
    logic [63:0] row;
    logic [15:0] header;

    cn_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_active[i] | lane_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[i])
    );

    assign row = i == 0 ? even_row : capture;
    assign header = {row[63:57], lane_end[4*i +: 4], row[52], lane_start[4*i +: 4]};

    always_ff @(posedge lane_clk[i]) begin
      if (slot_cycle == CYCLE_LANE_START) begin
        serial <= {header, row[47:0]};
      end else if (slot_cycle[1:0] == CYCLE_LANE_START[1:0]) begin
        serial <= row;
      end else begin
        serial <= {serial[47:0], 16'd0};
      end
    end

    assign lane_data[16*i +: 16] = serial[63:48];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[i] <= 1'b0;
        lane_soc[i] <= 1'b0;
      end else begin
        lane_soc[i] <= slot_cycle == CYCLE_LANE_START && read_active[i];
        if (slot_cycle == CYCLE_LANE_START) begin
          lane_valid[i] <= read_active[i];
        end
      end
    end
  end

  logic even_row_clk;

  cn_clock_gate u_even_row_gate (
    .clk         (clk),
    .enable      ((read_active[0] | lane_valid[0]) && slot_cycle[1:0] == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (even_row_clk)
  );

  always_ff @(posedge even_row_clk) begin
    even_row <= capture;
  end

endmodule
