package aiu_pkg;

  // sizing
  localparam int OUTSTANDING = 32;
  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int LANES = 8;
  localparam int SLOTS_PER_PORT = 64;
  localparam int QUEUE_DEPTH = OUTSTANDING / 2;
  localparam int STAGE_ENTRIES = OUTSTANDING;
  localparam int RET_CREDITS = 5;
  localparam int RET_ENTRIES = 64;
  localparam int PORT_RET_DEPTH = CHANNELS * RET_CREDITS;

  // link
  localparam int TX_LANE_BITS = 42;
  localparam int RX_LANE_BITS = 38;
  localparam int TRAIN_GROUP = 16;
  localparam int TRAIN_MIN_GROUPS = 4;
  localparam int SKIP_INTERVAL = 4096;
  localparam int SKIP_FORCE = 8192;
  localparam int RX_FIFO_DEPTH = 8;

  // request flit commands
  localparam logic [2:0] CMD_IDLE = 3'd0;
  localparam logic [2:0] CMD_READ = 3'd1;
  localparam logic [2:0] CMD_WRITE = 3'd2;
  localparam logic [2:0] CMD_WRITE_HEADER = 3'd3;
  localparam logic [2:0] CMD_WRITE_DATA = 3'd4;

  // return flit kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd2;

  // alignment field codes
  localparam logic [1:0] ALIGN_EVEN = 2'b00;
  localparam logic [1:0] ALIGN_ODD = 2'b11;
  localparam logic [1:0] ALIGN_MARKER = 2'b01;
  localparam logic [1:0] ALIGN_TRAIN_IDLE = 2'b10;

  // return causes
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_STATUS = 2'd1;
  localparam logic [1:0] CAUSE_DATA = 2'd2;
  localparam logic [1:0] CAUSE_DOWN = 2'd3;

  // active configuration
  typedef struct packed {
    logic [2:0][39:0] line_hash;
    logic [2:0][39:0] sector_hash;
    logic [34:0] boundary;
    logic [34:0] limit;
  } cfg_t;

  // a command for one channel
  typedef struct packed {
    logic write;
    logic pc;
    logic [36:0] addr;
    logic [3:0] mask;
    logic [12:0] ctx;
  } cmd_t;

  // one returned sector
  typedef struct packed {
    logic [12:0] ctx;
    logic [1:0] sector;
    logic write;
    logic error;
    logic [1:0] cause;
    logic [5:0] ltag;
    logic [255:0] rdata;
  } ret_t;

  // reset values of the hashes
  localparam logic [39:0] LINE_ROW0_RESET = 40'h0000024924;
  localparam logic [39:0] LINE_ROW1_RESET = 40'h0000049248;
  localparam logic [39:0] LINE_ROW2_RESET = 40'h0000092490;
  localparam logic [39:0] SECTOR_ROW0_RESET = 40'h0000004925;
  localparam logic [39:0] SECTOR_ROW1_RESET = 40'h000000924A;
  localparam logic [39:0] SECTOR_ROW2_RESET = 40'h0000092490;

endpackage
