package cn_pkg;

  // sizes
  localparam int QUEUE_ENTRIES = 256;
  localparam int QUEUE_MACROS = 8;

  // queue_ready is high while at most this many entries are in use
  localparam int READY_LIMIT = 240;

  // register addresses served by the front end
  localparam logic [7:0] ADDR_OCCUPANCY = 8'h03;
  localparam logic [7:0] ADDR_CELLS_ACCEPTED = 8'h04;
  localparam logic [7:0] ADDR_CELLS_DROPPED = 8'h05;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS = 8'h06;

  // slot cycles of the front end
  localparam logic [4:0] CYCLE_TAIL = 5'd2;
  localparam logic [4:0] CYCLE_WINDOW = 5'd9;
  localparam logic [4:0] CYCLE_WRITE_LOAD = 5'd10;
  localparam logic [4:0] CYCLE_READY = 5'd13;
  localparam logic [4:0] CYCLE_READ_LOAD = 5'd16;
  localparam logic [4:0] CYCLE_LANE_START = 5'd21;

  // first macro write and read of row 0
  localparam logic [4:0] CYCLE_FIRST_WRITE = 5'd12;
  localparam logic [4:0] CYCLE_FIRST_READ = 5'd18;

endpackage
