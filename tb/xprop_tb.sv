`timescale 1ns/1ps

module xprop_tb;

  localparam int DEPTH = 1 << 16;

  // pins, unknown until the first line is applied
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic slot_sync;
  logic [255:0] in_data;
  logic [15:0] in_valid;
  logic [15:0] in_soc;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  logic [295:0] stimulus [DEPTH];
  string stimulus_path;
  real period_ns = 8.51;
  int cycles = 600;
  int length;
  int checked = 0;
  int unknown = 0;
  int unknown_before = 0;
  int copies = 0;
  int ready_cycles = 0;
  int first_unknown = -1;

  task automatic drive(logic [295:0] line);
    rst_n = line[289];
    slot_sync = line[288];
    in_valid = line[287:272];
    in_soc = line[271:256];
    in_data = line[255:0];
  endtask

  initial begin
    real skew;

    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "no stimulus given (+stimulus=FILE)");
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (stimulus[i])
      stimulus[i] = '0;
    $readmemh(stimulus_path, stimulus);
    length = 0;
    while (length < DEPTH && stimulus[length][295] !== 1'b1)
      length++;
    if (length == DEPTH)
      $fatal(1, "%s has no end line", stimulus_path);
    if (stimulus[0][291] !== 1'b0)
      $fatal(1, "%s is a test-mode case", stimulus_path);
    if (cycles > length)
      cycles = length;
    $display("xprop_tb: %0d cycles of %s from an unknown start", cycles, stimulus_path);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Inputs change just after the edge that opens a cycle and outputs are read just
    // before the edge that closes it. A cycle is in reset when rst_n was 0 two cycles
    // earlier, and from the first such cycle on every control output must be known.
    skew = period_ns / 10.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(skew);
      drive(stimulus[cycle]);
      #(period_ns - 2.0 * skew);
      if (checked == 0 && !(cycle >= 2 && stimulus[cycle - 2][289] === 1'b0)) begin
        unknown_before += $isunknown({queue_ready, out_valid, out_soc});
        continue;
      end
      checked++;
      if (!$isunknown(out_soc))
        copies += $countones(out_soc);
      ready_cycles += queue_ready === 1'b1;
      if ($isunknown({queue_ready, out_valid, out_soc})) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = cycle;
        if (unknown <= 5)
          $display("ERROR cycle %0d: queue_ready %b out_valid %b out_soc %b", cycle, queue_ready, out_valid,
                   out_soc);
      end
    end

    $display("xprop_tb: control outputs unknown in %0d cycles before the reset acted and %0d of %0d after it",
             unknown_before, unknown, checked);
    $display("xprop_tb: %0d copies started, queue_ready high in %0d cycles", copies, ready_cycles);
    if (checked == 0)
      $fatal(1, "the reset never acted");
    if (unknown != 0)
      $fatal(1, "XPROP FAIL: first unknown control output in cycle %0d", first_unknown);
    $display("XPROP PASS");
    $finish;
  end

endmodule
