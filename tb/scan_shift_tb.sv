`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;

  // mode shift, with clk held low and the functional inputs at rest
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic slot_sync = 1'b0;
  logic [255:0] in_data = '0;
  logic [15:0] in_valid = '0;
  logic [15:0] in_soc = '0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire queue_ready;
  wire [255:0] out_data;
  wire [15:0] out_valid;
  wire [15:0] out_soc;
  wire [15:0] scan_out;

  copynet dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .slot_sync(slot_sync),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_soc(in_soc),
    .queue_ready(queue_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_soc(out_soc),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversion, from the netlist
  logic [16:0] chains [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // one pseudo-random pattern per chain, then its complement
  logic pattern [CHAINS][];
  int pattern_length;

  real period_ns = 40.0;
  int mismatches [CHAINS];
  int compared [CHAINS];

  function automatic logic shifted_in(int chain, int cycle);
    if (cycle < 0 || cycle >= 2 * pattern_length)
      return 1'b0;
    if (cycle < pattern_length)
      return pattern[chain][cycle];
    return ~pattern[chain][cycle - pattern_length];
  endfunction

  initial begin
    string chain_path;
    int failed;
    logic [31:0] state;
    real skew;

    if (!$value$plusargs("chains=%s", chain_path))
      $fatal(1, "no chain file given (+chains=FILE)");
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (chains[i])
      chains[i] = 'x;
    $readmemh(chain_path, chains);
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chains[i]) || chains[i][15:0] == 0)
        $fatal(1, "%s has no length for chain %0d", chain_path, i);
      length[i] = chains[i][15:0];
      inverted[i] = chains[i][16];
      if (length[i] > longest)
        longest = length[i];
    end

    pattern_length = longest + MARGIN;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[pattern_length];
      state = 32'h1234_5679 * (i + 1);
      for (int k = 0; k < pattern_length; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][k] = state[0];
      end
      mismatches[i] = 0;
      compared[i] = 0;
    end
    $display("scan_shift_tb: %0d chains, longest %0d, patterns of %0d bits and their complement at %0.1f ns",
             CHAINS, longest, pattern_length, period_ns);

    fork
      forever #(period_ns / 2.0) scan_clk = ~scan_clk;
    join_none

    // Inputs change just after a rising edge and scan_out is read just before the next.
    // A bit driven in cycle c leaves a chain of n registers in cycle c + n.
    skew = period_ns / 10.0;
    for (int cycle = 0; cycle < 2 * pattern_length + longest; cycle++) begin
      @(posedge scan_clk);
      #(skew);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = shifted_in(i, cycle);
      #(period_ns - 2.0 * skew);
      for (int i = 0; i < CHAINS; i++) begin
        logic expected;
        if (cycle - length[i] < 0 || cycle - length[i] >= 2 * pattern_length)
          continue;
        expected = shifted_in(i, cycle - length[i]) ^ inverted[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] <= 3)
            $display("ERROR chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)", i, cycle, scan_out[i],
                     expected, cycle - length[i]);
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %0d registers%s, %0d bits compared, %0d wrong", i, length[i],
               inverted[i] ? " (inverting)" : "", compared[i], mismatches[i]);
      if (mismatches[i] != 0 || compared[i] != 2 * pattern_length)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
