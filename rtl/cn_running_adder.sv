module cn_running_adder #(
  parameter int ADMIT_WINDOW = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4:0]                  slot_cycle,
  input  logic                        slot_aligned,
  input  logic [ADMIT_WINDOW-1:0]     win_present,
  input  logic [ADMIT_WINDOW-1:0]     win_config,
  input  logic [ADMIT_WINDOW*4-1:0]   win_copies_m1,
  input  logic [ADMIT_WINDOW*5-1:0]   win_group,
  output logic [4:0]                  run_count,
  output logic                        run_update,
  output logic [16*4-1:0]             run_start,
  output logic [16*4-1:0]             run_end,
  output logic [15:0]                 out_active,
  output logic                        out_config,
  output logic [16*9-1:0]             out_addr,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  // only CONTROL[0] is writable here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                 reg_rdata
);

  localparam int W = ADMIT_WINDOW;
  localparam logic [4:0] FULL = 5'd16;
  localparam logic [4:0] OVER = 5'd17;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_CELLS_ADMITTED = 8'h08;
  localparam logic [7:0] ADDR_LAST_RUN = 8'h09;

  // slot events, decoded a cycle ahead
  logic window_event;
  logic admit_event;
  logic interval_event;
  logic output_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_event <= 1'b0;
      admit_event <= 1'b0;
      interval_event <= 1'b0;
      output_event <= 1'b0;
    end else begin
      window_event <= slot_aligned && slot_cycle == 5'd9;
      admit_event <= window_event;
      interval_event <= admit_event;
      output_event <= interval_event;
    end
  end

  // one gate per event
  logic window_clk;
  logic admit_clk;
  logic interval_clk;
  logic output_clk;

  cn_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_event),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  cn_clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (admit_event),
    .test_enable (scan_en),
    .gated_clk   (admit_clk)
  );

  cn_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_event),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  cn_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_event),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // copies per window cell
  logic [4:0] copies [W];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      copies[j] = win_config[j] ? 5'd1 : {1'b0, win_copies_m1[4*j +: 4]} + 5'd1;
    end
  end

  // prefix sums, Kogge-Stone, saturating at 17
  // Sums above 16 never fit a run, so every level keeps 5 bits and clamps
  // to 17. Levels 1 and 2 run in cycle 10 and levels 3 and 4 in cycle 11.
  function automatic logic [4:0] add_clamped(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum > {1'b0, FULL} ? OVER : sum[4:0];
  endfunction

  logic [4:0] near_level [3][W];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      near_level[0][j] = copies[j];
    end
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < W; j++) begin
        near_level[l+1][j] = near_level[l][j];
        if (j >= (1 << l)) begin
          near_level[l+1][j] = add_clamped(near_level[l][j], near_level[l][j - (1 << l)]);
        end
      end
    end
  end

  // window registers
  logic [4:0] near_sum [W];
  logic [W-1:0] present;
  logic [W-1:0] config_cell;
  logic [4:0] group [W];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < W; j++) begin
        near_sum[j] <= '0;
      end
      present <= '0;
      config_cell <= '0;
    end else begin
      for (int j = 0; j < W; j++) begin
        near_sum[j] <= near_level[2][j];
      end
      present <= win_present;
      config_cell <= win_config;
    end
  end

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < W; j++) begin
      group[j] <= win_group[5*j +: 5];
    end
  end

  logic [4:0] far_level [3][W];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      far_level[0][j] = near_sum[j];
    end
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < W; j++) begin
        far_level[l+1][j] = far_level[l][j];
        if (j >= (4 << l)) begin
          far_level[l+1][j] = add_clamped(far_level[l][j], far_level[l][j - (4 << l)]);
        end
      end
    end
  end

  // admission
  logic head_config;
  logic [W-1:0] fits;
  logic [W-1:0] admitted;
  logic [4:0] admit_count;
  logic [4:0] admit_total;

  assign head_config = present[0] && config_cell[0];

  always_comb begin
    fits[0] = present[0];
    for (int j = 1; j < W; j++) begin
      fits[j] = present[j] && !config_cell[j] && far_level[2][j] <= FULL && !head_config;
    end
  end

  always_comb begin
    logic chain;
    chain = 1'b1;
    for (int j = 0; j < W; j++) begin
      chain = chain && fits[j];
      admitted[j] = chain;
    end
  end

  // the last admitted cell gives count and total
  logic [W-1:0] last;

  assign last = admitted & ~(admitted >> 1);

  always_comb begin
    admit_count = '0;
    admit_total = '0;
    for (int j = 0; j < W; j++) begin
      admit_count = admit_count | ({5{last[j]}} & 5'(j + 1));
      admit_total = admit_total | ({5{last[j]}} & far_level[2][j]);
    end
  end

  // run count and copy total
  // These two keep their hold multiplexer on the ungated clock, because the
  // output 15 change of the metal-only stepping taps the hold path.
  logic [4:0] run_total;
  logic [4:0] prefix [W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
      run_total <= '0;
    end else if (admit_event) begin
      run_count <= admit_count;
      run_total <= admit_total;
    end
  end

  always_ff @(posedge admit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < W; j++) begin
        prefix[j] <= '0;
      end
    end else begin
      for (int j = 0; j < W; j++) begin
        prefix[j] <= far_level[2][j];
      end
    end
  end

  assign run_update = interval_event;

  // previous run, read back through LAST_RUN
  logic [4:0] previous_count;
  logic [4:0] previous_total;

  always_ff @(posedge admit_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_count <= '0;
      previous_total <= '0;
    end else begin
      previous_count <= run_count;
      previous_total <= run_total;
    end
  end

  // cells of the run, from the count
  logic [W-1:0] in_run;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      in_run[j] = 5'(j) < run_count;
    end
  end

  // intervals per run index
  logic [3:0] interval_start [W];
  logic [3:0] interval_end [W];

  always_comb begin
    interval_start[0] = '0;
    for (int j = 1; j < W; j++) begin
      interval_start[j] = prefix[j-1][3:0];
    end
    for (int j = 0; j < W; j++) begin
      interval_end[j] = 4'(prefix[j] - 5'd1);
    end
  end

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= '0;
      run_end <= '0;
    end else begin
      run_start <= '0;
      run_end <= '0;
      for (int j = 0; j < W; j++) begin
        if (in_run[j]) begin
          run_start[4*j +: 4] <= interval_start[j];
          run_end[4*j +: 4] <= interval_end[j];
        end
      end
    end
  end

  // owner of every output
  // Prefix sums rise strictly, so the cells ending at or before output o
  // form a thermometer code and its first zero is the owner.
  logic [W-1:0] ended [16];
  logic [W-1:0] owner [16];
  logic [15:0] owner_active;
  logic [4:0] owner_group [16];
  logic [3:0] owner_start [16];

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      owner_active[o] = 1'b0;
      owner_group[o] = '0;
      owner_start[o] = '0;
      for (int j = 0; j < W; j++) begin
        ended[o][j] = prefix[j] <= 5'(o);
      end
      owner[o] = ~ended[o] & {ended[o][W-2:0], 1'b1};
      for (int j = 0; j < W; j++) begin
        if (owner[o][j]) begin
          owner_active[o] = in_run[j];
          owner_group[o] = group[j];
          owner_start[o] = interval_start[j];
        end
      end
    end
  end

  // a configuration cell owns output 0 alone and is no data copy
  logic response;

  assign response = in_run[0] && config_cell[0];

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= '0;
      out_config <= 1'b0;
    end else begin
      out_active <= owner_active & ~{15'd0, response};
      out_config <= response;
    end
  end

  always_ff @(posedge output_clk) begin
    for (int o = 0; o < 16; o++) begin
      out_addr[9*o +: 9] <= {owner_group[o], 4'(o) - owner_start[o]};
    end
  end

  // registers
  logic reserve_out15;
  logic [31:0] cells_admitted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_out15 <= 1'b0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_CONTROL) begin
      reserve_out15 <= reg_wdata[0];
    end
  end

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_admitted <= '0;
    end else begin
      cells_admitted <= cells_admitted + {27'd0, run_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= '0;
      if (reg_valid) begin
        case (reg_addr)
          ADDR_CONTROL: begin
            reg_rdata <= {31'd0, reserve_out15};
          end
          ADDR_CELLS_ADMITTED: begin
            reg_rdata <= cells_admitted;
          end
          ADDR_LAST_RUN: begin
            reg_rdata <= {19'd0, previous_count, 3'd0, previous_total};
          end
          default: ;
        endcase
      end
    end
  end

endmodule
