module cn_banyan_element #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_valid,
  input  logic [1:0]  in_soc,
  output logic [31:0] out_data,
  output logic [1:0]  out_valid,
  output logic [1:0]  out_soc
);

  localparam int B = 3 - STAGE;

  // route decision on word 0
  logic [1:0] header;
  logic [1:0] straddle;
  logic [1:0] want_upper;
  logic [1:0] want_lower;
  logic [1:0] route [2];
  logic [1:0] route_held [2];
  logic [1:0] select [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      header[x] = in_valid[x] && in_soc[x];
      straddle[x] = in_data[16*x + B] != in_data[16*x + 5 + B];
      want_upper[x] = straddle[x] || !in_data[16*x + B];
      want_lower[x] = straddle[x] || in_data[16*x + B];
      route[x] = header[x] ? {want_lower[x], want_upper[x]} : route_held[x];
      for (int y = 0; y < 2; y++) begin
        select[y][x] = in_valid[x] && route[x][y];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_held[0] <= '0;
      route_held[1] <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (header[x]) begin
          route_held[x] <= {want_lower[x], want_upper[x]};
        end
      end
    end
  end

  // interval split
  // Above bit B start and end already agree, so the upper copy ends at
  // {e[3:B+1], 0, ones} and the lower copy starts at {s[3:B+1], 1, zeros}.
  logic [15:0] rewritten [2][2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      rewritten[x][0] = in_data[16*x +: 16];
      rewritten[x][1] = in_data[16*x +: 16];
      if (header[x] && straddle[x]) begin
        for (int k = 0; k < B; k++) begin
          rewritten[x][0][5 + k] = 1'b1;
          rewritten[x][1][k] = 1'b0;
        end
        rewritten[x][0][5 + B] = 1'b0;
        rewritten[x][1][B] = 1'b1;
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_soc <= '0;
    end else begin
      for (int y = 0; y < 2; y++) begin
        out_valid[y] <= |select[y];
        out_soc[y] <= |(select[y] & in_soc);
      end
    end
  end

  // checked once the reset is known to be released, in functional mode
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      for (int y = 0; y < 2; y++) begin
        assert (!(select[y][0] && select[y][1]))
          else $error("banyan stage %0d: two cells meet at output %0d", STAGE, y);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int y = 0; y < 2; y++) begin
      if (select[y][0]) begin
        out_data[16*y +: 16] <= rewritten[0][y];
      end else if (select[y][1]) begin
        out_data[16*y +: 16] <= rewritten[1][y];
      end else begin
        out_data[16*y +: 16] <= '0;
      end
    end
  end

endmodule
