module cn_translator #(
  parameter int OUTPUT_NUMBER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  slot_cycle,
  input  logic        active,
  input  logic [3:0]  copy_index,
  input  logic [31:0] entry,
  input  logic [15:0] bn_data,
  input  logic        bn_valid,
  input  logic        bn_soc,
  input  logic        rsp_override,
  input  logic [15:0] rsp_data,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_soc
);

  localparam logic [4:0] LOAD_CYCLE = 5'(22 + OUTPUT_NUMBER % 4);
  localparam logic [31:0] IDLE_ENTRY = 32'h8000_0000;

  // entry register
  // Bits 31:28 drive nothing in this stepping. They are kept as registers
  // because the invalid-entry change of the next stepping rewires them.
  logic load;
  logic entry_clk;
  logic [31:0] entry_next;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic entry_valid;
  (* keep *) logic [30:0] entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load = slot_cycle == LOAD_CYCLE;
  assign entry_next = active ? entry : IDLE_ENTRY;

  cn_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_next[31];
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_data <= entry_next[30:0];
  end

  // header words 1 to 3
  logic [2:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {word[1:0], bn_valid && bn_soc};
    end
  end

  // hec over the new bytes 0 to 3
  logic [3:0] gfc;
  logic [15:0] new_word1;
  logic [15:0] new_word2;
  logic [7:0] hec;
  logic gfc_clk;
  logic hec_clk;

  assign new_word1 = {bn_data[15:12], entry_data[23:16], entry_data[15:12]};
  assign new_word2 = {entry_data[11:0], bn_data[3:0]};

  cn_clock_gate u_gfc_gate (
    .clk         (clk),
    .enable      (word[0]),
    .test_enable (scan_en),
    .gated_clk   (gfc_clk)
  );

  cn_clock_gate u_hec_gate (
    .clk         (clk),
    .enable      (word[1]),
    .test_enable (scan_en),
    .gated_clk   (hec_clk)
  );

  always_ff @(posedge gfc_clk) begin
    gfc <= bn_data[15:12];
  end

  always_ff @(posedge hec_clk) begin
    hec <= crc8({gfc, entry_data[23:12], new_word2}) ^ 8'h55;
  end

  function automatic logic [7:0] crc8(input logic [31:0] bytes);
    logic [7:0] crc;
    crc = '0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ bytes[i]}} & 8'h07);
    end
    return crc;
  endfunction

  // output register
  logic [15:0] data_next;

  always_comb begin
    data_next = bn_data;
    if (rsp_override) begin
      data_next = rsp_data;
    end else if (!bn_valid) begin
      data_next = '0;
    end else if (bn_soc) begin
      data_next = {1'b0, bn_data[14:9], copy_index, 1'b0, entry_data[27:24]};
    end else if (word[0]) begin
      data_next = new_word1;
    end else if (word[1]) begin
      data_next = new_word2;
    end else if (word[2]) begin
      data_next = {hec, bn_data[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_soc <= 1'b0;
    end else begin
      out_data <= data_next;
      out_valid <= bn_valid;
      out_soc <= bn_valid && bn_soc;
    end
  end

endmodule
