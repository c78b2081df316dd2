module cn_concentrator_element #(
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

  // route of each input, taken from the bank tag in word 0 and held for the cell
  logic [1:0] route_held;
  logic [1:0] route;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      route[i] = in_soc[i] ? in_data[16*i + STAGE] : route_held[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_held <= '0;
    end else begin
      route_held <= route;
    end
  end

  // switch
  logic [1:0] take_upper;
  logic [1:0] take_lower;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      take_upper[o] = in_valid[0] && route[0] == o[0];
      take_lower[o] = in_valid[1] && route[1] == o[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_soc <= '0;
    end else begin
      for (int o = 0; o < 2; o++) begin
        out_valid[o] <= take_upper[o] | take_lower[o];
        out_soc[o] <= (take_upper[o] & in_soc[0]) | (take_lower[o] & in_soc[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      if (take_upper[o]) begin
        out_data[16*o +: 16] <= in_data[15:0];
      end else if (take_lower[o]) begin
        out_data[16*o +: 16] <= in_data[31:16];
      end else begin
        out_data[16*o +: 16] <= '0;
      end
    end
  end

  // inputs in port order with consecutive tags never meet (functional mode)
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(in_valid[0] && in_valid[1] && route[0] == route[1]))
        else $error("concentrator stage %0d: two cells meet at output %0d", STAGE, route[0]);
    end
  end

endmodule
