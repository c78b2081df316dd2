module cn_banyan (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [16*16-1:0] lane_data,
  input  logic [15:0]      lane_valid,
  input  logic [15:0]      lane_soc,
  output logic [16*16-1:0] bn_data,
  output logic [15:0]      bn_valid,
  output logic [15:0]      bn_soc
);

  logic [16*16-1:0] line_data [5];
  logic [15:0] line_valid [5];
  logic [15:0] line_soc [5];

  assign line_data[0] = lane_data;
  assign line_valid[0] = lane_valid;
  assign line_soc[0] = lane_soc;

  // Line x moves to rotl(x) ahead of every stage, so element i takes lines i and i + 8.
  for (genvar k = 0; k < 4; k++) begin : g_stage
    for (genvar i = 0; i < 8; i++) begin : g_element
      cn_banyan_element #(
        .STAGE(k)
      ) u_element (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .in_data   ({line_data[k][16*(i+8) +: 16], line_data[k][16*i +: 16]}),
        .in_valid  ({line_valid[k][i+8], line_valid[k][i]}),
        .in_soc    ({line_soc[k][i+8], line_soc[k][i]}),
        .out_data  (line_data[k+1][32*i +: 32]),
        .out_valid (line_valid[k+1][2*i +: 2]),
        .out_soc   (line_soc[k+1][2*i +: 2])
      );
    end
  end

  assign bn_data = line_data[4];
  assign bn_valid = line_valid[4];
  assign bn_soc = line_soc[4];

endmodule
