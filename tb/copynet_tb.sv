`timescale 1ns/1ps

module copynet_tb;

  localparam int DEPTH = 1 << 16;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_MARGIN = 256;
  localparam int PHASES = 5;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int MACROS = 12;

  // pins
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_sync = 1'b0;
  logic [255:0] in_data = '0;
  logic [15:0] in_valid = '0;
  logic [15:0] in_soc = '0;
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

  // case
  string test_name;
  real period_ns = 8.51;
  bit scan_run = 1'b0;
  bit session_run = 1'b0;
  bit chains_loaded = 1'b0;
  logic [295:0] stimulus [DEPTH];
  logic [295:0] expected [DEPTH];
  int length = 0;
  int cycle;
  int errors = 0;
  bit finished = 1'b0;
  int test_cycles = 0;
  int scan_out_changes = 0;

  // reset and slot state seen from the pins
  bit reset_seen = 1'b0;
  bit in_reset = 1'b0;
  bit aligned = 1'b0;
  int slot_cycle = 0;
  logic ready_before = 1'b0;

  // accepted cells, oldest first
  logic [511:0] queue_model [$];
  logic [511:0] arriving [16];
  logic [15:0] arriving_mask = '0;
  int cells_checked = 0;

  // copies being received
  logic [511:0] copy_words [16];
  int copy_length [16];

  // figures
  int phase_slots [PHASES];
  int phase_events [PHASES];

  function automatic string slot_label();
    if (!aligned)
      return "unaligned";
    return $sformatf("c%0d", slot_cycle);
  endfunction

  task automatic finish_run();
    string names [PHASES];
    if (finished)
      return;
    finished = 1'b1;
    names = '{"", "cells_per_slot", "copies_per_slot", "unicast_cells_per_slot", "mixed_copies_per_slot"};
    if (test_cycles > 0) begin
      $display("copynet_tb: %0d test mode cycles, %0d macro clock edges in test mode, scan_out changed in %0d",
               test_cycles, sram_watch::test_edges, scan_out_changes);
      if (sram_watch::test_edges == 0) begin
        errors++;
        $display("ERROR no macro saw a clock edge in test mode, so their enables went unchecked");
      end
    end
    $display("copynet_tb: %s, %0d cycles, %0d cells checked in queue order, %0d errors", test_name, length,
             cells_checked, errors);
    if (length > 0)
      $display("FIGURE cycles %0d", length);
    for (int phase = 1; phase < PHASES; phase++)
      if (phase_slots[phase] > 0)
        $display("FIGURE %s %0.2f", names[phase], real'(phase_events[phase]) / phase_slots[phase]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s failed", test_name);
    end
  endtask

  task automatic fail_now(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %s", message);
    finish_run();
  endtask

  task automatic report(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, slot_label(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // loading
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail_now($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string stimulus_path;
    string expected_path;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no case given (+test=NAME)");
      return;
    end
    stimulus_path = {"tests/cases/", test_name, ".stim.hex"};
    expected_path = {"tests/cases/", test_name, ".exp.hex"};
    require_file(stimulus_path);
    require_file(expected_path);
    if (finished)
      return;

    // Missing expected lines read back as all ones and fail the format check below.
    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (expected[i])
      expected[i] = '1;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    for (int i = 0; i < DEPTH; i++)
      if (stimulus[i][295] === 1'b1) begin
        length = i;
        break;
      end
    if (stimulus[length][295] !== 1'b1) begin
      fail_now($sformatf("%s has no end line", stimulus_path));
      return;
    end

    // the whole run is in test mode or none of it, unless it holds a scan
    // session, whose lines give test_mode and scan_en each
    scan_run = stimulus[0][291] === 1'b1;
    session_run = $test$plusargs("scan_session");
    for (int i = 0; i < length; i++) begin
      if (!session_run && (stimulus[i][291] !== scan_run || stimulus[i][290] !== 1'b0)
          || session_run && ($isunknown(stimulus[i][291:290]) || stimulus[i][291:290] == 2'b01)
          || int'(stimulus[i][294:292]) >= PHASES) begin
        fail_now($sformatf("%s line %0d is malformed", stimulus_path, i));
        return;
      end
      if (expected[i][295:294] !== 2'b00 || expected[i][291:289] !== 3'b000) begin
        fail_now($sformatf("%s line %0d is missing or malformed", expected_path, i));
        return;
      end
    end
  endtask

  // stimulus
  task automatic drive(logic [295:0] line);
    rst_n = line[289];
    slot_sync = line[288];
    in_valid = line[287:272];
    in_soc = line[271:256];
    in_data = line[255:0];
  endtask

  // reset rule and slot counter as the pins see them
  // Test mode bypasses the reset synchroniser, so rst_n acts in its own cycle.
  task automatic track_slot();
    if (scan_run || session_run && stimulus[cycle][291])
      in_reset = stimulus[cycle][289] == 1'b0;
    else
      in_reset = cycle >= 2 && stimulus[cycle - 2][289] == 1'b0;
    if (session_run && stimulus[cycle][290])
      chains_loaded = 1'b1;
    if (in_reset) begin
      reset_seen = 1'b1;
      aligned = 1'b0;
      queue_model.delete();
      arriving_mask = '0;
      foreach (copy_length[o])
        copy_length[o] = 0;
      chains_loaded = 1'b0;
    end else if (aligned) begin
      slot_cycle = (slot_cycle + 1) % 32;
    end else if (reset_seen && stimulus[cycle][288]) begin
      aligned = 1'b1;
      slot_cycle = 0;
    end
  endtask

  // comparison with the expected file
  task automatic check_expected();
    logic [295:0] line;
    logic [15:0] want_data;
    logic [15:0] got_data;

    line = expected[cycle];
    if (!line[292])
      return;
    if (!reset_seen) begin
      report("case checks outputs before reset has acted");
      return;
    end

    if (queue_ready !== line[288])
      report($sformatf("queue_ready expected %b, got %b", line[288], queue_ready));
    // copy data is not known in test mode, because the SRAMs stay disabled
    for (int o = 0; o < 16; o++) begin
      want_data = line[16*o +: 16];
      got_data = line[293] ? want_data : out_data[16*o +: 16];
      if (out_valid[o] !== line[272+o] || out_soc[o] !== line[256+o] || got_data !== want_data)
        report($sformatf("output %0d expected valid %b soc %b data %h, got valid %b soc %b data %h", o,
                         line[272+o], line[256+o], want_data, out_valid[o], out_soc[o], got_data));
    end
  endtask

  // pin rules that hold in every case
  task automatic check_pins();
    logic [16:0] soc_mask;
    string state;

    if ($isunknown({queue_ready, out_valid, out_soc}))
      report($sformatf("unknown control output: queue_ready %b out_valid %b out_soc %b", queue_ready,
                       out_valid, out_soc));

    if (in_reset || !aligned) begin
      if (in_reset)
        state = "in reset";
      else
        state = "before alignment";
      if (queue_ready !== 1'b0 || out_valid !== '0 || out_soc !== '0 || out_data !== '0)
        report($sformatf("outputs not idle %s: queue_ready %b out_valid %h out_soc %h", state, queue_ready,
                         out_valid, out_soc));
      return;
    end

    if (slot_cycle != 14 && queue_ready !== ready_before)
      report($sformatf("queue_ready changed to %b outside cycle 14", queue_ready));

    for (int o = 0; o < 16; o++) begin
      if (out_valid[o] !== 1'b1 && out_data[16*o +: 16] !== 16'h0000)
        report($sformatf("output %0d data %h while out_valid is 0", o, out_data[16*o +: 16]));
      if (out_soc[o] === 1'b1 && out_valid[o] !== 1'b1)
        report($sformatf("output %0d out_soc without out_valid", o));
    end

    soc_mask = {1'b0, out_soc};
    if (out_soc !== '0) begin
      if (slot_cycle != 27)
        report($sformatf("copies start outside cycle 27 (out_soc %h)", out_soc));
      if ((soc_mask & (soc_mask + 17'd1)) != '0)
        report($sformatf("copies do not start on consecutive outputs from output 0 (out_soc %h)", out_soc));
    end
  endtask

  // arrivals, in port order
  task automatic track_arrivals();
    logic [15:0] offered;

    if (!aligned)
      return;

    if (slot_cycle == 0) begin
      offered = in_valid & in_soc;
      arriving_mask = ready_before === 1'b1 ? offered : '0;
      if (stimulus[cycle][294:292] == 3'd1)
        phase_events[1] += $countones(arriving_mask);
    end

    for (int p = 0; p < 16; p++)
      if (arriving_mask[p])
        arriving[p][16*slot_cycle +: 16] = in_data[16*p +: 16];

    if (slot_cycle == 31) begin
      for (int p = 0; p < 16; p++)
        if (arriving_mask[p])
          queue_model.push_back(arriving[p]);
      arriving_mask = '0;
    end
  endtask

  // copies, framed per output
  task automatic track_copies();
    logic [15:0] complete;

    complete = '0;
    for (int o = 0; o < 16; o++) begin
      if (out_soc[o] === 1'b1) begin
        if (copy_length[o] != 0)
          report($sformatf("output %0d starts a copy after %0d words of the last", o, copy_length[o]));
        copy_words[o] = '0;
        copy_words[o][15:0] = out_data[16*o +: 16];
        copy_length[o] = 1;
      end else if (out_valid[o] === 1'b1) begin
        if (copy_length[o] == 0) begin
          report($sformatf("output %0d valid without a start of copy", o));
        end else begin
          copy_words[o][16*copy_length[o] +: 16] = out_data[16*o +: 16];
          copy_length[o]++;
          if (copy_length[o] == 32) begin
            complete[o] = 1'b1;
            copy_length[o] = 0;
          end
        end
      end else if (copy_length[o] != 0) begin
        report($sformatf("output %0d copy ends after %0d words", o, copy_length[o]));
        copy_length[o] = 0;
      end
    end

    if (complete != '0 && !scan_run)
      check_queue_order(complete);
  endtask

  // Every finished copy is matched against the oldest accepted cell, so the
  // payload also proves FIFO order when the case numbers its cells.
  task automatic check_queue_order(logic [15:0] complete);
    logic [511:0] oldest;
    logic [15:0] header;
    bit have_cell;
    int copies_wanted;
    int copies_seen;

    have_cell = 1'b0;
    copies_wanted = 0;
    copies_seen = 0;
    for (int o = 0; o < 16; o++) begin
      if (!complete[o])
        continue;
      header = copy_words[o][15:0];

      // configuration response
      if (header[15]) begin
        close_cell(have_cell, copies_wanted, copies_seen);
        have_cell = 1'b0;
        if (o != 0)
          report($sformatf("configuration response on output %0d", o));
        if (queue_model.size() == 0) begin
          report($sformatf("output %0d sent a response with no cell queued", o));
          continue;
        end
        oldest = queue_model.pop_front();
        cells_checked++;
        if (!oldest[15])
          report($sformatf("output %0d sent a response for data cell %h", o, oldest[15:0]));
        if (header[13:9] !== oldest[13:9])
          report($sformatf("response on output %0d has group %0d, cell has %0d", o, header[13:9],
                           oldest[13:9]));
        if (copy_words[o][95:16] !== oldest[95:16] || copy_words[o][511:144] !== oldest[511:144])
          report($sformatf("response on output %0d does not carry the payload of the oldest cell", o));
        continue;
      end

      // first copy of a data cell
      if (header[8:5] == 4'd0) begin
        close_cell(have_cell, copies_wanted, copies_seen);
        if (queue_model.size() == 0) begin
          report($sformatf("output %0d sent a copy with no cell queued", o));
          have_cell = 1'b0;
          continue;
        end
        oldest = queue_model.pop_front();
        cells_checked++;
        have_cell = 1'b1;
        copies_wanted = oldest[15] ? 1 : int'(oldest[8:5]) + 1;
        copies_seen = 0;
        if (oldest[15])
          report($sformatf("output %0d sent a data copy of a configuration cell", o));
        if (header[14:9] !== oldest[14:9])
          report($sformatf("output %0d discard and group %h, cell has %h", o, header[14:9],
                           oldest[14:9]));
      end else if (!have_cell || int'(header[8:5]) != copies_seen) begin
        report($sformatf("output %0d copy index %0d out of sequence", o, header[8:5]));
        continue;
      end

      if (copy_words[o][511:64] !== oldest[511:64])
        report($sformatf("copy on output %0d does not carry the payload of cell %0d", o, cells_checked));
      copies_seen++;
    end
    close_cell(have_cell, copies_wanted, copies_seen);
  endtask

  task automatic close_cell(bit have_cell, int copies_wanted, int copies_seen);
    if (have_cell && copies_seen != copies_wanted)
      report($sformatf("cell %0d left with %0d copies, header asks for %0d", cells_checked, copies_seen,
                       copies_wanted));
  endtask

  // figures
  task automatic count_figures();
    int phase;
    phase = int'(stimulus[cycle][294:292]);
    if (phase == 0)
      return;
    if (aligned && slot_cycle == 0)
      phase_slots[phase]++;
    if (phase >= 2 && reset_seen)
      phase_events[phase] += $countones(out_soc);
  endtask

  // SRAMs disabled in test mode, seen at every macro's pins
  task automatic check_macros();
    if (sram_watch::macros != MACROS) begin
      report($sformatf("%0d SRAM macros report their enables, expected %0d", sram_watch::macros, MACROS));
      return;
    end
    if (test_mode !== 1'b1)
      return;
    test_cycles++;
    for (int macro = 0; macro < MACROS; macro++)
      if (sram_watch::enabled[macro])
        report($sformatf("SRAM macro %0d enabled in test mode", macro));
    if (sram_watch::test_enables != 0) begin
      report($sformatf("%0d clock edges with an SRAM macro enabled in test mode, last %s",
                       sram_watch::test_enables, sram_watch::last_enabled));
      sram_watch::test_enables = 0;
    end
  endtask

  // one cycle, sampled just before its closing edge
  // While the chains hold shifted data, the outputs follow them and nothing is
  // known until the reset.
  task automatic observe();
    track_slot();
    check_expected();
    check_macros();
    if (reset_seen && !chains_loaded) begin
      check_pins();
      if (!in_reset) begin
        track_arrivals();
        track_copies();
      end
    end
    count_figures();
    ready_before = queue_ready;
  endtask

  // clk stays low in test mode and scan_clk runs at the shift rate
  task automatic run_case();
    real cycle_ns;
    real skew;

    cycle_ns = scan_run ? SCAN_PERIOD_NS : period_ns;
    skew = cycle_ns / 10.0;
    $display("copynet_tb: %s, %0d cycles at %0.3f ns on %s", test_name, length, cycle_ns,
             scan_run ? "scan_clk" : "clk");

    test_mode = scan_run;
    sram_watch::test_mode = test_mode;
    drive(stimulus[0]);
    fork
      if (scan_run)
        forever #(cycle_ns / 2.0) scan_clk = ~scan_clk;
      else
        forever #(cycle_ns / 2.0) clk = ~clk;
      begin
        #(cycle_ns * (length + WATCHDOG_MARGIN));
        fail_now($sformatf("watchdog: %0d cycles exceeded", length + WATCHDOG_MARGIN));
      end
    join_none

    for (cycle = 0; cycle < length; cycle++) begin
      if (scan_run)
        @(posedge scan_clk);
      else
        @(posedge clk);
      #(skew);
      drive(stimulus[cycle]);
      #(cycle_ns - 2.0 * skew);
      observe();
    end
  endtask

  // Each line takes its own clock, and test_mode and scan_en change only while
  // both clocks are low.
  task automatic run_session_case();
    real cycle_ns;
    real total_ns;
    bit line_test;
    logic [15:0] scan_out_before;

    total_ns = 0.0;
    for (int i = 0; i < length; i++)
      total_ns += stimulus[i][291] ? SCAN_PERIOD_NS : period_ns;
    $display("copynet_tb: %s, %0d cycles with a scan session, %0.3f ns on clk and %0.3f ns on scan_clk",
             test_name, length, period_ns, SCAN_PERIOD_NS);

    fork
      begin
        #(total_ns + SCAN_PERIOD_NS * WATCHDOG_MARGIN);
        fail_now($sformatf("watchdog: %0d cycles exceeded", length + WATCHDOG_MARGIN));
      end
    join_none

    for (cycle = 0; cycle < length; cycle++) begin
      line_test = stimulus[cycle][291];
      cycle_ns = line_test ? SCAN_PERIOD_NS : period_ns;
      #(cycle_ns / 10.0);
      test_mode = line_test;
      sram_watch::test_mode = line_test;
      scan_en = stimulus[cycle][290];
      scan_in = scan_en ? 16'($urandom) : '0;
      drive(stimulus[cycle]);
      #(cycle_ns * 0.3);
      if (scan_en && scan_out !== scan_out_before)
        scan_out_changes++;
      scan_out_before = scan_out;
      observe();
      #(cycle_ns / 10.0);
      if (line_test)
        scan_clk = 1'b1;
      else
        clk = 1'b1;
      #(cycle_ns / 2.0);
      scan_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (phase_slots[phase]) begin
      phase_slots[phase] = 0;
      phase_events[phase] = 0;
    end
    load_case();
    if (!finished && session_run)
      run_session_case();
    else if (!finished)
      run_case();
    finish_run();
  end

endmodule
