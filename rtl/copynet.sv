module copynet #(
  parameter int ADMIT_WINDOW = 8
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         slot_sync,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_valid,
  input  logic [15:0]  in_soc,
  output logic         queue_ready,
  output logic [255:0] out_data,
  output logic [15:0]  out_valid,
  output logic [15:0]  out_soc,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clock and reset
  logic core_clk;
  // the assertions read the reset in clocked code
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  cn_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  cn_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // register bus
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] ingress_rdata;
  logic [31:0] queue_rdata;
  logic [31:0] adder_rdata;

  // ingress
  logic [4:0] slot_cycle;
  logic slot_aligned;
  logic [4:0] arrival_count;
  logic [3:0] tail_bank;
  logic [255:0] cell_data;
  logic [15:0] cell_valid;
  logic [15:0] cell_soc;

  cn_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_sync     (slot_sync),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_soc        (in_soc),
    .queue_ready   (queue_ready),
    .tail_bank     (tail_bank),
    .slot_cycle    (slot_cycle),
    .slot_aligned  (slot_aligned),
    .arrival_count (arrival_count),
    .cell_data     (cell_data),
    .cell_valid    (cell_valid),
    .cell_soc      (cell_soc),
    .reg_valid     (reg_valid),
    .reg_addr      (reg_addr),
    .reg_rdata     (ingress_rdata)
  );

  // concentrator
  logic [255:0] bank_data;
  logic [15:0] bank_valid;
  logic [15:0] bank_soc;

  cn_concentrator u_concentrator (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .cell_data  (cell_data),
    .cell_valid (cell_valid),
    .cell_soc   (cell_soc),
    .bank_data  (bank_data),
    .bank_valid (bank_valid),
    .bank_soc   (bank_soc)
  );

  // shared queue
  logic [ADMIT_WINDOW-1:0] win_present;
  logic [ADMIT_WINDOW-1:0] win_config;
  logic [ADMIT_WINDOW*4-1:0] win_copies_m1;
  logic [ADMIT_WINDOW*5-1:0] win_group;
  logic [4:0] run_count;
  logic run_update;
  logic [63:0] run_start;
  logic [63:0] run_end;
  logic [255:0] lane_data;
  logic [15:0] lane_valid;
  logic [15:0] lane_soc;

  cn_queue #(
    .ADMIT_WINDOW(ADMIT_WINDOW)
  ) u_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .slot_cycle    (slot_cycle),
    .slot_aligned  (slot_aligned),
    .arrival_count (arrival_count),
    .tail_bank     (tail_bank),
    .bank_data     (bank_data),
    .bank_valid    (bank_valid),
    .bank_soc      (bank_soc),
    .win_present   (win_present),
    .win_config    (win_config),
    .win_copies_m1 (win_copies_m1),
    .win_group     (win_group),
    .run_count     (run_count),
    .run_update    (run_update),
    .run_start     (run_start),
    .run_end       (run_end),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_soc      (lane_soc),
    .queue_ready   (queue_ready),
    .reg_valid     (reg_valid),
    .reg_addr      (reg_addr),
    .reg_rdata     (queue_rdata)
  );

  // running adder
  logic [15:0] out_active;
  logic out_config;
  logic [16*9-1:0] out_addr;

  cn_running_adder #(
    .ADMIT_WINDOW(ADMIT_WINDOW)
  ) u_running_adder (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_cycle    (slot_cycle),
    .slot_aligned  (slot_aligned),
    .win_present   (win_present),
    .win_config    (win_config),
    .win_copies_m1 (win_copies_m1),
    .win_group     (win_group),
    .run_count     (run_count),
    .run_update    (run_update),
    .run_start     (run_start),
    .run_end       (run_end),
    .out_active    (out_active),
    .out_config    (out_config),
    .out_addr      (out_addr),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (adder_rdata)
  );

  // broadcast banyan
  logic [255:0] bn_data;
  logic [15:0] bn_valid;
  logic [15:0] bn_soc;

  cn_banyan u_banyan (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_soc   (lane_soc),
    .bn_data    (bn_data),
    .bn_valid   (bn_valid),
    .bn_soc     (bn_soc)
  );

  // configuration
  logic cfg_read;
  logic cfg_write;
  logic [1:0] cfg_replica;
  logic [8:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [4*32-1:0] table_entry;
  logic rsp_override;
  logic [15:0] rsp_data;

  cn_config #(
    .SLAVES(3)
  ) u_config (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bn_data      (bn_data[15:0]),
    .bn_valid     (bn_valid[0]),
    .bn_soc       (bn_soc[0]),
    .out_config   (out_config),
    .out_soc      (out_soc),
    .cfg_read     (cfg_read),
    .cfg_write    (cfg_write),
    .cfg_replica  (cfg_replica),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (table_entry),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    ({adder_rdata, queue_rdata, ingress_rdata}),
    .rsp_override (rsp_override),
    .rsp_data     (rsp_data)
  );

  // tables, one for every four outputs
  for (genvar t = 0; t < 4; t++) begin : g_table
    cn_table #(
      .TABLE(t)
    ) u_table (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .slot_cycle    (slot_cycle),
      .lookup_active (out_active[4*t +: 4]),
      .lookup_addr   (out_addr[36*t +: 36]),
      .cfg_read      (cfg_read),
      .cfg_write     (cfg_write),
      .cfg_replica   (cfg_replica),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .entry         (table_entry[32*t +: 32])
    );
  end

  // translators and output registers
  for (genvar o = 0; o < 16; o++) begin : g_translator
    cn_translator #(
      .OUTPUT_NUMBER(o)
    ) u_translator (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .slot_cycle   (slot_cycle),
      .active       (out_active[o]),
      .copy_index   (out_addr[9*o +: 4]),
      .entry        (table_entry[32*(o/4) +: 32]),
      .bn_data      (bn_data[16*o +: 16]),
      .bn_valid     (bn_valid[o]),
      .bn_soc       (bn_soc[o]),
      .rsp_override (o == 0 ? rsp_override : 1'b0),
      .rsp_data     (o == 0 ? rsp_data : 16'd0),
      .out_data     (out_data[16*o +: 16]),
      .out_valid    (out_valid[o]),
      .out_soc      (out_soc[o])
    );
  end

endmodule
