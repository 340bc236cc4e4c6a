// Bosham-BAS shared constants

package bas_pkg;

  localparam int BANKS = 4;
  localparam int ROWS = 64;
  localparam int STATIONS = 256;
  localparam int TIDS = 8;

  localparam int SESSION_BITS = 8;
  localparam int ROW_BITS = 6;
  localparam int SN_BITS = 12;
  localparam int BITMAP_BITS = 256;
  localparam int WINDOW_BITS = 28;
  localparam int LANE_BITS = 4;

  // Window entry layout in the 64x28 SRAM
  localparam int WIN_START_LSB = 0;
  localparam int WIN_SIZE_LSB = 12;
  localparam int WIN_VALID_BIT = 20;
  localparam int WIN_TID_LSB = 21;

  localparam logic [SESSION_BITS-1:0] NO_SESSION = 8'hFF;

  // Register numbers
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_ID = 8'h01;
  localparam logic [7:0] REG_AP_ADDR_LO = 8'h04;
  localparam logic [7:0] REG_AP_ADDR_HI = 8'h05;
  localparam logic [7:0] REG_DURATION = 8'h06;
  localparam logic [7:0] REG_SESSION_PARAM = 8'h08;
  localparam logic [7:0] REG_SESSION_CMD = 8'h09;
  localparam logic [7:0] REG_NO_SESSION_UPDATES = 8'h20;
  localparam logic [7:0] REG_BEHIND_WINDOW_UPDATES = 8'h21;
  localparam logic [7:0] REG_PPDUS = 8'h22;
  localparam logic [7:0] REG_FRAMES_SENT = 8'h23;
  localparam logic [7:0] REG_LANE_BASE = 8'h40;

  localparam logic [1:0] OP_SETUP = 2'd1;
  localparam logic [1:0] OP_TEARDOWN = 2'd2;

  localparam logic [15:0] ID_MAGIC = 16'hBA5B;

endpackage
