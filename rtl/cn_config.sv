module cn_config #(
  parameter int SLAVES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [15:0]          bn_data,
  input  logic                 bn_valid,
  input  logic                 bn_soc,
  input  logic                 out_config,
  input  logic [15:0]          out_soc,
  output logic                 cfg_read,
  output logic                 cfg_write,
  output logic [1:0]           cfg_replica,
  output logic [8:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic [4*32-1:0]      cfg_rdata,
  output logic                 reg_valid,
  output logic                 reg_write,
  output logic [7:0]           reg_addr,
  output logic [31:0]          reg_wdata,
  input  logic [SLAVES*32-1:0] reg_rdata,
  output logic                 rsp_override,
  output logic [15:0]          rsp_data
);

  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_TABLE_READ = 2'd1;
  localparam logic [1:0] OP_REG_WRITE = 2'd2;
  localparam logic [1:0] OP_REG_READ = 2'd3;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COPIES_SENT = 8'h07;
  localparam logic [7:0] ADDR_LAST = 8'h09;
  localparam logic [31:0] ID = 32'h434E_0100;

  // word of the configuration cell at output 0
  logic start;
  logic busy;
  logic [3:0] word;

  assign start = out_config && bn_valid && bn_soc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
    end else if (start) begin
      busy <= 1'b1;
      word <= 4'd1;
    end else if (busy) begin
      busy <= word != 4'd8;
      word <= word + 4'd1;
    end
  end

  // payload fields
  logic [1:0] op;
  logic [1:0] replica;
  logic [8:0] addr;
  logic [15:0] wdata_high;
  logic error;
  logic header_clk;
  logic address_clk;
  logic data_clk;

  cn_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (busy && word == 4'd1),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  cn_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (busy && word == 4'd2),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  cn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy && word == 4'd3),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge header_clk) begin
    op <= bn_data[15:14];
    replica <= bn_data[13:12];
  end

  always_ff @(posedge address_clk) begin
    addr <= bn_data[8:0];
  end

  always_ff @(posedge data_clk) begin
    wdata_high <= bn_data;
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= op[1] && (bn_data[7:0] > ADDR_LAST || (op == OP_REG_WRITE && bn_data[7:0] != ADDR_CONTROL));
    end
  end

  // table requests, registered at the macro pins by the tables
  assign cfg_read = busy && word == 4'd2 && op == OP_TABLE_READ;
  assign cfg_write = busy && word == 4'd4 && op == OP_TABLE_WRITE;
  assign cfg_replica = replica;
  assign cfg_addr = word == 4'd2 ? bn_data[8:0] : addr;
  assign cfg_wdata = {wdata_high, bn_data};

  // register bus, valid in cycle 31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      reg_valid <= busy && word == 4'd4 && op[1];
      reg_write <= busy && word == 4'd4 && op == OP_REG_WRITE && !error;
    end
  end

  logic bus_clk;

  cn_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (busy && word == 4'd4),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    reg_addr <= addr[7:0];
    reg_wdata <= {wdata_high, bn_data};
  end

  // copies sent
  logic [4:0] soc_sum;
  logic [4:0] soc_count;
  logic [31:0] copies_sent;
  logic copies_clk;

  always_comb begin
    soc_sum = '0;
    for (int o = 0; o < 16; o++) begin
      soc_sum = soc_sum + {4'd0, out_soc[o]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soc_count <= '0;
    end else begin
      soc_count <= soc_sum;
    end
  end

  cn_clock_gate u_copies_gate (
    .clk         (clk),
    .enable      (soc_count != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (copies_clk)
  );

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      copies_sent <= '0;
    end else begin
      copies_sent <= copies_sent + {27'd0, soc_count};
    end
  end

  // status, bit 0 reserved
  // The flag is never set in this stepping. It is kept as a register for the
  // sticky invalid-entry flag of the next stepping.
  (* keep *) logic status_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flag <= 1'b0;
    end else begin
      status_flag <= status_flag;
    end
  end

  // own registers on the bus
  logic [31:0] own_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_rdata <= '0;
    end else begin
      own_rdata <= '0;
      if (reg_valid) begin
        case (reg_addr)
          ADDR_ID: own_rdata <= ID;
          ADDR_STATUS: own_rdata <= {31'd0, status_flag};
          ADDR_COPIES_SENT: own_rdata <= copies_sent;
          default: ;
        endcase
      end
    end
  end

  // read data
  // Table data is taken in cycle 31, the slaves answer in cycle 32 and hold
  // for one cycle only, so the low half is kept for word 7.
  logic [31:0] table_rdata;
  logic [31:0] bus_rdata;
  logic [31:0] read_data;
  logic [15:0] read_low;
  logic table_read_clk;
  logic read_low_clk;

  cn_clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (busy && word == 4'd5),
    .test_enable (scan_en),
    .gated_clk   (table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    table_rdata <= cfg_rdata[32*replica +: 32];
  end

  always_comb begin
    bus_rdata = own_rdata;
    for (int i = 0; i < SLAVES; i++) begin
      bus_rdata = bus_rdata | reg_rdata[32*i +: 32];
    end
  end

  always_comb begin
    case (op)
      OP_TABLE_READ: read_data = table_rdata;
      OP_REG_READ: read_data = bus_rdata;
      default: read_data = '0;
    endcase
  end

  cn_clock_gate u_read_low_gate (
    .clk         (clk),
    .enable      (busy && word == 4'd6),
    .test_enable (scan_en),
    .gated_clk   (read_low_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_low <= read_data[15:0];
  end

  // response words 0 to 8
  assign rsp_override = start || busy;

  always_comb begin
    rsp_data = bn_data;
    if (start) begin
      rsp_data = {2'b10, bn_data[13:9], 9'd0};
    end else begin
      case (word)
        4'd6: rsp_data = read_data[31:16];
        4'd7: rsp_data = read_low;
        4'd8: rsp_data = {15'd0, error};
        default: ;
      endcase
    end
  end

endmodule
