module cn_ingress
  import cn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot_sync,
  input  logic [16*16-1:0] in_data,
  input  logic [15:0]      in_valid,
  input  logic [15:0]      in_soc,
  input  logic             queue_ready,
  input  logic [3:0]       tail_bank,
  output logic [4:0]       slot_cycle,
  output logic             slot_aligned,
  output logic [4:0]       arrival_count,
  output logic [16*16-1:0] cell_data,
  output logic [15:0]      cell_valid,
  output logic [15:0]      cell_soc,
  input  logic             reg_valid,
  input  logic [7:0]       reg_addr,
  output logic [31:0]      reg_rdata
);

  // input registers
  logic [16*16-1:0] data_in;
  logic [15:0] valid_in;
  logic [15:0] soc_in;
  logic sync_in;

  always_ff @(posedge clk) begin
    data_in <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= '0;
      soc_in <= '0;
      sync_in <= 1'b0;
    end else begin
      valid_in <= in_valid;
      soc_in <= in_soc;
      sync_in <= slot_sync;
    end
  end

  // slot counter
  // The first strobe out of reset aligns the counter, which then runs free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_aligned <= 1'b0;
      slot_cycle <= '0;
    end else if (slot_aligned) begin
      slot_cycle <= slot_cycle + 5'd1;
    end else if (sync_in) begin
      slot_aligned <= 1'b1;
      slot_cycle <= 5'd2;
    end
  end

  // the input registers hold cycle 0 of a slot
  logic slot_start;
  logic counting;

  assign slot_start = slot_aligned ? slot_cycle == 5'd1 : sync_in;
  assign counting = slot_aligned | sync_in;

  // acceptance and rank
  logic [15:0] offered;
  logic [15:0] accepted;
  logic [3:0] rank_next [16];
  logic [4:0] accepted_count;
  logic [4:0] dropped_count;

  assign offered = valid_in & soc_in;
  assign accepted = offered & {16{queue_ready}};

  always_comb begin
    logic [4:0] sum;
    sum = '0;
    for (int p = 0; p < 16; p++) begin
      rank_next[p] = sum[3:0];
      sum = sum + {4'd0, accepted[p]};
    end
    accepted_count = sum;
  end

  always_comb begin
    dropped_count = '0;
    for (int p = 0; p < 16; p++) begin
      dropped_count = dropped_count + {4'd0, offered[p] & ~accepted[p]};
    end
  end

  logic [15:0] accept_mask;
  logic [3:0] rank [16];
  logic tag_stage;

  logic slot_start_clk;

  cn_clock_gate u_slot_start_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .gated_clk   (slot_start_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_stage <= 1'b0;
    end else begin
      tag_stage <= slot_start;
    end
  end

  always_ff @(posedge slot_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_mask <= '0;
      arrival_count <= '0;
    end else begin
      accept_mask <= accepted;
      arrival_count <= accepted_count;
    end
  end

  always_ff @(posedge slot_start_clk) begin
    for (int p = 0; p < 16; p++) begin
      rank[p] <= rank_next[p];
    end
  end

  // second data stage
  logic [16*16-1:0] data_delay;

  always_ff @(posedge clk) begin
    data_delay <= data_in;
  end

  // bank tag into word 0
  always_ff @(posedge clk) begin
    cell_data <= data_delay;
    if (tag_stage) begin
      for (int p = 0; p < 16; p++) begin
        cell_data[16*p +: 4] <= tail_bank + rank[p];
      end
    end
  end

  logic tag_stage_clk;

  cn_clock_gate u_tag_stage_gate (
    .clk         (clk),
    .enable      (tag_stage),
    .test_enable (scan_en),
    .gated_clk   (tag_stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_soc <= '0;
    end else begin
      cell_soc <= tag_stage ? accept_mask : '0;
    end
  end

  always_ff @(posedge tag_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= '0;
    end else begin
      cell_valid <= accept_mask;
    end
  end

  // protocol errors
  logic misaligned;
  logic missing;
  logic start_fault;
  logic word_missing;

  assign misaligned = slot_aligned && sync_in && slot_cycle != 5'd1;
  assign missing = slot_aligned && slot_cycle == 5'd1 && !sync_in;
  assign start_fault = counting && (slot_start ? |(soc_in ^ valid_in) : |soc_in);
  assign word_missing = slot_aligned && !slot_start && |(accept_mask & ~valid_in);

  // counters
  logic [31:0] cells_accepted;
  logic [31:0] cells_dropped;
  logic [7:0] misaligned_count;
  logic [7:0] missing_count;
  logic [7:0] start_fault_count;
  logic [7:0] word_missing_count;

  always_ff @(posedge slot_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_accepted <= '0;
      cells_dropped <= '0;
    end else begin
      cells_accepted <= cells_accepted + {27'd0, accepted_count};
      cells_dropped <= cells_dropped + {27'd0, dropped_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misaligned_count <= '0;
      missing_count <= '0;
      start_fault_count <= '0;
      word_missing_count <= '0;
    end else begin
      misaligned_count <= misaligned_count + {7'd0, misaligned};
      missing_count <= missing_count + {7'd0, missing};
      start_fault_count <= start_fault_count + {7'd0, start_fault};
      word_missing_count <= word_missing_count + {7'd0, word_missing};
    end
  end

  // register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= '0;
      if (reg_valid) begin
        case (reg_addr)
          ADDR_CELLS_ACCEPTED: reg_rdata <= cells_accepted;
          ADDR_CELLS_DROPPED: reg_rdata <= cells_dropped;
          ADDR_PROTOCOL_ERRORS: reg_rdata <= {misaligned_count, missing_count, start_fault_count, word_missing_count};
          default: ;
        endcase
      end
    end
  end

endmodule
