module cn_table #(
  parameter int TABLE = 0
) (
  input  logic           clk,
  input  logic           rst_n,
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

  always_ff @(posedge clk) begin
    if (enable_next) begin
      addr <= addr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_write) begin
      wdata <= cfg_wdata;
    end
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
