module cn_table #(
  parameter int TABLE = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [4:0]     slot_cycle,
  input  logic [3:0]     lookup_active,
  input  logic [4*9-1:0] lookup_addr,
  input  logic           cfg_read,
  input  logic           cfg_write,
  input  logic [1:0]     cfg_replica,
  input  logic [8:0]     cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic [31:0]    entry
);

  localparam logic [4:0] FIRST_LOOKUP = 5'd19;
  localparam logic [4:0] LAST_LOOKUP = 5'd22;

  // request of the coming cycle
  // Lookup i is requested in cycle 19 + i and read in cycle 20 + i. The
  // configuration requests arrive in cycles 28 and 30 for cycles 29 and 31.
  logic lookup;
  logic [1:0] lookup_index;
  logic read_mine;
  logic enable_next;
  logic [8:0] addr_next;

  assign lookup = slot_cycle >= FIRST_LOOKUP && slot_cycle <= LAST_LOOKUP;
  assign lookup_index = 2'(slot_cycle - FIRST_LOOKUP);
  assign read_mine = cfg_read && cfg_replica == 2'(TABLE);
  assign enable_next = (lookup && lookup_active[lookup_index]) || read_mine || cfg_write;
  assign addr_next = lookup ? lookup_addr[9*lookup_index +: 9] : cfg_addr;

  // macro inputs, straight from flip-flops
  logic enable;
  logic write;
  logic read;
  logic [8:0] addr;
  logic [31:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      enable <= enable_next;
      write <= cfg_write;
      read <= enable_next && !cfg_write;
    end
  end

  logic addr_clk;
  logic wdata_clk;

  cn_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (enable_next),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  cn_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (cfg_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr <= addr_next;
  end

  always_ff @(posedge wdata_clk) begin
    wdata <= cfg_wdata;
  end

  // macro, disabled in reset and shift
  logic sram_enable;
  logic [31:0] sram_rdata;

  assign sram_enable = enable && !test_mode;

  cn_sram_table u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write),
    .read   (read),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (sram_rdata)
  );

  // read capture at the macro pins
  // The read data arrives 6.4 ns after the clock, so no logic may stand
  // between the macro and this register.
  always_ff @(posedge clk) begin
    entry <= sram_rdata;
  end

endmodule
