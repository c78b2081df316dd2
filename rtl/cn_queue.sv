module cn_queue
  import cn_pkg::*;
#(
  parameter int ADMIT_WINDOW = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [4:0]                slot_cycle,
  input  logic                      slot_aligned,
  input  logic [4:0]                arrival_count,
  output logic [3:0]                tail_bank,
  input  logic [16*16-1:0]          bank_data,
  input  logic [15:0]               bank_valid,
  input  logic [15:0]               bank_soc,
  output logic [ADMIT_WINDOW-1:0]   win_present,
  output logic [ADMIT_WINDOW-1:0]   win_config,
  output logic [ADMIT_WINDOW*4-1:0] win_copies_m1,
  output logic [ADMIT_WINDOW*5-1:0] win_group,
  input  logic [4:0]                run_count,
  input  logic                      run_update,
  input  logic [16*4-1:0]           run_start,
  input  logic [16*4-1:0]           run_end,
  output logic [16*16-1:0]          lane_data,
  output logic [15:0]               lane_valid,
  output logic [15:0]               lane_soc,
  output logic                      queue_ready,
  input  logic                      reg_valid,
  input  logic [7:0]                reg_addr,
  output logic [31:0]               reg_rdata
);

  // slot events
  logic arrival_event;
  logic ready_event;
  logic read_event;

  assign arrival_event = slot_aligned && slot_cycle == CYCLE_TAIL;
  assign ready_event = slot_aligned && slot_cycle == CYCLE_READY;
  assign read_event = slot_aligned && slot_cycle == CYCLE_READ_LOAD;

  // pointers and occupancy
  logic [7:0] tail;
  logic [7:0] head;
  logic [8:0] used;
  logic [7:0] run_head;
  logic [8:0] used_next;

  assign tail_bank = tail[3:0];

  always_comb begin
    used_next = used;
    if (arrival_event) begin
      used_next = used_next + {4'd0, arrival_count};
    end
    if (run_update) begin
      used_next = used_next - {4'd0, run_count};
    end
  end

  logic arrival_clk;
  logic run_clk;

  cn_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_event),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  cn_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_update),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + {3'd0, arrival_count};
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      run_head <= '0;
    end else begin
      head <= head + {3'd0, run_count};
      run_head <= head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ready <= 1'b0;
    end else if (ready_event) begin
      queue_ready <= used <= 9'(READY_LIMIT);
    end
  end

  // entry row of each bank's arrival, from the tail ahead of this slot
  logic [3:0] arrival_row [16];

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        arrival_row[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        arrival_row[b] <= 4'((tail + {4'd0, 4'(b) - tail[3:0]}) >> 4);
      end
    end
  end

  // bank writers
  logic [15:0] tag_write;
  logic [16*4-1:0] tag_row;
  logic [16*10-1:0] tag_entry;
  logic [63:0] row_data [16];
  logic [15:0] write_active;
  logic [3:0] write_row [16];

  for (genvar b = 0; b < 16; b++) begin : g_writer
    assign tag_row[4*b +: 4] = arrival_row[b];

    cn_bank_writer u_writer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .slot_cycle   (slot_cycle),
      .slot_aligned (slot_aligned),
      .in_data      (bank_data[16*b +: 16]),
      .in_valid     (bank_valid[b]),
      .in_soc       (bank_soc[b]),
      .arrival_row  (arrival_row[b]),
      .tag_write    (tag_write[b]),
      .tag_entry    (tag_entry[10*b +: 10]),
      .row_data     (row_data[b]),
      .write_active (write_active[b]),
      .write_row    (write_row[b])
    );
  end

  // tag array and window
  cn_tag_array #(
    .ADMIT_WINDOW(ADMIT_WINDOW)
  ) u_tag_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_cycle    (slot_cycle),
    .slot_aligned  (slot_aligned),
    .tag_write     (tag_write),
    .tag_row       (tag_row),
    .tag_entry     (tag_entry),
    .head          (head),
    .used          (used),
    .win_present   (win_present),
    .win_config    (win_config),
    .win_copies_m1 (win_copies_m1),
    .win_group     (win_group)
  );

  // read state of the admitted run
  // Loaded after the last read of the previous run and held through the last
  // read of this one, because the reads run on into the next slot.
  logic [15:0] read_active;
  logic [3:0] read_row [16];
  logic [16*4-1:0] lane_start;
  logic [16*4-1:0] lane_end;
  logic [3:0] run_index [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      run_index[b] = 4'(b) - run_head[3:0];
    end
  end

  logic read_clk;

  cn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_event),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= '0;
      for (int b = 0; b < 16; b++) begin
        read_row[b] <= '0;
      end
      lane_start <= '0;
      lane_end <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        read_active[b] <= {1'b0, run_index[b]} < run_count;
        read_row[b] <= 4'((run_head + {4'd0, run_index[b]}) >> 4);
        lane_start[4*b +: 4] <= run_start[4*run_index[b] +: 4];
        lane_end[4*b +: 4] <= run_end[4*run_index[b] +: 4];
      end
    end
  end

  // macro schedule, one cycle ahead
  // Every macro repeats write even bank, write odd bank, read even bank,
  // read odd bank. Row r of a cell is written in cycles 12+4r and 13+4r
  // and read in cycles 18+4r and 19+4r.
  logic [4:0] cycle_ahead;
  logic [1:0] phase;
  logic [2:0] write_cell_row;
  logic [2:0] read_cell_row;

  assign cycle_ahead = slot_cycle + 5'd1;
  assign phase = cycle_ahead[1:0];
  assign write_cell_row = 3'((cycle_ahead - CYCLE_FIRST_WRITE) >> 2);
  assign read_cell_row = 3'((cycle_ahead - CYCLE_FIRST_READ) >> 2);

  for (genvar m = 0; m < QUEUE_MACROS; m++) begin : g_macro
    logic enable_next;
    logic write_next;
    logic [7:0] addr_next;
    logic enable;
    logic write;
    logic read;
    logic odd_write;
    logic [7:0] addr;
    logic [63:0] wdata;
    logic [63:0] rdata;

    always_comb begin
      case (phase)
        2'd0: begin
          enable_next = write_active[2*m];
          write_next = 1'b1;
          addr_next = {1'b0, write_row[2*m], write_cell_row};
        end
        2'd1: begin
          enable_next = write_active[2*m+1];
          write_next = 1'b1;
          addr_next = {1'b1, write_row[2*m+1], write_cell_row};
        end
        2'd2: begin
          enable_next = read_active[2*m];
          write_next = 1'b0;
          addr_next = {1'b0, read_row[2*m], read_cell_row};
        end
        default: begin
          enable_next = read_active[2*m+1];
          write_next = 1'b0;
          addr_next = {1'b1, read_row[2*m+1], read_cell_row};
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        read <= 1'b0;
        odd_write <= 1'b0;
        addr <= '0;
      end else begin
        enable <= slot_aligned && enable_next;
        write <= slot_aligned && enable_next && write_next;
        read <= slot_aligned && enable_next && !write_next;
        odd_write <= phase == 2'd1;
        addr <= addr_next;
      end
    end

    assign wdata = odd_write ? row_data[2*m+1] : row_data[2*m];

    cn_sram_queue u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (enable),
      .write     (write),
      .read      (read),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata)
    );

    cn_bank_reader u_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slot_cycle  (slot_cycle),
      .sram_rdata  (rdata),
      .read_issued (read),
      .read_active (read_active[2*m +: 2]),
      .lane_start  (lane_start[8*m +: 8]),
      .lane_end    (lane_end[8*m +: 8]),
      .lane_data   (lane_data[32*m +: 32]),
      .lane_valid  (lane_valid[2*m +: 2]),
      .lane_soc    (lane_soc[2*m +: 2])
    );

    // a row is read at least six cycles after its last write (functional mode)
    always_ff @(posedge clk) begin
      if (rst_n && !test_mode && read) begin
        assert (!($past(write, 1) && $past(addr, 1) == addr)
                && !($past(write, 2) && $past(addr, 2) == addr)
                && !($past(write, 3) && $past(addr, 3) == addr)
                && !($past(write, 4) && $past(addr, 4) == addr)
                && !($past(write, 5) && $past(addr, 5) == addr))
          else $error("queue macro %0d: row %0h read within five cycles of its write", m, addr);
      end
    end

    // no row of an admitted cell is overwritten by a later arrival before it is read
    // An arrival's write state is newer than the read state from its load in
    // cycle 10 until the read state loads in cycle 16.
    logic [7:0] unread [2];
    logic [1:0] arrival_newer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unread[0] <= '0;
        unread[1] <= '0;
        arrival_newer <= '0;
      end else begin
        if (read) begin
          unread[addr[7]][addr[2:0]] <= 1'b0;
        end
        if (read_event) begin
          unread[0] <= '1;
          unread[1] <= '1;
          arrival_newer <= '0;
        end else if (slot_aligned && slot_cycle == CYCLE_WRITE_LOAD) begin
          arrival_newer <= '1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && !test_mode && write) begin
        assert (!(arrival_newer[addr[7]] && read_active[2*m + addr[7]]
                  && read_row[2*m + addr[7]] == addr[6:3] && unread[addr[7]][addr[2:0]]))
          else $error("queue macro %0d: row %0h overwritten before its read", m, addr);
      end
    end
  end

  // fifo order and occupancy. The assertions of the design are checked in functional
  // mode only: a scan session leaves every register free until its closing reset.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (used <= 9'(QUEUE_ENTRIES) && tail - head == used[7:0])
        else $error("queue pointers disagree: head %0d tail %0d used %0d", head, tail, used);
      if (arrival_event) begin
        assert (used + {4'd0, arrival_count} <= 9'(QUEUE_ENTRIES))
          else $error("queue overflow: %0d entries and %0d arrivals", used, arrival_count);
      end
      if (run_update) begin
        assert ({4'd0, run_count} <= used)
          else $error("run of %0d cells from %0d entries", run_count, used);
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= reg_valid && reg_addr == ADDR_OCCUPANCY ? {23'd0, used} : '0;
    end
  end

endmodule
