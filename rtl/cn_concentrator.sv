module cn_concentrator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [16*16-1:0] cell_data,
  input  logic [15:0]      cell_valid,
  input  logic [15:0]      cell_soc,
  output logic [16*16-1:0] bank_data,
  output logic [15:0]      bank_valid,
  output logic [15:0]      bank_soc
);

  // lines ahead of each stage
  logic [16*16-1:0] line_data [5];
  logic [15:0] line_valid [5];
  logic [15:0] line_soc [5];

  assign line_data[0] = cell_data;
  assign line_valid[0] = cell_valid;
  assign line_soc[0] = cell_soc;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic [16*16-1:0] stage_data;
    logic [15:0] stage_valid;
    logic [15:0] stage_soc;

    for (genvar i = 0; i < 8; i++) begin : g_element
      cn_concentrator_element #(
        .STAGE(k)
      ) u_element (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .in_data   (line_data[k][32*i +: 32]),
        .in_valid  (line_valid[k][2*i +: 2]),
        .in_soc    (line_soc[k][2*i +: 2]),
        .out_data  (stage_data[32*i +: 32]),
        .out_valid (stage_valid[2*i +: 2]),
        .out_soc   (stage_soc[2*i +: 2])
      );
    end

    // line x moves to rotr(x) after the stage
    for (genvar x = 0; x < 16; x++) begin : g_shuffle
      localparam int TARGET = ((x & 1) << 3) | (x >> 1);
      assign line_data[k+1][16*TARGET +: 16] = stage_data[16*x +: 16];
      assign line_valid[k+1][TARGET] = stage_valid[x];
      assign line_soc[k+1][TARGET] = stage_soc[x];
    end
  end

  assign bank_data = line_data[4];
  assign bank_valid = line_valid[4];
  assign bank_soc = line_soc[4];

endmodule
